# rbc_lane routing: global route, repair on its wires, detailed route, antenna check and fill
set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [level_sdc rbc_lane func]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Each macro's 64 read-data pins sit in its lowest 9.2 um, and their loads lie east of bank 3, so
# bank 2's 128 read wires all turned east on M6 over set B's lowest rows, where the bus takes every
# third track. The router left a few pins there walled in until M6 over those rows was thinned
# for the global route, which then spreads the wires up over the macro or down through the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set region [list [expr {double([$box xMin]) / $dbu}] $bottom [expr {double([$box xMax]) / $dbu}] \
      [expr {$bottom + $read_pin_span}]]
    set_global_routing_region_adjustment $region -layer M6 -adjustment $read_pin_adjustment
  }
}
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes
global_route -start_incremental
repair_setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_placement_padding -masters [get_lib_cells $hold_cells] -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check has nothing to judge here.
puts "Antenna check: [check_antennas] nets over the rules; ASAP7's technology LEF has no antenna rules"

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[file size $build/5_route_drc.rpt] > 0} {
  error "the detailed route left violations, listed in $build/5_route_drc.rpt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_route.odb
write_def $build/5_route.def
