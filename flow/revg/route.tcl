# Revision G: routing of the changed nets alone, on M2 to M4 with pin access from M1, in a scratch design
# where all other wiring is special and so stays as it is
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal M2-M4
global_route -verbose
# A new branch reaches an old pin of its net beside the held wiring at that pin, which the router reports
# as a short between the two. The splice step drops those and fails on any other violation.
detailed_route -output_drc $::env(ROUTED_DRC) -bottom_routing_layer M2 -top_routing_layer M4
write_def $::env(ROUTED_DEF)
