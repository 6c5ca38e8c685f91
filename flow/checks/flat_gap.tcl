# Setup paths of the flat design or the lane alone, split into clock, data and check, at one corner
set level $::env(LEVEL)
set corner $::env(CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc output_of {command} {
  with_output_to_variable text $command
  return $text
}

# Cells, macros and netlists
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rbc_top
} else {
  link_design rbc_lane
}

# Parasitics before and after the constraints, as in the flat timing check: the port budgets
# follow the clock tree, and the loads that the SDC sets need the parasitics again.
proc read_parasitics {level lanes} {
  if {$level eq "flat"} {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  } else {
    read_spef $::env(LANE_SPEF)
  }
}
read_parasitics $level $lanes
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $level $lanes

# The top's constraints leave out the lane's bank macros, which the lane's own give twice the derate.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# One setup path of report_checks as {start end slack launch data capture crpr uncertainty check}.
# The data part runs from the launch clock pin, or from the port after its external delay.
proc parts_of {block} {
  regexp {^(\S+)} $block -> start
  regexp {Endpoint: (\S+)} $block -> end
  set edges [regexp -all -inline {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock \S+ \((?:rise|fall) edge\)} $block]
  set latencies [regexp -all -inline {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $block]
  if {[llength $edges] != 4 || [llength $latencies] != 4} {
    error "cannot split the path from $start to $end"
  }
  lassign [lmap {match value} $edges {set value}] launch_edge capture_edge
  lassign [lmap {match value} $latencies {set value}] launch capture
  set external 0.0
  regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+\S\s+input external delay} $block -> external
  set crpr 0.0
  regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $block -> crpr
  set uncertainty 0.0
  regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $block -> uncertainty
  if {![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time} $block -> check]} {
    regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+output external delay} $block -> check
  }
  regexp {(-?\d+\.\d+)\s+data arrival time} $block -> arrival
  regexp {(-?\d+\.\d+)\s+slack} $block -> slack
  set data [expr {$arrival - $launch_edge - $launch - $external}]
  list $start $end $slack $launch [format %.2f $data] $capture $crpr $uncertainty $check
}

proc setup_paths {args} {
  set text [output_of [list report_checks -path_delay max -digits 2 {*}$args]]
  set blocks [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end]
  lmap block $blocks {parts_of $block}
}

# Paths. The flat level takes the worst endpoints of the core clock; the lane alone, and the flat level
# on other parasitics, take the start and end pairs of a list, one pair a line.
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
  set pairs [open $::env(PAIRS)]
  foreach line [split [read -nonewline $pairs] \n] {
    lassign [split $line \t] start end
    set from [get_cells -quiet $start]
    if {$from eq ""} {
      set from [get_ports -quiet $start]
    }
    set to [get_cells -quiet $end]
    if {$to eq ""} {
      set to [get_ports -quiet $end]
    }
    if {$from eq "" || $to eq ""} {
      error "$start or $end is not in the $level design"
    }
    set paths [setup_paths -from $from -to $to]
    if {[llength $paths] != 1} {
      error "no single setup path from $start to $end"
    }
    lappend found [lindex $paths 0]
  }
  close $pairs
} else {
  set found [setup_paths -path_group clk -group_path_count $::env(COUNT) -endpoint_path_count 1]
}

# Results, one path a line
set worst [lindex [output_of {report_worst_slack -max -digits 2}] end]
set report [open $::env(REPORT) w]
puts $report "# $level $corner, worst setup slack $worst ps, lane parasitics $::env(LANE_SPEF)"
puts $report [join {start end slack launch data capture crpr uncertainty check} \t]
foreach path $found {
  puts $report [join $path \t]
}
close $report
