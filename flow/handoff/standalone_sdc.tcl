# Standalone SDC of one level and mode for chip integration, from the project's SDC and the final layout
set level $::env(LEVEL)
set corners {SS TT FF}

# Layout at every corner, with the set's parasitics
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
define_corners {*}$corners
foreach corner $corners {
  set libs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]
  if {[info exists ::env(LANE_VIEWS)]} {
    lappend libs $::env(LANE_VIEWS)/rbc_lane_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(VIEWS)/$::level\_$corner.spef
  }
}
read_parasitics

# The project's SDC without the helper
set source [open $::env(SDC)]
set text [read $source]
close $source
set helper_lines [regexp -all -line -inline {^\s*source\s+.*$} $text]
if {[llength $helper_lines] != 1 || ![regexp {sdc\.tcl\s*$} [lindex $helper_lines 0]]} {
  error "$::env(SDC): expected one line that sources the SDC helper, found: $helper_lines"
}
regsub -line {^\s*source\s+.*\n} $text {} text
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
if {![llength $clocks]} {
  error "$::env(SDC): no at_mean_arrival call"
}

# Port budgets on the bare clock first, as the helper gives them before the tree. The register clock
# arrivals that the reference is chosen from do not depend on them.
set ideal_text [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock \1]}]
set ideal [open $::env(WORK_SDC) w]
puts -nonewline $ideal $ideal_text
close $ideal
read_sdc $::env(WORK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Early and late clock arrival at a register's clock pin. openroad's with_output_to_variable misses
# this report's text, so the timer's own redirect is used.
proc register_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# Registers of a clock's rising edge, macros and clock gates aside
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $instance ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The budgets count from the mean arrival of a clock at its registers, which the SDC helper gives as the
# register nearest it, midway between early and late, at each corner apart. An SDC serves every corner,
# so it names for each clock the register whose early and late arrivals stay closest at every corner to
# those of that corner's nearest register. Ties go by name (lsort is stable).
# We do not take the register nearest the mean at every corner at once, as the helper does in a session
# with several corners. The sign-off times each corner alone, and a port path moves by the reference's
# early or late offset from that corner's register, which such a register can leave larger.
foreach clock $clocks {
  set arrival {}
  set names {}
  foreach pin [clock_registers $clock] {
    set name [get_full_name $pin]
    set times [lmap corner $corners {register_arrival $pin $clock $corner}]
    if {"" in $times} {
      continue
    }
    lappend names $name
    foreach corner $corners time $times {
      dict set arrival $name $corner $time
    }
  }
  if {![llength $names]} {
    error "$clock reaches no register with a propagated rising edge"
  }
  set names [lsort $names]

  # Mean and nearest register at each corner
  set means {}
  set nearest {}
  foreach corner $corners {
    set mean_arrival [mean [lmap name $names {mean [dict get $arrival $name $corner]}]]
    dict set means $corner $mean_arrival
    set ranked [lmap name $names {list [expr {abs([mean [dict get $arrival $name $corner]] - $mean_arrival)}] $name}]
    dict set nearest $corner [lindex [lsort -real -index 0 $ranked] 0 1]
  }

  # Largest offset of a register's early or late arrival from the nearest register's, over the corners
  set ranked {}
  foreach name $names {
    set offsets {}
    foreach corner $corners {
      foreach time [dict get $arrival $name $corner] other [dict get $arrival [dict get $nearest $corner] $corner] {
        lappend offsets [expr {abs($time - $other)}]
      }
    }
    lappend ranked [list [tcl::mathfunc::max {*}$offsets] $name]
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset chosen

  dict set reference $clock name $chosen
  dict set reference $clock note [list \
    [format "%s counts from %s. Its early and late arrivals stay within %.2f ps of those" $clock $chosen $offset] \
    [format "of the register nearest the mean arrival at each corner (%s ps at %s over %d registers)." \
      [join [lmap corner $corners {format %.1f [dict get $means $corner]}] ", "] [join $corners ", "] [llength $names]]]
  puts "Reference: [join [dict get $reference $clock note]]"
  foreach corner $corners {
    set other [dict get $nearest $corner]
    lassign [dict get $arrival $chosen $corner] early late
    lassign [dict get $arrival $other $corner] other_early other_late
    puts [format "Nearest %s at %s: %s; the reference arrives %+.3f ps early and %+.3f ps late from it" \
      $clock $corner $other [expr {$early - $other_early}] [expr {$late - $other_late}]]
  }
}

# The standalone SDC: each helper call becomes the clock and its reference register
set lines [split $text \n]
set output {}
lappend output "# Generated by flow/handoff/standalone_sdc.tcl from $::env(SDC) and the final layout $::env(DEF)"
set noted {}
foreach line $lines {
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $line] {
    if {$clock ni $noted} {
      foreach note [dict get $reference $clock note] {
        lappend output "# $note"
      }
      lappend noted $clock
    }
    set words [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock [dict get $reference $clock name]]
    set line [string map [list $call $words] $line]
  }
  lappend output $line
}
set written [join $output \n]
if {[regexp -line {(^|[;\[])\s*(source|read_sdc|include)\s} $written] || [regexp {at_mean_arrival|mean_clock_arrival} $written]} {
  error "$::env(SDC): the standalone SDC still reads a file or calls the helper"
}
set target [open $::env(OUTPUT) w]
puts -nonewline $target $written
close $target
