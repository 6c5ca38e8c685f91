# ASAP7 kit and corners, shared by both levels

# Corners: SS for setup and hold, FF for hold. A session that writes a timing view loads one.
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

# Technology and cells, unless a saved database brings them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Liberty by corner. The macros have a typical view only, which serves at every corner.
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Wire estimates before extraction
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE)

# Constraints of a level in one mode: those of its grade where make names them (FUNC_SDC, SHIFT_SDC),
# else release 1.0's
proc level_sdc {level mode} {
  set name [string toupper $mode]_SDC
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return constraints/$level.$mode.sdc
}

# Cells that only setup repair may use, where a level has them (revision D's SLVT). Repair first runs
# as at every level, without them, unless the level's settings turn that pass off (repair_before_slvt),
# and then once more with them on the paths that still fail alone. Freeing them frees their barred
# sizes too, so the kit's bar is laid again at once.
set repair_only_cells {}
if {[info exists ::env(REPAIR_ONLY_CELLS)] && $::env(REPAIR_ONLY_CELLS) ne ""} {
  set repair_only_cells $::env(REPAIR_ONLY_CELLS)
  set_dont_use $repair_only_cells
}
proc repair_setup {args} {
  global repair_only_cells clock_max_skew repair_before_slvt
  if {![llength $repair_only_cells] || ![info exists repair_before_slvt] || $repair_before_slvt} {
    repair_timing -setup {*}$args
  }
  if {![llength $repair_only_cells]} {
    return
  }
  unset_dont_use $repair_only_cells
  set_dont_use $::env(DONT_USE)
  source $::env(PNR_OPTIONS)
  repair_timing -setup {*}$args {*}$repair_only_options
  set_dont_use $repair_only_cells
}

# Clock arrival at the registers and at the macros' clock pins, midway between early and late, at
# each corner; clock gates aside
proc report_clock_arrival {clock} {
  global corners
  set head "([get_name [get_clocks $clock]] ^) r "
  set register_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend register_pins $pin
    }
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  foreach corner $corners {
    foreach kind {register macro} {
      set times {}
      foreach pin [set ${kind}_pins] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {![llength $times]} {
        continue
      }
      set times [lsort -real $times]
      puts [format "Clock arrival %s %s: mean %.1f, %.1f to %.1f (spread %.1f) over %d %s" $clock $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] [llength $times] \
        [expr {$kind eq "macro" ? "macro clock pins" : "registers"}]]
    }
  }
}

# scan_en in the flow's functional timing: free of its case analysis, so that its buffer tree is built and
# the shift paths get hold repair. Where a level sets scan_enable_cycles, its paths get that many clk
# cycles for setup and keep the hold check of one, since scan_en changes only under the scan protocol,
# with the clocks at the shift period (plan, Revision E, Scan enable).
proc free_scan_enable {} {
  global scan_enable_cycles
  unset_case_analysis [get_ports scan_en]
  if {[info exists scan_enable_cycles]} {
    set_multicycle_path -setup $scan_enable_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]
  }
}

# Setup of the scan_en paths into clk over scan_enable_cycles, at SS, where a level sets it; an error if
# they miss. Its paths into the top's pclk registers meet the crossing bound, which the flow leaves out.
proc report_scan_enable {} {
  global scan_enable_cycles
  if {![info exists scan_enable_cycles]} {
    return
  }
  free_scan_enable
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay max -corner SS \
    -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path from scan_en"
  }
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "Scan enable: worst setup slack %.1f ps over %d clk cycles at SS, to %s" $slack $scan_enable_cycles $endpoint]
  set_case_analysis 0 [get_ports scan_en]
  if {$slack < 0} {
    error "scan_en misses its $scan_enable_cycles cycles"
  }
}
