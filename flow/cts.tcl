# Constraints on the built tree
# Read again with the built tree, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC_FILE)

# Delay chains
# The tree builder balances the shallow branches with chains of the tree's buffer, and most
# of them run in every workload. Inside a chain each buffer drives only the next one, so buf_1
# gives about the same delay for a fraction of the power. The last buffer of each chain keeps
# its size, since it drives the branch, and so does a buffer more than 100 um from the next one.
set block [ord::get_db_block]
set chain_buffers {}
set resized 0
set chain_hop_limit [ord::microns_to_dbu 100]
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_} [$inst getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {[llength $loads] != 1 || ![regexp {(^|/)delaybuf_} [[lindex $loads 0] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [[lindex $loads 0] getLocation] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > $chain_hop_limit} continue
  lappend chain_buffers [$inst getName]
  incr resized
}
foreach name $chain_buffers {
  replace_cell [get_cells $name] sg13g2_buf_1
}
puts "Delay chain buffers resized to buf_1: $resized"
estimate_parasitics -placement

# Port registers' clock arrival
set ::moved_clock_pins {}
if {$::env(TREE_PORT_CLOCKS)} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  estimate_parasitics -placement
}

# Late launching gates, with the port-clock step's procedures
if {$::env(TREE_LATE_GATES)} {
  if {!$::env(TREE_PORT_CLOCKS)} {
    error "TREE_LATE_GATES needs TREE_PORT_CLOCKS"
  }
  source [file join [file dirname [info script]] late_gates.tcl]
  estimate_parasitics -placement
}

# SRAM clocks, and tree buffers left without loads
source [file join [file dirname [info script]] sram_clock.tcl]
estimate_parasitics -placement

# Clock nets over the fanout limit
source [file join [file dirname [info script]] clock_fanout.tcl]
detailed_placement
estimate_parasitics -placement

# Stop on a moved clock pin on a chain cell
source [file join [file dirname [info script]] clock_drivers.tcl]
check_clock_drivers [concat [lmap name $sram_taps {string cat $name /A_CLK}] $::moved_clock_pins]

# Timing repair
# Setup is repaired with margin here, because global routing reads it worse than placement parasitics do and
# repair there is slow.
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock tree and timing report
set report $::env(REPORTS_DIR)/4_cts_timing.rpt

report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -scenes slow -path_delay min -group_path_count 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 >> $report
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
