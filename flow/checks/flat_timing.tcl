# Flat timing of the top with its four lanes, in one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures {}

# What a report prints, as a string
proc output_of {command} {
  with_output_to_variable text $command
  return $text
}

# Cells and macros at this corner. No LEF is read: the design is linked for timing alone.
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Both levels' netlists, the lanes kept as hierarchical instances for their parasitics
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rbc_top

# Cells that no Liberty file defines become empty boxes, which would hide their paths.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  dict lappend instances [get_property $cell ref_name] [get_full_name $cell]
}
dict for {master names} $instances {
  if {[get_lib_cells -quiet */$master] eq "" && $master ne "rbc_lane" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend boxes "[llength $names] of $master such as [lindex $names 0]"
  }
}
if {[llength $boxes]} {
  lappend failures "instances without a timing model: [join $boxes {, }]"
}

# Parasitics, the lane's once for each instance
proc read_parasitics {lanes} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

# Constraints. The SDC's port budgets follow the built clock tree of a routed layout, so the
# parasitics come first; the SDC's loads then need them read once more.
read_parasitics $lanes
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics $lanes

# The lanes' bank macros have a typical view only. The lane's own constraints give them twice the
# derate, and the top's do not name them, so we add it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every driver with a load must have parasitics. Tie cells are constant and need none.
set unannotated {}
foreach line [split [output_of {report_parasitic_annotation -report_unannotated}] \n] {
  set name [lindex $line 0]
  if {$line eq "" || [string match "Found*" $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  } elseif {[regexp {^TIE} [get_property [get_property $pin instance] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
}

# Constraints that leave paths untimed. With the port budgets on a clock pin, an input that the design
# leaves unread counts as an unconstrained endpoint; it has no path, so we pass it over.
if {![check_setup -verbose -no_clock -loops]} {
  lappend failures "the constraints leave clock pins unclocked or a loop uncut"
}
set untimed {}
set unread 0
set listing [output_of {check_setup -verbose -unconstrained_endpoints}]
set listed [regexp -all -line {^\s+\S+$} $listing]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $listing -> count] && $count != $listed} {
  lappend failures "$count unconstrained endpoints reported, $listed of them read"
}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    incr unread
    continue
  }
  lappend untimed $name
}
if {[llength $untimed]} {
  lappend failures "[llength $untimed] endpoints are unconstrained, such as [lindex $untimed 0]"
}

# Worst slack of the paths through a set of lane pins: {setup hold}
proc worst_through {pins} {
  set worst {}
  foreach delay {max min} {
    set text [output_of [list report_checks -through $pins -path_delay $delay -group_path_count 1 -format end \
      -digits 1]]
    set slacks [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text]
    if {$slacks eq ""} {
      lappend worst none
    } else {
      lappend worst [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
    }
  }
  return $worst
}

# Paths across the lane boundary
set crossings {}
lappend crossings "pt_in to u_lane0" [get_pins u_lane0/pt_in*]
foreach from [lrange $lanes 0 end-1] to [lrange $lanes 1 end] {
  lappend crossings "$from to $to pt" [get_pins $to/pt_in*]
}
lappend crossings "u_lane3 to pt_out" [get_pins u_lane3/pt_out*]
foreach lane $lanes {
  lappend crossings "$lane ev_ in" [get_pins "$lane/ev_valid $lane/ev_data*"]
  lappend crossings "$lane ev_credit out" [get_pins $lane/ev_credit]
  lappend crossings "$lane px_ out" [get_pins "$lane/px_valid $lane/px_data*"]
  lappend crossings "$lane swap, rule, rst_n in" [get_pins "$lane/swap $lane/rule* $lane/rst_n"]
  lappend crossings "$lane swap_ready, sat_event out" [get_pins "$lane/swap_ready $lane/sat_event"]
}

# Results
set report [open $report_file w]
set setup [lindex [output_of {report_worst_slack -max -digits 1}] end]
set hold [lindex [output_of {report_worst_slack -min -digits 1}] end]
set tns [lindex [output_of {report_tns -max -digits 1}] end]
puts $report "Flat $mode $corner: setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps; $unread unread inputs untimed"
foreach {value kind} [list $setup setup $hold hold] {
  if {![string is double -strict $value]} {
    lappend failures "no $kind slack was found"
  } elseif {$value < 0} {
    lappend failures "$kind slack $value ps"
  }
}
foreach {name pins} $crossings {
  lassign [worst_through $pins] worst_setup worst_hold
  puts $report [format "  %-34s setup %8s ps, hold %8s ps" $name $worst_setup $worst_hold]
  if {"none" in [list $worst_setup $worst_hold]} {
    lappend failures "no timed path through $name"
  }
}
foreach failure $failures {
  puts $report "FAIL flat $mode $corner: $failure"
}
puts $report "Flat $mode $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach delay {max min} {
  puts $report [output_of [list report_checks -path_delay $delay -group_path_count 5 -format end -digits 1]]
}
close $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1
exit [expr {[llength $failures] ? 1 : 0}]
