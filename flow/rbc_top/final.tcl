# rbc_top final: database, DEF and netlist as routed, or as the level's ECO left them (ROUTED names the
# stage), extraction, and timing of both modes at SS and FF
read_db $::env(BUILD_DIR)/$::env(ROUTED).odb
source flow/common.tcl
source flow/rbc_top/config.tcl

# The DEF comes ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extraction, read back for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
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
read_sdc [level_sdc rbc_top func]
set_propagated_clock [all_clocks]
report_mode func
report_lane_clocks
foreach corner $corners {
  report_clock_skew -corner $corner
}

# scan_en against its cycles, where the level sets them
report_scan_enable

# Bus port buffers: delay from the port to the lane pin and from the lane pin to the port
proc delay_between {from to corner} {
  set path [find_timing_paths -through $from -through $to -path_delay max -corner $corner]
  foreach point [get_property $path points] {
    set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
  }
  expr {$arrival([get_full_name $to]) - $arrival([get_full_name $from])}
}
foreach {port lane} {pt_in u_lane0 pt_out u_lane3} {
  foreach corner $corners {
    set delays {}
    foreach bus_port [get_ports $port*] {
      set lane_pin [get_pins $lane/[get_full_name $bus_port]]
      lappend delays [expr {$port eq "pt_in" ? [delay_between $bus_port $lane_pin $corner] : \
        [delay_between $lane_pin $bus_port $corner]}]
    }
    set delays [lsort -real $delays]
    puts [format "Bus buffers %s %s: %.1f to %.1f ps between port and lane pin" $port $corner \
      [lindex $delays 0] [lindex $delays end]]
  }
}

# Shift mode
set_mode shift
read_sdc [level_sdc rbc_top shift]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_mode shift
