# Revision G: routing of the changed nets alone, on M2 to M4 with pin access from M1, in a scratch design
# where all other wiring is special and so stays as it is
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# The lanes' pins at the top lie on M5 and up, and the global router refuses a pin above its top layer.
# It takes the level's own signal layers, with no room on M5 and up.
set top_layer $::env(SIGNAL_TOP_LAYER)
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M5-$top_layer 1.0
global_route -verbose
# The violations found here are only kept: the final database is checked whole
detailed_route -output_drc $::env(ROUTED_DRC) -bottom_routing_layer M2 -top_routing_layer M4
write_def $::env(ROUTED_DEF)
