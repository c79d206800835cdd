proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Delay line
# Four 512x32 SRAMs in a 2 x 2 block in the north-west corner. Their pins lie on one long edge: the upper pair keeps
# them at the bottom (R0), the lower pair is mirrored (MX), so both face the channel between them, which opens east.
set delay_line [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set column_pitch [expr {416.64 + 10.0}]
set channel 90.0
set upper_row [expr {$core_top - 191.34}]
set lower_row [expr {$upper_row - $channel - 191.34}]

place_macro -macro_name [lindex $delay_line 0] -location [list $core_left $upper_row] -orientation R0
place_macro -macro_name [lindex $delay_line 1] -location [list [expr {$core_left + $column_pitch}] $upper_row] -orientation R0
place_macro -macro_name [lindex $delay_line 2] -location [list $core_left $lower_row] -orientation MX
place_macro -macro_name [lindex $delay_line 3] -location [list [expr {$core_left + $column_pitch}] $lower_row] -orientation MX

# Dump buffer
# Two 256x48 SRAMs side by side on the south edge, mirrored so that their pins face north into the correlator. The
# west 300 um stay free for the APB bridge, the register file and the south pins.
set dump [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set dump_left 300.0

place_macro -macro_name [lindex $dump 0] -location [list $dump_left $core_bottom] -orientation MX
place_macro -macro_name [lindex $dump 1] -location [list [expr {$dump_left + 596.48 + 10.0}] $core_bottom] -orientation MX
