# Post-route ECO
# Long nets carried about 1.5 times their global-routing capacitance after extraction in run r05, so the routed
# block is repaired once more, on sign-off's extraction of it. Only the nets whose pins change or move are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(ECO_SLOW_PARASITICS)
read_spef -corner fast $::env(ECO_FAST_PARASITICS)
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC_FILE)
set block [ord::get_db_block]
set output $::env(ECO_RESULTS_DIR)
set report $::env(ECO_REPORTS_DIR)/6_eco.rpt
file mkdir $output $::env(ECO_REPORTS_DIR)
source [file join [file dirname [info script]] eco_procs.tcl]

file delete $report
report_state "routed, extracted" $report

# Repair
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [connections $net] }
}

global_route -start_incremental
source [file join [file dirname [info script]] clock_fanout.tcl]

# Clock pin slew
set upsized [upsize_clock_buffers 0.200]
utl::info FLW 704 "ECO: $upsized clock buffers upsized for sink slew"

# A net still slow behind buf_16 is wire-bound, so its sinks are split in two by location, each half behind its own
# buf_8 at its centre.
set slow_splits 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL"} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $sink slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $sink $x $y]
  }
  if {$worst <= 0.215 || [llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {([llength $sinks] + 1) / 2}]
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set pins [lmap sink $group {lindex $sink 0}]
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name clkbuf_slew_$slow_splits -net_name clknet_slew_$slow_splits
    incr slow_splits
  }
}
utl::info FLW 708 "ECO: $slow_splits buffers added behind slow clock nets"

# Port registers' clock arrival
source [file join [file dirname [info script]] port_clocks.tcl]

# Stop on a moved clock pin on a chain cell
source [file join [file dirname [info script]] clock_drivers.tcl]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::moved_clock_pins [$inst getName]/A_CLK
  }
}
check_clock_drivers $::moved_clock_pins

# Output ports driven straight from logic
# The scan outputs are stitched after the ports were buffered, so their AND gates drive the ports directly.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_4"} continue
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

repair_design -slew_margin 10 -cap_margin 10 -verbose

# Slow data edges
# repair_design judges the routed nets by estimate, so in run r09 a long net kept an edge just over the Liberty
# limit of 2.5 ns on the extraction. Any data driver whose edge is slower than 1.5 ns at the slow corner gets a
# buf_4 beside it.
set slow_edges {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isBlock] || [string match clkbuf_* [$driver_inst getName]] \
      || [regexp {(^|/)delaybuf_} [$driver_inst getName]] || [[$driver_inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
  if {[get_property $driver_pin slew_max] > 1.5} {
    lappend slow_edges [list $net $driver_inst]
  }
}
set edge_buffers 0
foreach item $slow_edges {
  lassign $item net driver_inst
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
  lassign [$driver_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name edge_buffer_$edge_buffers -net_name edge_net_$edge_buffers
  incr edge_buffers
}
utl::info FLW 705 "ECO: $edge_buffers drivers over 1.5 ns buffered"

# Timing repair
# Setup is repaired with 0.35 ns of margin, since the block is handed off with at least 0.3 ns at the slow corner.
repair_timing -setup -setup_margin 0.35 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement
check_placement -verbose

route_changed_nets $before
extract_and_report "after ECO, extracted" $report

# Second repair on the routed result
# The first repair sees the new and changed nets without their routes. In run r22 their routes then took 0.33 ns
# of setup from u_direct, 0.17 ns of hold from the delay line's read_issued flops and left the sinks of one split
# clock net at 152 ps at the typical corner, all at sign-off. Clock buffers, setup and hold are repaired once more
# on the extraction of the routed result, and the nets that change are routed again in this session, since a new
# session's router refused the first routing's diagonal pin segments in run r28 (DRT-1010).
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [connections $net] }
}
global_route -start_incremental
set upsized [upsize_clock_buffers 0.200]
utl::info FLW 715 "ECO: $upsized clock buffers upsized for sink slew on the routed result"

# Setup is repaired by sizing and pin swaps alone. Buffering moves rebuild trees from the global routes of the
# routed block, which are incomplete for nets that the first repair changed, and stopped with RSZ-0074 on trials
# of r22's block.
repair_timing -setup -setup_margin 0.40 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement
check_placement -verbose
route_changed_nets $before
extract_and_report "after the second repair, extracted" $report

# Fill and result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
file copy -force $output/6_1_fill.sdc $output/6_final.sdc
