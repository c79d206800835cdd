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
read_saif -scope power_bench/bench/dut $::env(POWER_ACTIVITY)

report_activity_annotation > $::env(POWER_REPORT).annotation
report_power -digits 4 > $::env(POWER_REPORT)
