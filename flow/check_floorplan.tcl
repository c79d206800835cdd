# Floorplan targets on a placed design (.odb or .def) and the flow settings that built it

set violations 0
proc violation {message} {
  global violations
  puts "FLOORPLAN FAIL: $message"
  incr violations
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

# Macro pin shapes in die coordinates (the kit's SRAM LEFs have their origin at 0 0)
proc pin_rects {inst mterm} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      switch [$inst getOrient] {
        R0 { set rect [list $x1 $y1 $x2 $y2] }
        MX { set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { set rect [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not expected" }
      }
      lassign $rect x1 y1 x2 y2
      lappend rects [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] \
        [expr {[$box yMin] + $y2}] [[$shape getTechLayer] getName]]
    }
  }
  return $rects
}

# The edge that a macro's signal pins face: bottom or top
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach rect [pin_rects $inst $mterm] {
      set sum [expr {$sum + [lindex $rect 1] + [lindex $rect 3]}]
      incr count 2
    }
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "bottom" : "top"}]
}

if {[catch {
  # Inputs
  # The flow's variables file quotes some values twice, so it is read line by line rather than sourced.
  set vars [open $::env(CHECK_VARS)]
  while {[gets $vars line] >= 0} {
    if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
      set ::env($name) [subst -nocommands -nobackslashes $value]
    }
  }
  close $vars
  set design $::env(CHECK_DESIGN)
  if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 4.0 / 3.0) > 0.002} {
    violation "die [um [$die dx]] x [um [$die dy]] um is not 4:3"
  }

  # Flow settings
  if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    violation "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5"
  }
  if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
    violation "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
  }
  # A DEF carries no routing layer range, so only a database is checked for one.
  set tech [ord::get_db_tech]
  set top_level [$block getMaxRoutingLayer]
  if {$top_level > 0 && [[$tech findRoutingLayer $top_level] getName] ne "Metal5"} {
    violation "the database routes signals up to [[$tech findRoutingLayer $top_level] getName], not Metal5"
  }
  if {$::env(KEEPOUT_SIZE) != 200} {
    violation "KEEPOUT_SIZE is $::env(KEEPOUT_SIZE), not 200"
  }

  # Keep-out
  set keepout_left [expr {[$die xMax] - [ord::microns_to_dbu 200]}]
  set keepout_bottom [expr {[$die yMax] - [ord::microns_to_dbu 200]}]
  set keepout [list $keepout_left $keepout_bottom [$die xMax] [$die yMax]]

  set hard_blockage 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set hard_blockage 1
    }
  }
  if {!$hard_blockage} {
    violation "no hard placement blockage covers the keep-out"
  }

  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      violation "no routing obstruction covers the keep-out on [$layer getName]"
    }
  }

  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      violation "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      violation "row [$row getName] enters the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire {*}$keepout]} {
          violation "supply wire of [$net getName] in the keep-out at ([um [$wire xMin]], [um [$wire yMin]])"
        }
      }
    }
  }

  # Utilization: standard cells and macros over the core less the keep-out
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set keepout_in_core [expr {double(max(0, [$core xMax] - $keepout_left)) * max(0, [$core yMax] - $keepout_bottom)}]
  set free_core [expr {double([$core dx]) * [$core dy] - $keepout_in_core}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_core}]
  set target $::env(UTILIZATION_TARGET)
  set tolerance $::env(UTILIZATION_TOLERANCE)
  puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" $utilization \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$free_core / 1e6}]]
  if {abs($utilization - $target) > $tolerance} {
    violation [format "utilization %.1f%% is not within %s points of %s%%" $utilization $tolerance $target]
  }

  # Pins
  set west_limit [expr {[$die xMin] + [ord::microns_to_dbu 280]}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
          violation "pin $name on TopMetal2"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "TopMetal1"} {
            violation "supply pin $name on $layer"
          }
          continue
        }
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
          violation "pin $name is not placed"
        }
        set west [expr {[$box xMin] <= [$die xMin]}]
        set south [expr {[$box yMin] <= [$die yMin]}]
        if {[string match smp_* $name]} {
          if {!$west} {
            violation "pin $name is not on the west edge"
          }
        } elseif {!$south || [$box xMax] > $west_limit} {
          violation "pin $name is not on the south edge within 280 um of the west corner"
        }
      }
    }
  }

  # Macros
  set delay_line {}
  set dump {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      violation "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      violation "macro [$inst getName] is not inside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      violation "macro [$inst getName] is off the 5 nm manufacturing grid"
    }
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_1P_512x32_c2_bm_bist { lappend delay_line $inst }
      RM_IHPSG13_1P_256x48_c2_bm_bist { lappend dump $inst }
      default { violation "unexpected macro [$inst getName]" }
    }
  }
  foreach first [$block getInsts] {
    if {![[$first getMaster] isBlock]} continue
    foreach second [$block getInsts] {
      if {![[$second getMaster] isBlock] || [$first getName] >= [$second getName]} continue
      set box [$second getBBox]
      if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        violation "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # Delay line: 2 x 2 in the north-west corner, pairs facing across a channel of about 90 um that opens east
  if {[llength $delay_line] != 4} {
    violation "[llength $delay_line] delay-line SRAMs, not 4"
  } else {
    set rows [lsort -integer -unique [lmap inst $delay_line { [$inst getBBox] yMin }]]
    set block_left [tcl::mathfunc::min {*}[lmap inst $delay_line { [$inst getBBox] xMin }]]
    set block_top [tcl::mathfunc::max {*}[lmap inst $delay_line { [$inst getBBox] yMax }]]
    if {abs($block_left - [$core xMin]) > [ord::microns_to_dbu 2] || abs($block_top - [$core yMax]) > [ord::microns_to_dbu 2]} {
      violation "delay-line block is not in the north-west corner of the core"
    }
    if {[llength $rows] != 2} {
      violation "delay-line SRAMs are not in two rows"
    } else {
      foreach inst $delay_line {
        set upper [expr {[[$inst getBBox] yMin] == [lindex $rows 1]}]
        set facing [expr {$upper ? "bottom" : "top"}]
        if {[pin_side $inst] ne $facing} {
          violation "delay-line SRAM [$inst getName] ([$inst getOrient]) has its pins on the [pin_side $inst], not facing the channel"
        }
        if {$upper} {
          set channel_top [[$inst getBBox] yMin]
        } else {
          set channel_bottom [[$inst getBBox] yMax]
        }
      }
      set channel [um [expr {$channel_top - $channel_bottom}]]
      if {$channel < 80 || $channel > 100} {
        violation "delay-line channel is $channel um, not about 90"
      }
    }
  }

  # Dump buffer: side by side on the south edge from about x = 300 um, pins facing north
  if {[llength $dump] != 2} {
    violation "[llength $dump] dump SRAMs, not 2"
  } else {
    set dump_left [tcl::mathfunc::min {*}[lmap inst $dump { [$inst getBBox] xMin }]]
    if {[um $dump_left] < 280 || [um $dump_left] > 320} {
      violation "dump SRAMs start at x = [um $dump_left] um, not about 300"
    }
    foreach inst $dump {
      if {[[$inst getBBox] yMin] - [$core yMin] > [ord::microns_to_dbu 2]} {
        violation "dump SRAM [$inst getName] is not on the south edge of the core"
      }
      if {[pin_side $inst] ne "top"} {
        violation "dump SRAM [$inst getName] ([$inst getOrient]) has its pins on the [pin_side $inst], not facing north"
      }
    }
  }

  # Grid: a Metal4 to Metal5 via on every supply pin shape of every SRAM
  set grid_vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend grid_vias [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set shapes 0
  foreach inst [concat $delay_line $dump] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst findITerm [$mterm getName]] getNet]
      set expected [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        violation "[$inst getName]/[$mterm getName] is not on $expected"
        continue
      }
      set missed 0
      set rects [pin_rects $inst $mterm]
      incr shapes [llength $rects]
      foreach rect $rects {
        lassign $rect left bottom right top
        set reached 0
        foreach via $grid_vias {
          lassign $via via_net via_left via_bottom via_right via_top
          if {$via_net eq $expected && $via_right > $left && $via_left < $right && $via_top > $bottom && $via_bottom < $top} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr missed
        }
      }
      if {$missed} {
        violation "$missed of [llength $rects] shapes of [$inst getName]/[$mterm getName] have no via from the grid"
      }
    }
  }
  puts "SRAM supply pin shapes checked: $shapes"

  # Grid layers: nothing on TopMetal2
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {$layer eq "TopMetal2"} {
          violation "supply wire of [$net getName] on TopMetal2"
          break
        }
      }
    }
  }
} message]} {
  puts "FLOORPLAN FAIL: the check could not run: $message"
  exit 1
}

if {$violations} {
  puts "FLOORPLAN FAIL: $violations violations"
  exit 1
}
puts "FLOORPLAN PASS"
