# Timing of one level of a hand-off set in one mode at one corner, from the set's own files
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(SET_DIR)/$level

# Kit cells and memories, and in the top the set's lane
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]
if {$level eq "rbc_top"} {
  read_lef $::env(SET_DIR)/rbc_lane/rbc_lane.lef
  lappend libs $::env(SET_DIR)/rbc_lane/rbc_lane_$corner.lib
}
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}

# Netlist, parasitics and constraints of the set. The SDC's loads are timed only once the parasitics
# are read again.
read_verilog $views/$level.v
link_design $level
read_spef $views/$level\_$corner.spef
read_sdc $views/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $views/$level\_$corner.spef

# Checks as the sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Worst slack over all checks, in ps. openroad's with_output_to_variable misses this report's text, so
# the timer's own redirect is used.
set result [open $::env(RESULT) w]
foreach {kind delay} {setup max hold min} {
  sta::redirect_string_begin
  report_worst_slack -$delay -digits 3
  set text [sta::redirect_string_end]
  puts $result "$level $mode $corner $kind [lindex $text end]"
}
close $result
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
