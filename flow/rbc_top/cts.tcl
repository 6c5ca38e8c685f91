# rbc_top clock tree: the tree with the lanes as sinks, port budgets from its arrival, setup and hold repair
read_db build/rbc_top/3_place.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Memory clock pins leave the net while the tree is built. The tree builder would give them a tree of
# their own with the lanes, well ahead of the registers, so they join the register tree afterwards.
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rbc_lane"} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend memory_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}

# Clock tree
# The lanes' clock pins are sinks with the insertion delay of the lane's timing view, so the tree
# reaches them that much earlier than the top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

# Each memory clock pin hangs on the nearest leaf net of the register tree.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isBlock] == 0 && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && $driver ne ""} {
    lappend leaf_drivers [list $net {*}[center [[$driver getInst] getBBox]]]
  }
}
foreach iterm $memory_clock_pins {
  lassign [center [$iterm getBBox]] x y
  set best ""
  foreach entry $leaf_drivers {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "Memory clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
 [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}
detailed_placement

# Port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrival clk
report_clock_arrival pclk

# Setup, then hold at both corners, with the delay cells freed for hold alone
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Results
estimate_parasitics -placement
report_design_area
report_clock_arrival clk
report_clock_arrival pclk
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
  report_clock_skew -corner $corner
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_lane_clocks

# Shift mode: hold of the chains at both corners. Hold repair in the functional mode, with scan_en
# free, covers these paths already; this repairs what the shift constraints alone would add. The
# session stays in this mode, since a second functional mode would not be the one that reports take.
set_mode shift
read_sdc constraints/rbc_top.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
puts "Clock tree: [llength [[ord::get_db_block] getInsts]] instances"

write_db build/rbc_top/4_cts.odb
write_def build/rbc_top/4_cts.def
