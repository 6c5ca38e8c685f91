# rbc_lane ECO final database, DEF, netlist and parasitics
set build $::env(BUILD_DIR)
read_db $build/5_repair.odb
source flow/common.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
