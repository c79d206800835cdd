# Power of one workload at the typical corner, from the activity of a gate-level run

set project [file dirname [file dirname [file normalize [info script]]]]
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Design
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(POWER_NETLIST)
link_design cre
read_sdc $project/constraints/cre_func.sdc
if {$::env(POWER_PARASITICS) ne ""} {
  read_spef $::env(POWER_PARASITICS)
}

# Activity of the design instance in the wrapper's record
# read_saif stops at the net names of a flattened netlist, which hold the divider, so the records
# directly under the design instance are read here and set on each net's driver.
proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set activity [open $::env(POWER_ACTIVITY)]
set scope {}
set timescale ""
set duration ""
set records [dict create]
while {[gets $activity line] >= 0} {
  set line [string trim $line]
  if {[scan $line {(%s (T0 %lld) (T1 %lld) (TZ %lld) (TX %lld) (TB %lld) (TC %lld))} net t0 t1 tz tx tb tc] == 7} {
    if {[join $scope /] eq "power_bench/bench/dut/NET"} {
      dict set records [string map {\\ {}} $net] [list $t1 $tc]
    }
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
    lappend scope [string map {\\ {}} $instance]
  } elseif {$line eq "(NET"} {
    lappend scope NET
  } elseif {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
  } elseif {$line eq "(TIMESCALE 1ps)"} {
    set timescale 1e-3
  } else {
    regexp {^\(DURATION (\d+)\)$} $line -> duration
  }
}
close $activity
if {$timescale eq "" || $duration eq "" || [dict size $records] == 0} {
  fail "no 1 ps timescale, no duration or no net of the design instance in $::env(POWER_ACTIVITY)"
}

# Density in transitions per nanosecond, the library's time unit
set annotated 0
set driven 0
foreach net [get_nets *] {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} continue
  incr driven
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $records $name]} continue
  lassign [dict get $records $name] high count
  set_power_activity -pins $drivers -density [expr {$count / ($duration * $timescale)}] \
    -duty [expr {double($high) / $duration}]
  incr annotated
}
if {$annotated == 0} {
  fail "no driven net of the netlist found in $::env(POWER_ACTIVITY)"
}
set annotation [open $::env(POWER_REPORT).annotation w]
puts $annotation "annotated $annotated"
puts $annotation "driven $driven"
close $annotation

report_power -digits 4 > $::env(POWER_REPORT)
