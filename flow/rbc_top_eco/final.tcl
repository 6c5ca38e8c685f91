# rbc_top ECO final: database, DEF and netlist, extraction, and timing of both modes at SS and FF
read_db build/rbc_top_eco/5_eco.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
set eco_dir build/rbc_top_eco

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# Extraction, read back for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}

proc report_mode {mode} {
  global corners
  puts "Timing of mode $mode"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Functional mode as sign-off reads it, with scan_en held at 0
set ::clock_tree_built 1
read_sdc constraints/rbc_top.func.sdc
set_propagated_clock [all_clocks]
report_mode func
report_lane_clocks
foreach corner $corners {
  report_clock_skew -corner $corner
}
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Final: $cells cells without fill and taps"

# Shift mode
set_mode shift
read_sdc constraints/rbc_top.shift.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_mode shift
