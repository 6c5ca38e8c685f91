# rbc_lane clock tree: the tree, port budgets from its arrival, setup and hold repair at SS and FF
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
read_sdc [level_sdc rbc_lane func]

# The flow times scan_en as a functional input, so that its buffer tree and the hold of the shift
# paths are repaired with the rest.
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Clock tree
# The macros' clock pins are sinks of the same tree as the registers, so their arrival matches the
# registers' and their 50 ps hold times need no extra buffers.
set tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
source flow/memory_clock.tcl
set memory_gates [detach_memory_clock_gates]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$tree_options
attach_memory_clock_gates $memory_gates clk

# Spare flops, where the level has them, are held from repair once the tree has reached them (DR22).
if {[info exists spare_group_cells]} {
  source flow/spares.tcl
  hold_spare_flops
}
detailed_placement

# Port budgets from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [level_sdc rbc_lane func]
free_scan_enable
set_propagated_clock [all_clocks]
report_clock_arrival clk
report_clock_skew -corner SS
report_clock_skew -corner FF

# Setup, then hold at both corners
# The delay cells are freed for hold alone. The bus registers in the west strip are clocked about
# 10 ps after the mean at FF, so each pt_in bit needs 25 to 40 ps there, and delay cells do that
# with about half as many cells as plain buffers.
repair_setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# The delay cells' pins lie at their edges, and two in a row break M1 spacing: a site apart they route.
set_placement_padding -masters [get_lib_cells $hold_cells] -left 1 -right 1
detailed_placement
check_placement -verbose

# Supplies of the new cells
set block [ord::get_db_block]
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Results
estimate_parasitics -placement
report_design_area
report_clock_arrival clk
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
  report_clock_skew -corner $corner
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
write_def $build/4_cts.def
