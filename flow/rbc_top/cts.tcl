# rbc_top clock tree: the tree with the lanes as sinks, port budgets from its arrival, setup and hold repair
read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells
set_wire_rc -clock -layer $clock_wire_layer

# Memory clock pins leave the net while the tree is built. The tree builder would give them a tree of
# their own with the lanes, well ahead of the registers, so they join the register tree afterwards.
# Memories behind clock gates keep their gates, whose clock pins leave the net instead.
source flow/memory_clock.tcl
set memory_gates [detach_memory_clock_gates]
set gated_pins [lmap entry [memory_clock_gates] { lindex $entry 1 }]
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rbc_lane"} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && $iterm ni $gated_pins} {
        lappend memory_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}

# Clock tree
# The lanes' clock pins are sinks with the insertion delay of the lane's timing view, so the tree
# reaches them that much earlier than the top's registers.
set tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$tree_options

# Each memory joins the register tree through a copy of the nearest leaf buffer, fed from the same net
# and placed at the memory's clock pins, so that they arrive with the registers. Their 25 fF each would
# slow a leaf net's edges.
# Only leaves that buffers alone join to the clk port serve; the others lie behind clock gates.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_clk_port {buffer} {
  while {[string match BUF* [[$buffer getMaster] getName]]} {
    set net [[$buffer findITerm A] getNet]
    if {"clk" in [lmap term [$net getBTerms] { $term getName }]} {
      return 1
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return 0
    }
  }
  return 0
}
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && $driver ne "" && [on_clk_port $driver]} {
    lappend leaf_buffers $driver
  }
}
set memories {}
foreach iterm $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set index 0
dict for {memory pins} $memories {
  lassign [center [[lindex $pins 0] getBBox]] x y
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Memory clock: $memory beside [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
  incr index
}
attach_memory_clock_gates $memory_gates clk

# Spare flops, where the level has them, are held from repair once the tree has reached them (DR22).
if {[info exists spare_group_cells]} {
  source flow/spares.tcl
  hold_spare_flops
}
global_connect
detailed_placement

# Port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrival clk
report_clock_arrival pclk

# The tree balances each lane's latest registers with the top's, which leaves the lanes' mean some
# 15 ps early at SS. A buffer at a lane's clock pin, where it is over half a buffer early, brings the
# two means together.
dict for {lane early} [dict get [report_lane_clocks] SS] {
  if {$early > $lane_clock_step} {
    insert_buffer -buffer_cell $lane_clock_buffer -load_pins [get_pins $lane/clk] \
      -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay
  }
}
detailed_placement
estimate_parasitics -placement

# Setup, then hold at both corners, with the delay cells freed for hold alone
repair_setup -setup_margin $setup_margin
repair_hold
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
read_sdc [level_sdc rbc_top shift]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
puts "Clock tree: [llength [[ord::get_db_block] getInsts]] instances"

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
