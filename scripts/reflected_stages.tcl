# Register stages from the reflected sample bits to the lag accumulators, on the netlist in NETLIST

set project [file dirname [file dirname [file normalize [info script]]]]
set netlist $project/build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set required_stages 6

# Design
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $netlist
link_design cre

proc fail {message} {
  puts "REFLECTED STAGES FAIL: $message"
  exit 1
}

# Registers, and the lag accumulators (sum_i and sum_q of each cre_lag under u_correlator)
set registers {}
set accumulators {}
foreach register [all_registers] {
  dict set registers $register 1
  if {[regexp {^u_correlator\W.*\Wu_lag\Wsum_[iq]\W} [get_full_name $register]]} {
    dict set accumulators $register 1
  }
}
if {[dict size $accumulators] == 0} {
  fail "no accumulator register found"
}

# Registers whose data inputs the given pins reach through logic
# Scan data and scan enable pins are no data inputs, so on a stitched netlist the chains are not followed.
proc next_registers {pins} {
  global registers
  set found {}
  foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
    if {[get_property $endpoint lib_pin_name] in {SCD SCE}} {
      continue
    }
    set instance [$endpoint instance]
    if {[dict exists $registers $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

# Register graph of the reflected cone, which ends at the accumulators
set ports [get_ports {smp_data[71] smp_data[70] smp_data[69] smp_data[68] smp_data[67] smp_data[66] smp_data[65]
  smp_data[64] smp_data[63] smp_data[62] smp_data[61] smp_data[60] smp_data[59] smp_data[58] smp_data[57]
  smp_data[56] smp_data[55] smp_data[54] smp_data[53] smp_data[52] smp_data[51] smp_data[50] smp_data[49]
  smp_data[48]}]
if {[llength $ports] != 24} {
  fail "smp_data\[71:48\] not found"
}
set first [next_registers $ports]
set successors {}
set frontier $first
foreach register $first {
  dict set successors $register {}
}
while {[llength $frontier] > 0} {
  set next {}
  foreach register $frontier {
    if {[dict exists $accumulators $register]} {
      continue
    }
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set targets [next_registers $outputs]
    dict set successors $register $targets
    foreach target $targets {
      if {![dict exists $successors $target]} {
        dict set successors $target {}
        lappend next $target
      }
    }
  }
  set frontier $next
}

# Fewest stages to each register
set level {}
foreach register $first {
  dict set level $register 1
}
set frontier $first
while {[llength $frontier] > 0} {
  set next {}
  foreach register $frontier {
    foreach target [dict get $successors $register] {
      if {![dict exists $level $target]} {
        dict set level $target [expr {[dict get $level $register] + 1}]
        lappend next $target
      }
    }
  }
  set frontier $next
}

# Register words for the report: names without bit index and flop suffix
proc word {register} {
  set name [get_full_name $register]
  regsub {\$[^/]*$} $name {} name
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}

# Whether a register can be reached from another, with the set reached from each source kept
set reached {}
proc reaches {from to} {
  global successors reached
  if {![dict exists $reached $from]} {
    set seen [dict create $from 1]
    set frontier [list $from]
    while {[llength $frontier] > 0} {
      set next {}
      foreach register $frontier {
        foreach target [dict get $successors $register] {
          if {![dict exists $seen $target]} {
            dict set seen $target 1
            lappend next $target
          }
        }
      }
      set frontier $next
    }
    dict set reached $from $seen
  }
  return [dict exists [dict get $reached $from] $to]
}

# Stage counts of every path, in topological order
# An edge to a register that is no later than its source, and that leads back to the source, closes a loop, as at a
# normalizer's gain or block power. It is cut, so no counted path goes round a loop.
set forward {}
set waiting {}
set feedback {}
dict for {register targets} $successors {
  dict set forward $register {}
  dict incr waiting $register 0
  foreach target $targets {
    if {[dict get $level $target] <= [dict get $level $register] && [reaches $target $register]} {
      dict set feedback "[word $register] -> [word $target]" 1
    } else {
      dict lappend forward $register $target
      dict incr waiting $target
    }
  }
}

set stages {}
foreach register $first {
  dict set stages $register 1
}
set ready [dict keys [dict filter $waiting value 0]]
while {[llength $ready] > 0} {
  set register [lindex $ready end]
  set ready [lrange $ready 0 end-1]
  foreach target [dict get $forward $register] {
    if {[dict exists $stages $register]} {
      foreach count [dict get $stages $register] {
        dict lappend stages $target [expr {$count + 1}]
      }
      dict set stages $target [lsort -integer -unique [dict get $stages $target]]
    }
    dict incr waiting $target -1
    if {[dict get $waiting $target] == 0} {
      lappend ready $target
    }
  }
}
if {[llength [dict keys [dict filter $waiting value {[1-9]*}]]] > 0} {
  fail "loops remain after the feedback edges are cut"
}

# Accumulators by stage count
set wrong 0
set counts {}
dict for {register _} $accumulators {
  if {[dict exists $stages $register]} {
    set found [dict get $stages $register]
  } else {
    set found "none"
  }
  dict incr counts $found
  if {$found ne $required_stages} {
    if {$wrong < 10} {
      puts "[get_full_name $register]: stages $found"
    }
    incr wrong
  }
}
puts "reflected cone: [dict size $successors] registers"
foreach edge [dict keys $feedback] {
  puts "loop edge, not counted: $edge"
}
dict for {found count} $counts {
  puts "accumulator flops with stages $found: $count"
}
puts "accumulator flops: [dict size $accumulators], with $required_stages stages on every path: [expr {[dict size $accumulators] - $wrong}]"

if {$wrong > 0} {
  fail "$wrong accumulator flops have other stage counts"
}
puts "REFLECTED STAGES PASS"
