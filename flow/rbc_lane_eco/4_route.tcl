# rbc_lane ECO: detailed route of the nets that the change touched
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl

# The router keeps the sound wires of the signed-off lane and lays those that the change removed.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[file size $build/4_route_drc.rpt] > 0} {
  error "the detailed route left violations, listed in $build/4_route_drc.rpt"
}

# Database and DEF first: extraction drops the router's patches.
write_db $build/4_route.odb
write_def $build/4_route.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/4_route.spef
