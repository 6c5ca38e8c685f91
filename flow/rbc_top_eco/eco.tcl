# rbc_top ECO: the signed-off top on the ECO lane's views, repaired where timing needs it, touched nets routed again
read_db build/rbc_top/6_final.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
set eco_dir build/rbc_top_eco
set block [ord::get_db_block]

# Repair starts only where an endpoint misses these margins, and aims at them. They cover the few
# picoseconds by which flat timing and sign-off's own extraction have read the top worse than this
# session, and no more, so that a top the new views leave in reach keeps its cells.
set eco_setup_margin 10
set eco_hold_margin 5

# Lane abstract
# The placed top already holds a master named rbc_lane, so the ECO lane's abstract comes in as a
# library of its own and the four lanes swap over to it. A pin whose shapes changed has its net
# routed again.
file mkdir $eco_dir
file copy -force $lane_views/rbc_lane.lef $eco_dir/rbc_lane_eco.lef
read_lef -library $eco_dir/rbc_lane_eco.lef
set lane_master [[[ord::get_db] findLib rbc_lane_eco] findMaster rbc_lane]

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

set lanes [instances_of rbc_lane]
set frozen_master [[lindex $lanes 0] getMaster]
if {[$lane_master getWidth] != [$frozen_master getWidth] || [$lane_master getHeight] != [$frozen_master getHeight]} {
  error "the ECO lane's abstract is [ord::dbu_to_microns [$lane_master getWidth]] x\
    [ord::dbu_to_microns [$lane_master getHeight]] um, not the placed lane's outline"
}
set moved_pins {}
foreach mterm [$frozen_master getMTerms] {
  set new_mterm [$lane_master findMTerm [$mterm getName]]
  if {$new_mterm eq "NULL"} {
    error "the ECO lane's abstract has no pin [$mterm getName]"
  }
  if {[pin_shapes $mterm] ne [pin_shapes $new_mterm]} {
    lappend moved_pins [$mterm getName]
  }
}
if {[llength [$lane_master getMTerms]] != [llength [$frozen_master getMTerms]]} {
  error "the ECO lane's abstract has [llength [$lane_master getMTerms]] pins, the placed lane\
    [llength [$frozen_master getMTerms]]"
}
foreach lane $lanes {
  if {![$lane swapMaster $lane_master]} {
    error "[$lane getName] did not take the ECO lane's abstract"
  }
}
puts "Lane abstract: [llength $moved_pins] of [llength [$lane_master getMTerms]] pins changed shape"

# Timing on the frozen top's extracted wires
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics build/rbc_top/6_final.spef

proc worst_slacks {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  list [lindex $setup end] [lindex $hold end]
}

proc report_eco_timing {when mode} {
  global corners
  lassign [worst_slacks] setup hold
  puts "ECO timing $when, mode $mode: setup $setup ps, hold $hold ps"
  report_tns -max -digits 1
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  }
}

report_eco_timing before func
report_lane_clocks

# Cells with master, place and orientation, and nets with their pins
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  list $cells $nets
}

# Repair rounds
# A round repairs on the last extraction, legalizes the new and resized cells while the start's cells
# are held, routes the nets it touched again and extracts them. Fill gives way for the whole repair.
proc misses {} {
  global eco_setup_margin eco_hold_margin
  lassign [worst_slacks] setup hold
  expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin}
}

set rounds 0
set touched {}
proc repair_round {} {
  global block eco_dir eco_setup_margin eco_hold_margin hold_cells signal_layers moved_pins lanes rounds \
    start_cells start_status touched
  if {[incr rounds] == 1} {
    remove_fillers
    lassign [snapshot] start_cells
    set start_status {}
    foreach inst [$block getInsts] {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
  }
  lassign [snapshot] round_cells round_nets
  set round_touched {}
  if {$rounds == 1} {
    foreach lane $lanes {
      foreach pin $moved_pins {
        set net [[$lane findITerm $pin] getNet]
        if {$net ne "NULL"} {
          dict set round_touched [$net getName] 1
        }
      }
    }
  }
  global_route -start_incremental

  lassign [worst_slacks] setup hold
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {$hold < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
  }

  dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED" && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  check_placement -verbose

  # Nets whose pins, cells or places changed lose their wires and are routed again.
  lassign [snapshot] end_cells end_nets
  dict for {name pins} $end_nets {
    if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins} {
      dict set round_touched $name 1
    }
  }
  dict for {name state} $end_cells {
    if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $round_touched] {
    dict set touched $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $eco_dir/5_eco_congestion.rpt

  detailed_route -output_drc $eco_dir/5_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]
  if {[file size $eco_dir/5_eco_drc.rpt] > 0} {
    error "detailed routing left violations, listed in $eco_dir/5_eco_drc.rpt"
  }
  puts "ECO round $rounds: [dict size $round_touched] nets routed again"

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_dir/5_eco.spef
  read_parasitics $eco_dir/5_eco.spef
}

# A lane pin that moved needs its wire again, whatever the slack.
set max_rounds 3
while {($rounds == 0 && [llength $moved_pins]) || ([misses] && $rounds < $max_rounds)} {
  repair_round
  report_eco_timing "after round $rounds" func
}

# Shift mode: hold of the chains through the lanes. Hold repair in the functional mode, with scan_en
# free, covers most of them; this repairs what the shift constraints alone add. The session stays in
# this mode, as in the top's clock tree stage.
set_mode shift
read_sdc constraints/rbc_top.shift.sdc
set_propagated_clock [all_clocks]
read_parasitics [expr {$rounds ? "$eco_dir/5_eco.spef" : "build/rbc_top/6_final.spef"}]
report_eco_timing before shift
if {[misses]} {
  repair_round
  report_eco_timing "after round $rounds" shift
}

# Fill, supplies and the count against the start
if {$rounds} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  lassign [snapshot] end_cells
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $end_cells {
    if {[regexp {^(FILLER|TAPCELL)} [lindex $state 0]]} {
      continue
    } elseif {![dict exists $start_cells $name]} {
      incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
      incr resized
    }
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [lrange $state 1 2]} {
      incr moved
      puts "ECO moved: $name [lindex $state 0] from [lrange [dict get $start_cells $name] 1 2] to [lrange $state 1 2]"
    }
  }
  set removed [llength [lmap name [dict keys $start_cells] { if {[dict exists $end_cells $name]} continue; set name }]]
  puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed in $rounds rounds;\
    [dict size $touched] nets routed again"
} else {
  puts "ECO cells: none changed, every endpoint meets its margin on the ECO lane's views"
}

write_db $eco_dir/5_eco.odb
write_def $eco_dir/5_eco.def
