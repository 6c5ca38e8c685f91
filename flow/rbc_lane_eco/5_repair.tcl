# rbc_lane ECO: setup and hold repair on the routed lane, confined to the change, and its routes
set build $::env(BUILD_DIR)
read_db $build/4_route.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
source flow/rbc_lane_eco/common.tcl
set block [ord::get_db_block]

# Parasitics of the routed wires at both corners, then the constraints, whose port budgets read
# the clock arrival
foreach corner $corners {
  read_spef -corner $corner $build/4_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/rbc_lane.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair may change the cells of the change and the nets that it touched. Every other cell and
# net is held, so that the signed-off logic keeps its sizes and wires.
set change [open $build/2_change.tsv]
set free [dict create]
foreach line [split [read $change] \n] {
  lassign [split $line \t] kind name master role
  if {$kind eq "cell"} {
    set inst [$block findInst [expr {$role eq "register" ? [string map {[ \\[ ] \\]} $name] : $name}]]
    dict set free [$inst getName] $inst
  }
}
close $change
set touched_file [open $build/3_place.nets]
set touched [dict create]
foreach name [split [string trim [read $touched_file]] \n] {
  dict set touched $name 1
}
close $touched_file
set fillers [take_fillers $block]
set held_logic {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_logic $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_logic $net
  }
}

global_route -start_incremental
set before [layout_snapshot $block]

# Loads far from their driver
# Where the change hangs loads on a signed-off net of the accumulate loop or the scan's coverage and
# rule stages far from that net's own loads, a buffer beside the driver takes the new loads, so
# that the signed-off path keeps its speed. These stages keep 50 ps for the change.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set loop_pins {}
foreach pattern {u_accum.write_value* u_accum.sat_event* u_scan.covered* u_scan.px_data*} {
  lappend loop_pins {*}[get_pins -of_objects [get_cells $pattern] -filter "name == D"]
}
set seen [dict create]
set far_loads 0
foreach path [find_timing_paths -path_delay max -to $loop_pins -group_path_count 100 -endpoint_path_count 10 \
  -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    if {[dict exists $seen [$net getName]] || [dict exists $free [[$driver getInst] getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [[$driver getInst] getLocation] x y
    set old_reach 0.0
    set new_loads {}
    set new_reach 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set reach [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
      if {[dict exists $free [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
        set new_reach [expr {max($new_reach, $reach)}]
      } else {
        set old_reach [expr {max($old_reach, $reach)}]
      }
    }
    if {![llength $new_loads] || $new_reach < 10.0 || $new_reach < 2 * $old_reach} {
      continue
    }
    incr far_loads
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_far_buffer_$far_loads]
    set far_net [odb::dbNet_create $block eco_far_net_$far_loads]
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set free [$buffer getName] $buffer
    puts [format "Far loads: %s drives %d loads of the change up to %.1f um away, its own within %.1f um" \
      [$net getName] [llength $new_loads] $new_reach $old_reach]
  }
}

repair_timing -setup -setup_margin $setup_margin

# The repair works from the worst endpoint and stops where it can't improve that one. The read
# data stage's worst paths are signed-off logic that the change loads and that this step holds,
# so the loop stages get a round of their own, with every other endpoint set aside.
set other_pins {}
foreach pin [all_registers -data_pins] {
  if {[lsearch -exact $loop_pins $pin] < 0} {
    lappend other_pins $pin
  }
}
set_false_path -to $other_pins
set_false_path -to [all_outputs]
repair_timing -setup -setup_margin $setup_margin
unset_path_exceptions -to $other_pins
unset_path_exceptions -to [all_outputs]

# Hold aims 6 ps past the clock, where the flow aims 15. The top's flat timing reads hold in a lane 4
# to 6 ps worse than the lane alone, and the repair pads the ends that meet the margin narrowly
# too. At 15 ps it spent 45 delay cells, most of them on the new shift links, and at 6 ps 13, and
# either left the lane's worst hold at 13.1 ps.
set eco_hold_margin 6
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach object $held_logic {
  $object setDoNotTouch 0
}

# Legal places for the repair's cells, the others held
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before inst [$inst getName]]} {
    dict set free [$inst getName] $inst
    incr repair_cells
  }
}
set resized 0
dict for {name inst} $free {
  if {[dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set_placement_padding -masters [get_lib_cells $hold_cells] -left 1 -right 1
set held [hold_placement $block $free]
detailed_placement
release_placement $held

# The legalizer can push even a locked cell aside to make room for a grown one. Such a cell counts
# as moved, and no filler goes back onto its sites.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $free $name] && [dict exists $before inst $name] &&
      [lrange [dict get $before inst $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    dict set free $name $inst
    incr moved
  }
}
set changed [changed_nets $block $before]
puts "Repair: $repair_cells cells added, $resized cells of the change resized, $moved signed-off cells moved,\
  [llength $changed] nets changed"

# Fill, and routes of the changed nets
restore_fillers $block $fillers $free $fill_cells
puts "Rerouted nets: [llength $changed], [destroy_wires $block $changed] of them had wires"
global_route -end_incremental -congestion_report_file $build/5_repair_congestion.rpt
check_placement -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/5_repair_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[file size $build/5_repair_drc.rpt] > 0} {
  error "the detailed route left violations, listed in $build/5_repair_drc.rpt"
}

write_db $build/5_repair.odb
write_def $build/5_repair.def
