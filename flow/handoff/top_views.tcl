# rbc_top abstract and timing view for chip integration, at the one corner that CORNERS names
set corner $::env(CORNERS)
read_db $::env(TOP_BUILD)/6_final.odb
source flow/common.tcl
source flow/rbc_top/config.tcl
read_spef -corner $corner $::env(SPEF)

# Functional constraints without the port drivers, whose delay the timing model would otherwise count
# into every arc
set source [open [level_sdc rbc_top func]]
set target [open $::env(VIEWS_SDC) w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} $line]} {
    puts $target $line
  }
}
close $source
close $target

# The SDC's output loads are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
report_clock_arrival clk
report_clock_arrival pclk
report_lane_clocks

set views $::env(OUTPUT_DIR)
write_timing_model -corner $corner -library_name rbc_top_$corner $views/rbc_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rbc_top.lef
}
