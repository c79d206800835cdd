# Setup paths and the launch clock of one register module, at one stage and the slow corner
#
# Reads a database of the flow at the slow corner, with a SPEF (LAUNCH_SPEF) or, without one, with
# the placement estimates that the flow's tree stage uses. For every clk setup endpoint under
# LAUNCH_SLACK ns it gives the launch and capture clock arrival, and it sums the paths by the
# module of their launching register. For the registers of LAUNCH_MODULE it gives the clock
# arrival against the mean of all clk registers, gated and ungated apart, and the clock branch of
# each register named in LAUNCH_REGISTERS. Last, it gives the worst setup slack of the paths that
# do not start in LAUNCH_MODULE, and what the worst slack would be with that module's registers
# clocked at the mean arrival.
#
#   LAUNCH_DATABASE   .odb of the stage
#   LAUNCH_SPEF       SPEF of the slow corner, or empty for placement estimates
#   LAUNCH_MODULE     instance prefix of the launching module, such as u_regs/
#   LAUNCH_REGISTERS  register instances whose clock branch is listed (may be empty)
#   LAUNCH_SLACK      setup slack limit in ns of the endpoints listed
#   PDK_ROOT, PLATFORM_DIR

proc fail {message} {
  puts "LAUNCH SKEW FAIL: $message"
  exit 1
}

foreach name {LAUNCH_DATABASE LAUNCH_MODULE LAUNCH_SLACK PDK_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {LAUNCH_SPEF LAUNCH_REGISTERS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set (it may be empty)"
  }
}
if {![file readable $::env(LAUNCH_DATABASE)]} {
  fail "$::env(LAUNCH_DATABASE) is missing"
}
if {$::env(LAUNCH_SPEF) ne "" && ![file readable $::env(LAUNCH_SPEF)]} {
  fail "$::env(LAUNCH_SPEF) is missing"
}

set project [file dirname [file dirname [file normalize [info script]]]]
# The standard cells' Liberty is the flow platform's, which the flow and sign-off read; the kit's own copy gave
# setup slack 0.27 ns apart from sign-off's on the same layout and extraction.
set liberty_files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach path $liberty_files {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

suppress_message STA 1010
foreach path $liberty_files {
  read_liberty $path
}
read_db $::env(LAUNCH_DATABASE)
set ::clock_tree_built 1
source $project/constraints/cre_func.sdc
set_propagated_clock [all_clocks]
if {$::env(LAUNCH_SPEF) ne ""} {
  read_spef $::env(LAUNCH_SPEF)
  set parasitics "SPEF [file tail $::env(LAUNCH_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set module $::env(LAUNCH_MODULE)
set limit $::env(LAUNCH_SLACK)

proc ns {value} {
  return [format %+.3f $value]
}

proc owner {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Clock branch of a register: the cells from its clock pin back to the port, root first
proc branch {clock_pin} {
  set chain {}
  set pin $clock_pin
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set chain [linsert $chain 0 $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } else {
      break
    }
  }
  return $chain
}

proc gated {clock_pin} {
  foreach cell [branch $clock_pin] {
    if {[regexp {^sg13g2_s?lgcp} [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# Clock arrival of the clk registers
set total 0.0
set count 0
array set group_values {}
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [get_property $clock_pin clocks]
  if {[lsearch -exact [lmap c $clocks {get_name $c}] clk] < 0} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  incr count
  set name [get_full_name $cell]
  if {[string match $module* $name]} {
    lappend group_values([expr {[gated $clock_pin] ? "gated" : "ungated"}]) $arrival
  }
}
if {$count == 0} {
  fail "no clk register found"
}
set mean [expr {$total / $count}]
puts "== Launch skew, [file tail $::env(LAUNCH_DATABASE)], slow_1p08V_125C, $parasitics"
puts [format "clk registers %d, mean clock arrival %.3f ns" $count $mean]
puts ""
puts "== Clock arrival of the $module registers against the mean"
puts [format "%-9s %6s %8s %8s %8s" branch count mean min max]
foreach key {gated ungated} {
  if {![info exists group_values($key)]} {
    puts [format "%-9s %6d" $key 0]
    continue
  }
  set values $group_values($key)
  puts [format "%-9s %6d %8s %8s %8s" $key [llength $values] \
    [ns [expr {[::tcl::mathop::+ {*}$values] / [llength $values] - $mean}]] \
    [ns [expr {[tcl::mathfunc::min {*}$values] - $mean}]] [ns [expr {[tcl::mathfunc::max {*}$values] - $mean}]]]
}

foreach register $::env(LAUNCH_REGISTERS) {
  set cells [get_cells -quiet $register]
  if {$cells eq ""} {
    fail "$register is no cell"
  }
  set clock_pin [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
  puts ""
  puts [format "== Clock branch of %s, arrival %.3f ns (%s ns against the mean)" $register \
    [get_property $clock_pin arrival_max_rise] [ns [expr {[get_property $clock_pin arrival_max_rise] - $mean}]]]
  puts [format "%-56s %-20s %7s %7s %7s %8s" cell master x y fanout arrival]
  foreach cell [branch $clock_pin] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    puts [format "%-56s %-20s %7.1f %7.1f %7d %8.3f" [get_full_name $cell] [get_property $cell ref_name] \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $fanout \
      [get_property $output arrival_max_rise]]
  }
}

# Setup endpoints under the limit, worst path each
# Three searches: all registers, the module's registers alone, every other register alone.
proc launch_arrival {start_pin} {
  set cell [get_cells -quiet -of_objects $start_pin]
  if {$cell eq ""} { return "" }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock_pin eq ""} { return "" }
  return [get_property $clock_pin arrival_max_rise]
}
# Path ends are read out before any arrival is asked for, since a pin's arrival query can free them.
proc search {from} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -from $from -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::limit -sort_by_slack] {
    set capture_pin [get_property $end endpoint_clock_pin]
    if {$capture_pin eq ""} continue
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_full_name $capture_pin]]
  }
  set found {}
  foreach item $ends {
    lassign $item slack start_name end_name capture_name
    set start_pin [get_pins $start_name]
    set launch [launch_arrival $start_pin]
    if {$launch eq ""} continue
    lappend found [list $slack [owner $start_pin] $end_name $launch [get_property [get_pins $capture_name] arrival_max_rise]]
  }
  return $found
}
set module_registers {}
set other_registers {}
foreach cell [all_registers -cells] {
  if {[string match $module* [get_full_name $cell]]} {
    lappend module_registers $cell
  } else {
    lappend other_registers $cell
  }
}
set rows [search [all_registers -cells]]
array set by_module {}
foreach row $rows {
  set start [lindex $row 1]
  set top [expr {[regexp {^([^/]+/)} $start -> prefix] ? $prefix : "(top)"}]
  lappend by_module($top) [lindex $row 0]
}
set worst_other ""
set other_rows [lsort -real -index 0 [search $other_registers]]
if {[llength $other_rows] > 0} {
  set worst_other [lindex $other_rows 0 0]
}
set worst_shifted $worst_other
foreach row [search $module_registers] {
  lassign $row slack start key launch capture
  set shifted [expr {$slack + $launch - $mean}]
  if {$worst_shifted eq "" || $shifted < $worst_shifted} {
    set worst_shifted $shifted
  }
}
if {[llength $rows] == 0} {
  fail "no register-to-register setup endpoint under $limit ns"
}

puts ""
puts "== Setup endpoints under $limit ns, worst path each, by the module of the launching register"
puts [format "%-24s %9s %9s" module endpoints worst]
foreach key [lsort [array names by_module]] {
  puts [format "%-24s %9d %9s" $key [llength $by_module($key)] [ns [tcl::mathfunc::min {*}$by_module($key)]]]
}
puts ""
puts "== Worst 25 of them: slack, launch and capture clock arrival, launch minus capture"
puts [format "%8s %8s %8s %8s  %s" slack launch capture skew "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 24] {
  lassign $row slack start key launch capture
  puts [format "%8s %8.3f %8.3f %8s  %s -> %s" [ns $slack] $launch $capture [ns [expr {$launch - $capture}]] $start $key]
}
puts ""
puts "== Worst 5 paths that start elsewhere than $module"
foreach row [lrange $other_rows 0 4] {
  lassign $row slack start key launch capture
  puts [format "%8s %8.3f %8.3f %8s  %s -> %s" [ns $slack] $launch $capture [ns [expr {$launch - $capture}]] $start $key]
}
puts ""
puts "== Worth of a change at the launch clock"
proc figure {value} {
  if {$value eq ""} {
    return "none under the limit"
  }
  return [ns $value]
}
puts "worst slack of paths under the limit that start elsewhere than $module: [figure $worst_other]"
puts "worst slack with the $module registers clocked at the mean arrival: [figure $worst_shifted]"
