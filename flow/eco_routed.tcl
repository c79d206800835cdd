# Second ECO repair on the routed result
# The first repair sees the new and changed nets without their routes. In run r22 their routes then took 0.33 ns
# of setup from u_direct, 0.17 ns of hold from the delay line's read_issued flops and left the sinks of one split
# clock net at 152 ps at the typical corner, all at sign-off. Clock buffers, setup and hold are repaired once more
# on the extraction of the first result, and the nets that change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set first [file join .. [file tail $::env(ECO_RESULTS_DIR)]]
load_design $first/6_0_eco_first.odb $first/6_0_eco_first.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_RESULTS_DIR)/6_eco_$corner.spef
}
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC_FILE)
set block [ord::get_db_block]
set output $::env(ECO_RESULTS_DIR)
set report $::env(ECO_REPORTS_DIR)/6_eco.rpt
source [file join [file dirname [info script]] eco_procs.tcl]

report_state "first result, extracted again" $report

# Repair
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [connections $net] }
}
global_route -start_incremental
set upsized [upsize_clock_buffers 0.200]
utl::info FLW 715 "ECO: $upsized clock buffers upsized for sink slew on the routed result"
# Setup is repaired by sizing and pin swaps alone. Buffering moves rebuild trees from the global routes of the
# routed block, which are incomplete for nets that the first repair changed, and stopped with RSZ-0074 on trials
# of r22's block, in this session as in the first.
repair_timing -setup -setup_margin 0.40 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement
check_placement -verbose

route_changed_nets $before
define_process_corner -ext_model_index 0 X
extract_and_report "after the second repair, extracted" $report

# Fill and result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
file copy -force $output/6_1_fill.sdc $output/6_final.sdc
