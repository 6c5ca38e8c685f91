# Synthesis of one level: gatesyn tools/synth.tcl TOP FILE_LIST, into SYNTH_DIR (default build/TOP)
lassign $argv top file_list
set out build/$top
if {[info exists ::env(SYNTH_DIR)]} {
  set out $::env(SYNTH_DIR)
}

set_thread_count $::env(THREADS)

# Libraries at the slow corner; the macros' views are in ns, so they come after the cells'
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Scan flops come in by swap after the floorplan, and clock gates only where the RTL places them.
# Cells that a level keeps for setup repair (REPAIR_ONLY_CELLS) stay out of synthesis.
set repair_only {}
if {[info exists ::env(REPAIR_ONLY_CELLS)]} {
  set repair_only $::env(REPAIR_ONLY_CELLS)
}
set_dont_use [concat $::env(DONT_USE) SDFH* ICG* $repair_only]

# Sources
set list_file [open $file_list]
set sources [split [string trim [read $list_file]]]
close $list_file
read_rtl -top $top {*}$sources

# Registers keep the RTL's names and polarity, so that the RTL checks of sign-off and the
# equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc constraints/$top.func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/synth/stages
report_results
report_estimate -path_count 4 > $out/synth/estimate.txt
report_cell_usage > $out/synth/cells.txt
write_netlist $out/1_synth.v
