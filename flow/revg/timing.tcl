# Timing of a final layout in one mode at SS and FF: worst slacks, and the paths through the pins that
# revision G rewires
set build $::env(BUILD_DIR)
set mode $::env(MODE)
read_db $build/6_final.odb
source flow/common.tcl
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc [level_sdc rbc_$::env(LEVEL) $mode]
set_propagated_clock [all_clocks]

puts "Timing of $::env(LEVEL) in $mode from $build"
# Worst slack of the paths found, one a path group
proc path_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach corner $corners {
  puts [format "Worst slack %s setup %.1f ps hold %.1f ps" $corner \
    [path_slack [find_timing_paths -path_delay max -corner $corner]] \
    [path_slack [find_timing_paths -path_delay min -corner $corner]]]
}

# Paths through each rewired pin, at the same pin in revision F
source $::env(PATCH_TCL)
foreach change $patch_changes {
  lassign $change register instance pin_name
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    error "$instance is not in $build"
  }
  set pin [get_pins [$inst getName]/$pin_name]
  foreach corner $corners {
    foreach delay {max min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      if {$path eq ""} {
        error "no $delay path through $instance/$pin_name at $corner"
      }
      set path [lindex $path 0]
      puts [format "Rewired %s/%s %s %s slack %.1f ps from %s" $register $pin_name $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [path_slack $path] [get_full_name [get_property $path startpoint]]]
    }
  }
  report_checks -through $pin -path_delay max -format full_clock_expanded -digits 1 -fields {cap slew fanout}
}
