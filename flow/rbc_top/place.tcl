# rbc_top placement
read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement. The strip is sparse, so a higher density keeps each unit close to its macros
# and lane pins instead of spreading it over the whole strip.
global_placement -timing_driven -routability_driven -density 0.55
source flow/memory_clock.tcl
place_memory_clock_gates $memory_gate_cell $memory_halo

# Spare groups, where the level has them (plan, Revision F): placed before the stitch, so that their
# flops join their domain's chains
if {[info exists spare_group_cells]} {
  source flow/spares.tcl
  insert_spare_groups $build_dir/spares.csv
}

# Scan chains by location
# The lane chains 0 to 15 pass through the netlist already. The top's clk flops split at their median x
# into chains 16 and 17, and its pclk flops form chain 18. Each chain runs north through the west half of
# its flops and back south through the east half, in bands of five rows, so that both of its ends lie
# near the south edge. SDFH has only QN, so a chain of odd length ends in an inverter and scan_out
# carries scan_in unchanged.
set block [ord::get_db_block]
set band [expr {5 * 0.27 * [$block getDbUnitsPerMicron]}]

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc by_x {flops} {
  lmap entry [lsort -integer -index 0 [lmap flop $flops { list [center_x $flop] $flop }]] { lindex $entry 1 }
}

proc serpentine {flops direction} {
  global band
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -[center_x $flop] : [center_x $flop]}] $flop]
  }
  set keyed [lsort -integer -index 0 {*}[expr {$direction eq "south" ? "-decreasing" : ""}] \
    [lsort -integer -index 1 $keyed]]
  lmap entry $keyed { lindex $entry 2 }
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[clock_port $inst] eq "apb_pclk"} {
      lappend apb_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
}
set core_flops [by_x $core_flops]
set core_half [expr {[llength $core_flops] / 2}]
set chains [dict create \
  16 [lrange $core_flops 0 [expr {$core_half - 1}]] \
  17 [lrange $core_flops $core_half end] \
  18 [by_x $apb_flops]]

dict for {chain flops} $chains {
  set half [expr {[llength $flops] / 2}]
  set order [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] north] [serpentine [lrange $flops $half end] south]]

  set shift_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $shift_net
    set output [$flop findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $shift_net
    }
  }

  # The RTL ties the scan output low; the tie cell goes once the chain drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set drivers [$tie_net getITerms]
    if {[llength [$tie_net getBTerms]] == 0 && [llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set last [lindex $order end]
  set end_master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end_cell [odb::dbInst_create $block [[ord::get_db] findMaster $end_master] "scan_chain${chain}_end"]
  $end_cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $end_cell setPlacementStatus PLACED
  [$end_cell findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  [$end_cell findITerm Y] connect $out_net
  $port connect $out_net
  puts "Scan chain $chain: [llength $order] flops on [clock_port $last], [[lindex $order 0] getName] to [$last getName]"
}
global_connect
# The resets have no input delay, only their bound, so inputs without a delay are left to sign-off's check.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops]} {
  error "the constraints leave paths or ports untimed"
}

# Bus port buffers in the columns of the west and east margins, each level with its lane pin. They and
# their nets are kept from repair, which would otherwise drag them into the strip. The lane's budgets
# leave the top 20 ps on each side, and an LVT BUFx3 is the fastest buffer that fits two to a row
# (about 25 ps at SS, where an RVT BUFx4 takes 45).
set bus_buffer BUFx3_ASAP7_75t_L
foreach {port lane_index side} {pt_in 0 west pt_out end east} {
  set lane [lindex [instances_of rbc_lane] $lane_index]
  set rows [lmap row [$block getRows] { if {[string match bus_${side}_* [$row getName]]} { set row } else continue }]
  set column_x [ord::dbu_to_microns [[[lindex $rows 0] getBBox] xMin]]
  set column_end [ord::dbu_to_microns [[[lindex $rows 0] getBBox] xMax]]
  set buffer_x [expr {($column_x + $column_end) / 2}]
  foreach bus_port [get_ports $port*] {
    set name [get_full_name $bus_port]
    set pin_box [[$lane findITerm $name] getBBox]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set port_net [get_nets -of_objects $bus_port]
    set buffer [insert_buffer -buffer_cell $bus_buffer -net $port_net -location [list $buffer_x $y] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [get_full_name $buffer]]]]
  }
}

# Other port buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Repair
pad_cells
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# Supplies of the repair cells
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Results
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Placed: [llength [[ord::get_db_block] getInsts]] instances"

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
