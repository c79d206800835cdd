# North-east keep-out
# The corner belongs to the chip's process and temperature monitor: no cells, no routing and no grid on any layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_left [expr {[$die xMax] - $keepout_size}]
set keepout_bottom [expr {[$die yMax] - $keepout_size}]

odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_left $keepout_bottom [$die xMax] [$die yMax]
  }
}

# Rows under the keep-out
# Rows that reach into the keep-out end at its west edge, so that no followpin enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_left - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# Scan flops
# They are swapped here, ahead of the power grid, because scan_replace crashes once the grid is built.
source [file join [file dirname [info script]] scan_replace.tcl]
