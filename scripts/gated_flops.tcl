# Share of flip-flops clocked through a clock gate, on the netlist in NETLIST

set project [file dirname [file dirname [file normalize [info script]]]]
set netlist $project/build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set minimum_percent 90.0

# Design
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $netlist
link_design cre

# The pin that drives a leaf pin's net, or nothing
proc net_driver {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

# Where a clock pin's clock comes from, through buffers and inverters: a gate, a port or another cell
proc clock_source {pin} {
  while {1} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      return "undriven"
    }
    if {[$driver is_top_level_port]} {
      return "port [get_full_name $driver]"
    }
    set instance [$driver instance]
    set cell [get_property $instance ref_name]
    if {[get_property $instance is_clock_gate]} {
      return "gate $cell"
    }
    if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
      return "cell $cell"
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
}

# Flip-flops by clock source
set flops 0
set sources {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_memory] || [get_property [$pin instance] is_macro]} {
    continue
  }
  incr flops
  dict incr sources [clock_source $pin]
}
if {$flops == 0} {
  puts "GATED FLOPS FAIL: no flip-flop found in $netlist"
  exit 1
}

set gated 0
dict for {source count} $sources {
  puts [format "%-28s %6d" $source $count]
  if {[lindex $source 0] eq "gate"} {
    incr gated $count
  }
}
set percent [expr {100.0 * $gated / $flops}]
puts [format "gated flops: %d of %d (%.1f%%, at least %.0f%%)" $gated $flops $percent $minimum_percent]

if {$percent < $minimum_percent} {
  puts "GATED FLOPS FAIL"
  exit 1
}
puts "GATED FLOPS PASS"
