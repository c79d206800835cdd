# Drivers of moved clock pins
# A clock pin taken off its own branch (an SRAM, a port register or its gate) must hang behind a driver of its
# own. In run r20 two SRAMs and a gate loaded buf_1 cells inside delay chains, which drove the long wires for up
# to a nanosecond and moved every branch behind them. The step stops on such a pin.
proc check_clock_drivers {pins} {
  set block [ord::get_db_block]
  set faults {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$pin is not connected"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      lappend faults "$pin has no driver on [$net getName]"
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$master eq "sg13g2_buf_1" || [regexp {(^|/)delaybuf_} [$driver_inst getName]]} {
      lappend faults "$pin is driven by [$driver_inst getName] ($master)"
    }
  }
  foreach fault $faults {
    utl::warn FLW 710 "Clock pin driver: $fault"
  }
  if {[llength $faults]} {
    utl::error FLW 711 "[llength $faults] of [llength $pins] moved clock pins hang on a buf_1 or a delay-chain cell"
  }
  utl::info FLW 712 "Clock pin drivers: [llength $pins] moved clock pins on drivers of their own"
}
