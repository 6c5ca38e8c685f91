# Setup at SS by path class of a lane or top level (LEVEL) at one stage (BUILD_DIR, STAGE)
set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(BUILD_DIR)/$stage.odb
if {![file exists $database]} {
  puts "Path classes: no database $database"
  exit 1
}
read_db $database
source flow/common.tcl
if {$level eq "top"} {
  source flow/rbc_top/config.tcl
}

# Classes in order of precedence. Each endpoint goes to the first class that one rule matches with
# the endpoint's worst path: a rule is a start and an end pattern, regular expressions on full pin
# names, and an empty pattern takes any pin. A name without a hierarchy separator is a port.
set port {^[^/]+$}
set read_data {}
if {$level eq "lane"} {
  set memory {^u_bank[0-3]\.u_ram_[ab]\.u_macro}
  set classes [list \
    "accumulate loop" [list \
      {} {^u_accum\.(write_value|sat_event)\S*/D$}] \
    "read data" [list \
      "$memory/rdata_out" {}] \
    "scan sums" [list \
      {} {^u_scan\.(word_sum|word_overflow|g_prefix|prefix_overflow|row_base|row_overflow|covered)\S*/D$}] \
    "memory inputs" [list \
      {} "$memory/" \
      {} {^u_bank[0-3]\.u_ram_[ab]\.u_(read|write)_gate\.u_icg/ENA$}] \
    "port paths" [list \
      $port {} \
      {} $port] \
  ]
} else {
  set fifo_memory {^u_fifo\.u_ram_(low|high)\.u_macro}

  # Output buffer: revision H's eight register files where the block has them, else the two SRAMs.
  # Revision H's files also get a class of their own for the read data into the bitmap register.
  if {[[ord::get_db_block] findInst {u_out_asm.g_lane[0].g_file[0].u_file.u_macro}] ne "NULL"} {
    set output_file {^u_out_asm\.g_lane\[[0-3]\]\.g_file\[[01]\]\.u_file}
    set output_gates "$output_file\\.u_(read|write)_gate\\.u_icg/ENA\$"
    set output_memory "$output_file\\.u_macro/"
    set read_data [list "read data" [list {} {^u_out_read\.bm_data\S*/D$}]]
  } else {
    set output_gates {^u_out_asm\.u_ram[01]\.u_clock_gate\.u_icg/ENA$}
    set output_memory {^u_out_asm\.u_ram[01]\.u_macro/}
  }
  set classes [list \
    "FIFO count" [list \
      {} {^u_fifo\.(stored|fill)\S*/D$}] \
    "crossbar room check" [list \
      {^u_xbar\.} {^u_fifo\.(read_pointer|head_valid)\S*/D$} \
      {^u_xbar\.} "$fifo_memory/(ren_in|raddr_in)"] \
    "output reader gates" [list \
      {} {^u_out_read\.u_\w+_gate\.u_icg/ENA$} \
      {} $output_gates] \
    {*}$read_data \
    "lanes' pins" [list \
      {^u_lane[0-3]/} {} \
      {} {^u_lane[0-3]/}] \
    "port paths" [list \
      $port {} \
      {} $port] \
    "memory inputs" [list \
      {} "$fifo_memory/" \
      {} $output_memory \
      {} {^u_fifo\.u_ram_(low|high)\.u_(read|write)_gate\.u_icg/ENA$}] \
  ]
}
proc rule_text {from to} {
  return "from [expr {$from eq "" ? "any" : $from}] to [expr {$to eq "" ? "any" : $to}]"
}
foreach {class rules} $classes {
  foreach {from to} $rules {
    puts "Pattern $class: [rule_text $from $to]"
  }
}

# Clocks are ideal until the tree is built, that is while registers still hang on the clock port.
set clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_tree_built 0
  }
}

# Parasitics before the constraints, whose port budgets read the clock arrival
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built $clock_tree_built
set sdc [level_sdc rbc_$level func]
read_sdc $sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}
puts "Level $::env(BUILD_DIR), stage $stage, constraints $sdc, parasitics $parasitics, clocks $clocks"

# Worst path of every endpoint
set worst {}
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
    dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
  }
}

# Each endpoint into the first class that it matches. Every rule must match some endpoint, whatever
# the precedence, so that a renamed register can't empty a class unseen.
lappend classes other {{} {}}
proc matching_rules {from end} {
  set matches {}
  foreach {class rules} $::classes {
    foreach {start_pattern end_pattern} $rules {
      if {($start_pattern eq "" || [regexp -- $start_pattern $from]) &&
          ($end_pattern eq "" || [regexp -- $end_pattern $end])} {
        lappend matches $class "$class,$start_pattern,$end_pattern"
      }
    }
  }
  return $matches
}
set members {}
set rule_matches {}
dict for {end entry} $worst {
  set matches [matching_rules [lindex $entry 1] $end]
  foreach {class rule} $matches {
    dict incr rule_matches $rule
  }
  dict lappend members [lindex $matches 0] [list {*}$entry $end]
}

# A rule with both ends that no worst path takes still stands where a lesser path runs from its start
# to one of its endpoints. A few ps can hand such endpoints to another class (revision H's FIFO pop
# starts worst in the FIFO's own count), while a renamed pin leaves no path at all.
proc lesser_path {from to} {
  if {$from eq "" || $to eq ""} {
    return ""
  }
  foreach end [dict keys $::worst] {
    if {![regexp -- $to $end]} {
      continue
    }
    set name [regsub -all {[][*?\\]} $end {\\&}]
    set objects [expr {[string first / $end] < 0 ? [get_ports $name] : [get_pins $name]}]
    foreach path [find_timing_paths -path_delay max -corner SS -to $objects -group_path_count 1000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_full_name [get_property $path startpoint]]
      if {[regexp -- $from $start]} {
        return [format "%.1f ps from %s to %s" [get_property $path slack] $start $end]
      }
    }
  }
  return ""
}
set failures 0
set standing {}
foreach {class rules} $classes {
  foreach {from to} $rules {
    if {[dict exists $rule_matches "$class,$from,$to"]} {
      continue
    }
    set lesser [lesser_path $from $to]
    if {$lesser ne ""} {
      puts "Pattern $class: no worst path [rule_text $from $to], a lesser one of $lesser"
      dict set standing $class 1
    } else {
      puts "Pattern $class: no endpoint [rule_text $from $to]"
      incr failures
    }
  }
}

# One line a class
set failing_total 0
set endpoint_total 0
foreach {class rules} $classes {
  if {![dict exists $members $class] && [dict exists $standing $class]} {
    puts "Class $class: no endpoint whose worst path it takes"
    continue
  }
  if {![dict exists $members $class]} {
    puts "Class $class: no endpoint"
    if {$class ne "other"} {
      incr failures
    }
    continue
  }
  set ranked [lsort -real -index 0 [dict get $members $class]]
  lassign [lindex $ranked 0] slack from end
  set failing 0
  foreach entry $ranked {
    if {[lindex $entry 0] < 0} {
      incr failing
    }
  }
  incr failing_total $failing
  incr endpoint_total [llength $ranked]
  puts [format "Class %s: worst %.1f ps, %d failing of %d, from %s to %s" $class $slack $failing \
    [llength $ranked] $from $end]
}

# The register files' own read path, which starts at the read clock and ends in the bitmap register.
# Its endpoints are classed by the select registers, whose paths to them are longer.
if {[llength $read_data]} {
  set read_path [find_timing_paths -through [get_pins u_out_asm.g_lane*.g_file*.u_file.u_macro/rdata_out*] \
    -path_delay max -corner SS -group_path_count 1 -endpoint_path_count 1]
  if {[llength $read_path]} {
    puts [format "Read data: worst %.1f ps through the files' rdata_out, from %s to %s" \
      [get_property $read_path slack] [get_full_name [get_property $read_path startpoint]] \
      [get_full_name [get_property $read_path endpoint]]]
  } else {
    puts "Read data: no setup path through the files' rdata_out"
    incr failures
  }
}

# The classes together against the timer's own count, which takes every corner
set failing_anywhere {}
dict for {end entry} $worst {
  if {[lindex $entry 0] < 0} {
    dict set failing_anywhere $end 1
  }
}
foreach corner [lsearch -all -inline -not $corners SS] {
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0] {
    if {[get_property $path slack] < 0} {
      dict set failing_anywhere [get_full_name [get_property $path endpoint]] 1
    }
  }
}
set timer_failing [sta::endpoint_violation_count max]
puts [format "Total: %d endpoints, %d failing at SS, %d at any corner (%s), the timer counts %d" $endpoint_total \
  $failing_total [dict size $failing_anywhere] $corners $timer_failing]
puts "Endpoints without a setup path: [expr {[llength [sta::endpoints]] - $endpoint_total}] of [llength [sta::endpoints]]"

# SLVT cells by the class of the worst SS path through their outputs. A path is classed by its own
# start and end, which need not be those of its endpoint's worst path.
set logic_cells 0
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic_cells
  if {$vt eq "SL"} {
    lappend slvt_cells $inst
  }
}
set slvt_by_class {}
set kinds [dict create flops 0 buffers 0 inverters 0 other 0]
foreach inst $slvt_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^S?DF} {dict incr kinds flops}
    {^BUF} {dict incr kinds buffers}
    {^INV} {dict incr kinds inverters}
    default {dict incr kinds other}
  }
  set outputs [get_pins -quiet [regsub -all {[][*?\\]} $name {\\&}]/* -filter "direction == output"]
  if {![llength $outputs]} {
    puts "Path classes: no output pin found on SLVT cell $name ($master)"
    incr failures
    continue
  }
  set through [lindex [lsort -real -index 0 [lmap path [find_timing_paths -through $outputs -path_delay max \
    -corner SS -group_path_count 1 -endpoint_path_count 1] {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }]] 0]
  if {![llength $through]} {
    puts "No setup path at SS through SLVT cell $name ($master)"
    dict lappend slvt_by_class none [list {} $name]
    continue
  }
  lassign $through slack from end
  dict lappend slvt_by_class [lindex [matching_rules $from $end] 0] [list $slack $name]
}
foreach {class rules} $classes {
  if {![dict exists $slvt_by_class $class]} {
    puts "SLVT by class $class: 0 cells"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $slvt_by_class $class]]
  puts [format "SLVT by class %s: %d cells, worst path slack through them %.1f ps" $class [llength $ranked] \
    [lindex $ranked 0 0]]
}
puts "SLVT by class none: [expr {[dict exists $slvt_by_class none] ? [llength [dict get $slvt_by_class none]] : 0}]"
puts [format "SLVT total: %d cells of %d (%.1f%%)" [llength $slvt_cells] $logic_cells \
  [expr {$logic_cells ? 100.0 * [llength $slvt_cells] / $logic_cells : 0.0}]]
puts [format "SLVT kinds: %d flops (SDFH*), %d buffers (BUF*), %d other logic (%d of them inverters)" \
  [dict get $kinds flops] [dict get $kinds buffers] [expr {[dict get $kinds inverters] + [dict get $kinds other]}] \
  [dict get $kinds inverters]]

if {[dict size $failing_anywhere] != $timer_failing} {
  puts "Path classes: [dict size $failing_anywhere] endpoints fail setup at some corner, the timer counts $timer_failing"
  incr failures
}
if {$failures} {
  puts "Path classes: $failures failures"
  exit 1
}
