# rbc_lane abstract and timing view for the top, from the final layout at the one corner that CORNERS names
set build $::env(BUILD_DIR)
set corner $::env(CORNERS)
read_db $build/6_final.odb
source flow/common.tcl
read_spef -corner $corner $build/6_final.spef

# The views come from the functional constraints without the port drivers, whose delay the
# timing model would otherwise count into every arc.
set views $build/views
file mkdir $views
set source [open [level_sdc rbc_lane func]]
set target [open $views/rbc_lane.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/rbc_lane.views.sdc
set_propagated_clock [all_clocks]
report_clock_arrival clk

write_timing_model -corner $corner -library_name rbc_lane_$corner $views/rbc_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rbc_lane.lef
}
