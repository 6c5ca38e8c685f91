# Memory paths of a routed lane or top level (LEVEL, BUILD_DIR, STAGE) with the memories derated by the kit's
# own corner ratios (KIT_RATIOS) instead of the constraints' typical-view derate: setup at SS by path class,
# and hold at FF from and into the memories
set level $::env(LEVEL)
set database $::env(BUILD_DIR)/$::env(STAGE).odb
set spef $::env(BUILD_DIR)/$::env(STAGE).spef
foreach file [list $database $spef $::env(KIT_RATIOS)] {
  if {![file exists $file]} {
    puts "Memory derate: no $file"
    exit 1
  }
}
read_db $database
source flow/common.tcl
if {$level eq "top"} {
  source flow/rbc_top/config.tcl
}
source $::env(KIT_RATIOS)
set ::clock_tree_built 1
read_sdc [level_sdc rbc_$level func]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Memories: every block but the lanes
set memories {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "rbc_lane"} {
    lappend memories [$inst getName]
    dict set masters $master 1
  }
}
if {$memories eq ""} {
  puts "Memory derate: no memory in $database"
  exit 1
}
set memory_cells [get_cells $memories]
set memory_inputs {}
foreach pin [get_pins -of_objects $memory_cells -filter "direction == input"] {
  if {![string match *clk [get_full_name $pin]]} {
    lappend memory_inputs $pin
  }
}
puts "Level $::env(BUILD_DIR), stage $::env(STAGE), [llength $memories] memories ([join [dict keys $masters]])"

# Classes: a name, the startpoints (memories or any) and the endpoints (pins or all)
proc register_inputs {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
  }
  if {$pins eq ""} {
    puts "Memory derate: no register matches $patterns"
    exit 1
  }
  return $pins
}
set classes {}
if {$level eq "lane"} {
  lappend classes "accumulate loop" any [register_inputs {u_accum.write_value* u_accum.sat_event*}]
  lappend classes "scan sums" any [register_inputs {u_scan.word_sum* u_scan.word_overflow* u_scan.g_prefix*
    u_scan.prefix_overflow* u_scan.row_base* u_scan.row_overflow* u_scan.covered*}]
}
lappend classes "read data" memories all
lappend classes "memory inputs" any $memory_inputs

proc worst {kind corner start end} {
  set options [list -path_delay $kind -corner $corner -group_path_count 1]
  if {$start eq "memories"} {
    lappend options -from $::memory_cells
  }
  if {$end ne "all"} {
    lappend options -to $end
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc measure {} {
  set results {}
  foreach {class start end} $::classes {
    dict set results "Setup SS $class" [worst max SS $start $end]
  }
  dict set results "Hold FF from memories" [worst min FF memories all]
  dict set results "Hold FF into memories" [worst min FF any $::memory_inputs]
  return $results
}

# The constraints' derate first, then the kit's ratios with the constraints' 5% OCV on top. The memories'
# setup checks scale with their delays at SS. Their hold checks keep the typical view's values.
set constraint_results [measure]
set late [expr {$kit_late * 1.05}]
set early [expr {$kit_early * 0.95}]
foreach master [dict keys $masters] {
  set_timing_derate -late $late -cell_delay [get_lib_cells */$master]
  set_timing_derate -early $early -cell_delay [get_lib_cells */$master]
  set_timing_derate -late $late -cell_check [get_lib_cells */$master]
}
puts [format "Memory derate: late %.3f (kit SS/TT %.3f x 1.05), early %.3f (kit FF/TT %.3f x 0.95)" \
  $late $kit_late $early $kit_early]
set kit_results [measure]

set misses 0
dict for {check constraint} $constraint_results {
  set kit [dict get $kit_results $check]
  if {$constraint eq "" || $kit eq ""} {
    puts "Memory derate: no path for $check"
    exit 1
  }
  lassign $kit slack start end
  set verdict [expr {$slack < 0 ? "MISS" : "met"}]
  if {$slack < 0} {
    incr misses
  }
  puts [format "%-28s constraints %7.1f ps, kit ratios %7.1f ps %-4s %s -> %s" \
    $check [lindex $constraint 0] $slack $verdict $start $end]
}
puts "Memory derate misses: $misses"
