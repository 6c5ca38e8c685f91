# Revision G final database from the spliced DEF: database, DEF, netlist and parasitics
set build $::env(BUILD_DIR)
source flow/common.tcl
read_def $::env(SPLICED_DEF)

# The router's own check of the whole routed design, which revision F's final database passes clean
drt::check_drc -output_file $build/6_final_drc.rpt
if {[file size $build/6_final_drc.rpt] > 0} {
  error "the spliced routing has violations, listed in $build/6_final_drc.rpt"
}

write_db $build/6_final.odb
write_def $build/6_final.def
if {$::env(LEVEL) eq "lane"} {
  write_verilog -remove_cells {FILLER*} $build/6_final.v
} else {
  write_verilog $build/6_final.v
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
