# rbc_lane timing of the stage that STAGE names, in the mode that MODE names, at both corners
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
source flow/common.tcl

# Parasitics before the constraints, whose port budgets read the clock arrival: the final SPEF
# for each corner, the routed wires, or estimates on the placement
if {[file exists $build/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
} elseif {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/${stage}_$mode.spef
  foreach corner $corners {
    read_spef -corner $corner $build/${stage}_$mode.spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [level_sdc rbc_lane $mode]
set_propagated_clock [all_clocks]

# Clock
report_clock_arrival clk
foreach corner $corners {
  report_clock_skew -corner $corner
}

# Slack and limits
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# scan_en against its cycles, where the level sets them
if {$mode eq "func" && [info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
  report_scan_enable
}
