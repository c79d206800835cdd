# SRAM clock taps
# The tree builder pads every SRAM's clock with a delay chain up to the registers' mean arrival,
# which puts the SRAM after the registers that drive its pins, so every address and data input
# needs hold buffers for the SRAM's hold time of up to 1.08 ns. Each SRAM is clocked instead from
# the node of its own branch that arrives closest to SRAM_CLOCK_LEAD before the mean, through a
# buffer of its own beside that node's driver, and the unused end of the chain is removed. The read
# path gains the same time. In run r20 the SRAMs hung on such nodes directly, and a buf_1 inside a
# delay chain drove the long wire to the SRAM with a 1.6 ns edge.
# The buffer is a buf_8, because the wires to the SRAMs run 500 to 800 um. Behind a buf_4 they gave
# edges of up to 0.38 ns at the slow corner on placement estimates (run r21), against the SRAM clock
# pin's limit of 0.595 ns, and extraction reads such wires about 1.5 times longer.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival at the register clock pins
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set arrival [clock_arrival $pin]
  if {$arrival eq "" || abs($arrival) > 1e6} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set target [expr {$sum / $count - $sram_lead}]
set tap_buffer_delay 0.25
utl::info FLW 706 [format "SRAM clock target %.3f ns, %.3f ns before the mean of %d registers" $target $sram_lead $count]

# Taps up the chain of buffers that drives each SRAM
set sram_taps {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm A_CLK]
  set net [$clock_iterm getNet]
  set best_net $net
  set best_error [expr {abs([clock_arrival [get_pins [$inst getName]/A_CLK]] + $tap_buffer_delay - $target)}]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set input [$buffer findITerm A]
    set net [$input getNet]
    set arrival [clock_arrival [get_pins [$buffer getName]/A]]
    set error [expr {abs($arrival + $tap_buffer_delay - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  set driver [[$best_net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] "clkbuf_sram_[llength $sram_taps]"]
  set buffered [odb::dbNet_create $block "clknet_sram_[llength $sram_taps]"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm X] connect $buffered
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_iterm disconnect
  $clock_iterm connect $buffered
  lappend sram_taps [$inst getName]
}

# Tree buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)delaybuf_} [$inst getName]] && ![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
utl::info FLW 707 "SRAM clocks on buffers of their own: [llength $sram_taps], chain buffers removed: $removed"
foreach name $sram_taps {
  puts [format "  %s A_CLK %.3f ns" $name [clock_arrival [get_pins $name/A_CLK]]]
}
