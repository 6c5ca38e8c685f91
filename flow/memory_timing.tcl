# Memory timing of a lane or top level (LEVEL), placed or routed (BUILD_DIR, STAGE): setup at SS of
# the accumulate loop, the read data, the memory enables, all memory inputs, the memory clock
# gates' enables and the FIFO's pop, hold at FF into the memories, and the clock arrival at
# each memory clock pin against the registers around it
set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/common.tcl
source flow/memory_clock.tcl
set spef $::env(BUILD_DIR)/$::env(STAGE).spef
if {$level eq "top"} {
  source flow/rbc_top/config.tcl
}
set ::clock_tree_built 1
read_sdc [level_sdc rbc_$level func]
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "Parasitics: extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst_path {kind corner args} {
  lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args] 0
}

proc show {label path} {
  if {$path eq ""} {
    puts [format "%-44s no path" $label]
    exit 1
  }
  puts [format "%-44s %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Memories and their gates
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rbc_lane"} {
    lappend memories [$inst getName]
  }
}
set gates {}
foreach entry [memory_clock_gates] {
  lassign $entry gate pin
  dict lappend gates [[$pin getInst] getName] [$gate getName]
}
puts "Memories: [llength $memories], memory clock gates: [llength [memory_clock_gates]]"

# Setup at SS
if {$level eq "lane"} {
  set loop_pins {}
  foreach cell [get_cells -quiet {u_accum.write_value* u_accum.sat_event*}] {
    lappend loop_pins [get_pins -of_objects $cell -filter "name == D"]
  }
  show "Setup SS accumulate loop" [worst_path max SS -to $loop_pins]
}
show "Setup SS read data" [worst_path max SS -from [get_cells $memories]]
foreach memory $memories {
  set enables {}
  foreach name {ren_in wen_in ce_in we_in} {
    lappend enables {*}[get_pins -quiet $memory/$name]
  }
  show "Setup SS enables $memory" [worst_path max SS -to $enables]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] {
    if {![string match *clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  show "Setup SS inputs $memory" [worst_path max SS -to $inputs]
  if {[dict exists $gates $memory]} {
    foreach gate [dict get $gates $memory] {
      show "Setup SS gate enable $gate" [worst_path max SS -to [get_pins $gate/ENA]]
    }
  }
}
if {$level eq "top"} {
  set fifo_reads {}
  foreach memory [lsearch -all -inline -glob $memories u_fifo.*] {
    lappend fifo_reads [get_pins -of_objects [get_cells $memory] -filter "name == ren_in"]
  }
  show "Setup SS FIFO pop to read enables" [worst_path max SS -to $fifo_reads]
}

# Every clock gate: its clock pin against the registers' mean arrival at SS, the setup slack of its enable
# and the hold delay cells in its enable's fan-in
set times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(ICG|fake|rbc_lane)} [get_property [$pin instance] ref_name]]} {
    lappend times [rise_arrival $pin SS clk]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "Register mean arrival SS: %.1f ps over %d registers" $register_mean [llength $times]]
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  if {[catch {rise_arrival [get_pins $name/CLK] SS clk}]} {
    puts "Clock gate $name: not on clk's tree"
    continue
  }
  set path [worst_path max SS -to [get_pins $name/ENA]]
  set delay_cells [lsearch -all -inline -glob [lmap fanin [get_fanin -to [get_pins $name/ENA] -only_cells] \
    { get_property $fanin ref_name }] HB*]
  if {$path eq ""} {
    puts "Clock gate $name: no path to its enable"
    exit 1
  }
  puts [format "Clock gate %-52s clock %+6.1f ps from the mean, enable setup %6.1f ps, %d hold delay cells" \
    $name [expr {[rise_arrival [get_pins $name/CLK] SS clk] - $register_mean}] [get_property $path slack] \
    [llength $delay_cells]]
}

# Hold at FF into each memory
foreach memory $memories {
  set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
  show "Hold FF inputs $memory" [worst_path min FF -to $inputs]
}

# Clock arrival at each memory clock pin and at the registers that feed or take its pins
foreach corner $corners {
  foreach memory $memories {
    set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $memory] -filter "direction == output"]
    set registers {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
      if {![regexp {^(ICG|fake|rbc_lane)} [get_property $cell ref_name]]} {
        foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
          lappend registers $pin
        }
      }
    }
    set times [lmap pin $registers { rise_arrival $pin $corner clk }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin [get_pins -of_objects [get_cells $memory] -filter "name =~ *clk"] {
      set at [rise_arrival $pin $corner clk]
      puts [format "Clock arrival %s %-36s %6.1f ps, registers around it %6.1f ps (%d, %.1f to %.1f), %+6.1f ps" \
        $corner [get_full_name $pin] $at $mean [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {$at - $mean}]]
    }
  }
}
