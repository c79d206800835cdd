# Writes the outline, keep-out, macros and placed cells of a database as boxes for scripts/layout_image.py.
# Usage: openroad -exit -no_init scripts/layout_image.tcl with DESIGN_ODB and BOXES_FILE in the environment.

read_db $env(DESIGN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $env(BOXES_FILE) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}

# Cells by the top-level unit that holds them
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match "*TAP*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set unit other
    if {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
        set unit $prefix
    }
    if {[$master isBlock]} {
        set unit macro
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
