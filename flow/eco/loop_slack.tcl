# Setup slack at SS of the lane's accumulate loop, of the scan's data, coverage and rule stages and
# of the row carry, in a placed or routed database (BUILD_DIR, STAGE) or a netlist with ideal clocks and
# wires (NETLIST)
set ::env(CORNERS) SS
if {[info exists ::env(NETLIST)]} {
  source flow/common.tcl
  read_verilog $::env(NETLIST)
  link_design rbc_lane
  read_sdc constraints/rbc_lane.func.sdc
} else {
  read_db $::env(BUILD_DIR)/$::env(STAGE).odb
  source flow/common.tcl
  set spef $::env(BUILD_DIR)/$::env(STAGE).spef
  if {[file exists $spef]} {
    read_spef -corner SS $spef
    read_sdc constraints/rbc_lane.func.sdc
    set_propagated_clock [all_clocks]
  } else {
    # Placed database: wires estimated from placement, clocks ideal ahead of the tree
    read_sdc constraints/rbc_lane.func.sdc
    estimate_parasitics -placement
  }
}

# Endpoints by register name
set groups {
  accumulate {u_accum.write_value* u_accum.sat_event*}
  data       {u_scan.word_sum* u_scan.word_overflow*}
  coverage   {u_scan.covered*}
  carry      {u_scan.row_base* u_scan.row_overflow* u_scan.prefix_overflow*}
  rule       {u_scan.px_data*}
}
foreach {label patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  if {![llength $pins]} {
    puts "Group $label: no endpoints"
    exit 1
  }
  set worst [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  dict set worst_slack $label [get_property $worst slack]
  puts [format "Group %s: %d endpoints, worst setup slack %.1f ps at %s" $label [llength $pins] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max -to $pins -fields {fanout} -digits 1
}

# The stages that keep 50 ps for the overflow change
foreach label {accumulate coverage rule} {
  set slack [dict get $worst_slack $label]
  puts [format "Kept %s: %.1f ps, %s" $label $slack [expr {$slack >= 50.0 ? "at least 50 ps" : "under 50 ps"}]]
}
