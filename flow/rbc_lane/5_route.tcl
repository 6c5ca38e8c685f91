# rbc_lane routing: global route, repair on its wires, detailed route, antenna check and fill
set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [level_sdc rbc_lane func]
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, with M6 thinned over the macros' read pins (flow/rbc_lane/read_pin_adjustment.tcl)
source flow/rbc_lane/read_pin_adjustment.tcl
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
