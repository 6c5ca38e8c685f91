# rbc_lane placement: global placement, scan stitch, repair and legal placement
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
read_sdc [level_sdc rbc_lane func]

# The flow times scan_en as a functional input, so that its buffer tree is built and repaired.
free_scan_enable
set_routing_layers -signal $signal_layers -clock $signal_layers

# Global placement, then the scan chains by the flops' places. Where a level names them, the cells that
# take the words of all four banks are first held at the read pins' midpoint.
source flow/rbc_lane/read_midpoint.tcl
global_placement -timing_driven -density $place_density
source flow/memory_clock.tcl
place_memory_clock_gates $memory_gate_cell $macro_halo

# Spare groups, where the level has them (plan, Revision F): placed before the stitch, so that their
# flops join their domain's chains
if {[info exists spare_group_cells]} {
  source flow/spares.tcl
  insert_spare_groups $build/spares.csv
}
source flow/scan_stitch.tcl
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  error "the constraints leave paths or ports untimed"
}

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair on the legal placement
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Supplies of the new buffers
set block [ord::get_db_block]
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Results
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Threshold mix, taps aside
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Threshold mix: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

write_db $build/3_place.odb
write_def $build/3_place.def
