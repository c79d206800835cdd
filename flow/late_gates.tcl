# Late launching gates
# The tree builder balances a gate's branch down to the gate and then adds the gate and the buffers behind it, so
# the registers behind a deep gate arrive late. In u_regs the settings gates' registers arrive about 0.9 ns after
# the mean and launch the worst setup paths into the beamformer (run record r29). A gate whose registers arrive
# more than 0.5 ns late on average and launch a path that fails setup here moves up its own clock path by that
# much, with the procedures of the port-clock step. The step runs ahead of hold repair, which then pads the moved
# registers' short paths.
set mean [mean_clock_arrival clk slow]
set late_gate_limit 0.5
set moved 0

foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set gate_name [get_full_name $gate]
  set registers {}
  set nets [list [get_nets -of_objects [get_pins $gate_name/GCLK]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf* $master]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
      } elseif {[get_property $pin lib_pin_name] eq "CLK" && ![string match *slgcp* $master]} {
        lappend registers $pin
      }
    }
  }
  if {[llength $registers] == 0} continue

  set late [expr {[::tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] \
    / [llength $registers] - $mean}]
  if {$late <= $late_gate_limit} continue
  set path [lindex [find_timing_paths -from $registers -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] >= 0} continue

  set gate_clock [get_pins $gate_name/CLK]
  set net [earlier_clock_net $gate_clock \
    [expr {[get_property $gate_clock arrival_max_rise] - $late - $port_buffer_delay}]]
  if {$net eq ""} continue
  move_clock_pin $gate_clock $net
  incr moved
}
utl::info FLW 715 [format "%d late gates with failing launch paths moved towards the mean arrival of %.3f ns" \
  $moved $mean]
