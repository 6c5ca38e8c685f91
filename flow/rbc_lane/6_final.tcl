# rbc_lane final database, DEF, netlist and parasitics
set build $::env(BUILD_DIR)
read_db $build/5_route.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl

# Database and DEF first: extraction drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v

# Parasitics. The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
