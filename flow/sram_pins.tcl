# SRAM pins
# The SRAM pins allow 0.6 ns of slew and 64 fF of load, and the placer leaves their read registers and drivers
# hundreds of microns away along the macro's edge. Each read register moves to its output pin, and each driven
# input gets a buffer at the pin, so that the long wires lie between standard cells, where repair can buffer them.
set block [ord::get_db_block]
set pin_buffer sg13g2_buf_4
set pin_gap [ord::microns_to_dbu 3.0]
set moved 0
set buffered 0

proc outside_pin {macro iterm gap} {
  set pin [$iterm getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    [list bottom [expr {$y - [$box yMin]}]] [list top [expr {[$box yMax] - $y}]] \
    [list left [expr {$x - [$box xMin]}]] [list right [expr {[$box xMax] - $x}]]]
  switch [lindex [lsort -integer -index 1 $distances] 0 0] {
    bottom { return [list $x [expr {[$box yMin] - 2 * $gap}]] }
    top { return [list $x [expr {[$box yMax] + $gap}]] }
    left { return [list [expr {[$box xMin] - 2 * $gap}] $y] }
    right { return [list [expr {[$box xMax] + $gap}] $y] }
  }
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue

  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend others $other }
    }
    lassign [outside_pin $macro $iterm $pin_gap] x y

    # Read registers
    if {[$iterm isOutputSignal]} {
      if {[llength $others] != 1} {
        error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $others] pins, expected one register"
      }
      set register [[lindex $others 0] getInst]
      $register setLocation $x $y
      incr moved
      continue
    }

    # Driven inputs
    # Tie cells and the clock pin, whose LEF use is SIGNAL, are left as they are.
    if {![$iterm isInputSignal] || [string match *_CLK [[$iterm getMTerm] getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_pin_buffer_$buffered -net_name sram_pin_net_$buffered
    incr buffered
  }
}

utl::info FLW 701 "SRAM pins: $moved read registers moved, $buffered input buffers placed"
