# Port registers' clock arrival
# Sign-off holds the registers that capture the sample stream to within 0.5 ns of the mean clock arrival of all
# clk registers. The tree builder pads their gate's branch like the rest, and in run r18 a buf_1 inside that chain
# drove a long wire for 0.98 ns, which left them 0.7 to 1.3 ns after the mean. A gate whose port registers arrive
# late on average moves up its own clock path by that much, and then any single register more than 0.3 ns late
# moves up its own path, each to the net whose driver's arrival at the slow corner is nearest its target.
# The step runs in the tree stage ahead of hold repair, and again in the ECO on sign-off's extraction. In run r20
# it ran only in the ECO, and the tree stage's hold repair had padded the sample inputs for the late clock with
# 149 delay cells more than release 1.0 had, which stayed after the move (0.21 mW in every workload).
proc earlier_clock_net {pin target} {
  set net [get_nets -of_objects $pin]
  set best ""
  set best_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf* [get_property $driver_cell ref_name]]} break
    set error [expr {abs([get_property $driver arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
    set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  }
  return $best
}

# A new buf_4 beside the chosen net's driver carries the clock to the moved pin, so that the long wire does not
# load a buf_1 inside a delay chain and delay every branch behind it.
set ::port_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_port_*]]
set ::moved_clock_pins {}
set port_buffer_delay 0.25

proc move_clock_pin {pin net} {
  set block [ord::get_db_block]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set iterm [[$block findInst $cell_name] findITerm [get_property $pin lib_pin_name]]
  set source [$block findNet [get_full_name $net]]
  set driver [[$source getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "clkbuf_port_$::port_buffers"]
  set buffered [odb::dbNet_create $block "clknet_port_$::port_buffers"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $buffered
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $buffered
  incr ::port_buffers
  lappend ::moved_clock_pins $cell_name/[get_property $pin lib_pin_name]
  utl::info FLW 713 "$cell_name [get_property $pin lib_pin_name] moved behind a buffer on [get_full_name $net]"
}

set port_clock_pins [get_pins -quiet {u_input.valid_q*/CLK u_input.sample_data*/CLK}]
if {[llength $port_clock_pins] != 73} {
  error "[llength $port_clock_pins] registers capture the sample stream, not 73"
}
set mean [mean_clock_arrival clk slow]
set moved 0

set gate_registers [dict create]
foreach pin $port_clock_pins {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 16} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_cell [get_cells -of_objects $driver]
    if {[get_property $driver_cell ref_name] eq "sg13g2_slgcp_1"} {
      dict lappend gate_registers [get_full_name $driver_cell] $pin
      break
    }
    if {![string match sg13g2_buf* [get_property $driver_cell ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  }
}
dict for {gate pins} $gate_registers {
  set late [expr {[::tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins] - $mean}]
  if {$late <= 0.2} continue
  set gate_clock [get_pins $gate/CLK]
  set net [earlier_clock_net $gate_clock \
    [expr {[get_property $gate_clock arrival_max_rise] - $late - $port_buffer_delay}]]
  if {$net eq ""} continue
  move_clock_pin $gate_clock $net
  incr moved
}

foreach pin $port_clock_pins {
  if {[get_property $pin arrival_max_rise] - $mean <= 0.3} continue
  set net [earlier_clock_net $pin [expr {$mean - $port_buffer_delay}]]
  if {$net eq ""} continue
  move_clock_pin $pin $net
  incr moved
}
utl::info FLW 714 [format "%d clock pins of port registers and their gates moved towards the mean arrival of %.3f ns" \
  $moved $mean]

