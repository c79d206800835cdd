# ECO procedures

proc connections {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [lsort $items]
}

proc report_state {title report} {
  set file [open $report a]
  puts $file "== $title"
  foreach {scene delay} {slow max slow min fast min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts $file [format "worst %s %s slack %.3f ns at %s" $scene $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $file
  report_tns -max >> $report
  report_tns -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Clock pin slew
# Sign-off limits clock-pin slew to 150 ps at the typical corner, and a pin at 156 ps there read 231 ps at the
# slow corner in run r08. A clock buffer whose sinks see more than 200 ps at the slow corner is doubled in size,
# again if once is not enough. The buf_1 cells inside delay chains keep their size. SRAM clock pins are left out,
# since they allow 0.595 ns, and in run r22 a buf_16 on each of four SRAM clock wires cost 0.1 mW in every workload.
proc upsize_clock_buffers {limit} {
  set block [ord::get_db_block]
  set larger [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set upsized 0
  for {set round 0} {$round < 2} {incr round} {
    foreach inst [$block getInsts] {
      if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master]} continue
      set buffer_output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set worst 0.0
      foreach sink [get_pins -of_objects [get_nets -of_objects $buffer_output] -filter "direction == input"] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $sink] ref_name]]} continue
        set worst [expr {max($worst, [get_property $sink slew_max])}]
      }
      if {$worst > $limit} {
        replace_cell [get_cells [$inst getName]] [dict get $larger $master]
        incr upsized
      }
    }
  }
  return $upsized
}

# Changed nets, routed again with their antennas repaired
proc route_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  utl::info FLW 702 "ECO: $changed nets to route again"

  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS_DIR)/6_eco_congestion.rpt
  set route_args [list -output_drc $::env(ECO_REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(ECO_REPORTS_DIR)/6_eco_antennas.log
  if {![design_is_routed]} {
    error "ECO: unrouted nets remain"
  }
}

# The kit's extraction rules are nominal only. Sign-off scales their capacitance by 1.12 at the slow corner and
# 0.88 at the fast corner through the SPEF's C_UNIT, so the ECO reads its own extraction the same way. In run r22
# the nominal figures were 0.34 ns of setup too good against sign-off's.
# The extraction runs in a session of its own on a copy of the database (eco_extract.tcl), because extraction in
# this session drops the detailed router's patches from every wire, and run r29 wrote its layout without them.
set ::eco_flow_dir [file dirname [file normalize [info script]]]
proc extract_and_report {title report} {
  set copy $::env(ECO_RESULTS_DIR)/6_eco_extract.odb
  set nominal $::env(ECO_RESULTS_DIR)/6_eco.spef
  set log $::env(ECO_REPORTS_DIR)/6_eco_extract.log
  write_db $copy
  set ::env(ECO_EXTRACT_DATABASE) $copy
  set ::env(ECO_EXTRACT_SPEF) $nominal
  file delete $nominal
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      [file join $::eco_flow_dir eco_extract.tcl] > $log 2>@1} message]} {
    error "ECO: extraction failed ($message), see $log"
  }
  if {![file readable $nominal]} {
    error "ECO: extraction wrote no $nominal, see $log"
  }
  file delete $copy
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(ECO_RESULTS_DIR)/6_eco_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "ECO: no C_UNIT line to scale in $nominal"
    }
    read_spef -corner $corner $scaled
  }
  report_state $title $report
}
