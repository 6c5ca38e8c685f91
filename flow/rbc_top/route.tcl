# rbc_top routing: global route, repair on its wires, detailed route and fill
read_db $::env(BUILD_DIR)/4_cts.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# Global route
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes
global_route -start_incremental
repair_setup -setup_margin $setup_margin
repair_hold
buffer_bare_inputs
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
# M1 carries no wires, only the cells' pins: an M1 stub across a pin breaks the deck's V0 width rule.
detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end]
if {[file size $build_dir/5_route_drc.rpt] > 0} {
  error "detailed routing left violations, listed in $build_dir/5_route_drc.rpt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
