# rbc_top settings shared by the layout stages

set design rbc_top
set build_dir build/rbc_top
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set lane_views $::env(LANE_VIEWS)

set_thread_count $::env(THREADS)

# The lanes' timing views, at the corners that the shared setup defined
foreach corner $corners {
  read_liberty -corner $corner $lane_views/rbc_lane_$corner.lib
}

# Layers: signals up to M7, M8 and M9 carry the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Functional constraints as the flow times them. scan_en is left free, so that its buffer tree is built
# and the shift paths get hold repair. Its paths into the pclk registers are left out of setup: once
# the tree is built they start at the mean clk arrival and end at pclk's under the crossing bound, and
# sign-off never sees them, since both modes hold scan_en constant.
proc read_flow_constraints {} {
  read_sdc [level_sdc rbc_top func]
  free_scan_enable
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# Hold repair at both corners, with the delay cells freed for hold alone. Where a level names clock gate
# enables in hold_kept_enables, the nets of their fan-in cones are left alone, so that a delay cell that
# registers on the same input need goes on those registers' branches and the gates keep their setup.
proc repair_hold {} {
  global hold_cells hold_margin hold_kept_enables hold_kept_from
  set kept {}
  if {[info exists hold_kept_enables]} {
    foreach pin [get_fanin -to [get_pins $hold_kept_enables] -flat] {
      if {[get_property $pin direction] eq "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
        lappend kept {*}[get_nets -quiet -of_objects $pin]
      }
    }
    set kept [lsort -unique $kept]
    # Where a level also names the late inputs in hold_kept_from, only the nets that they reach through
    # a cell are kept, so that a register in the same cones stays free for a hold delay of its own (a
    # scan hop), and the input's own net for one that all of its paths share.
    if {[info exists hold_kept_from]} {
      set late {}
      foreach pin [get_fanout -from [get_ports $hold_kept_from] -flat] {
        if {[get_property $pin direction] eq "output"} {
          foreach net [get_nets -quiet -of_objects $pin] {
            dict set late [get_full_name $net] 1
          }
        }
      }
      set kept [lmap net $kept { if {[dict exists $late [get_full_name $net]]} { set net } else continue }]
    }
    puts "Hold repair leaves [llength $kept] nets into [llength $hold_kept_enables] gate enables alone"
    set_dont_touch $kept
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
}

# Input ports whose net reaches logic with no buffer between: setup repair may take a port buffer out
# (revision E's rst_n, after the clock tree), and sign-off wants one at every port. Clock ports aside.
proc buffer_bare_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set net [get_nets -of_objects $port]
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name ${name}_port_buffer
      puts "Port $name: buffer put back"
    }
  }
}

# Placement padding: a site each side of every cell keeps M1 pin access open where the hold cells of
# the memory inputs crowd the channels. The bus buffers stand two to a row and keep none.
proc pad_cells {} {
  set_placement_padding -global -left 1 -right 1
  set bus_buffers [get_cells -quiet {pt_in_buffer* pt_out_buffer*}]
  if {[llength $bus_buffers]} {
    set_placement_padding -instances $bus_buffers -left 0 -right 0
  }
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Where the drop analysis feeds a lane's current: the middle of the lane's M6 pin straps, which span
# its core (release 1.0's lane: 1.08 + 69.822 / 2)
set lane_feed_x 35.991

# Clock tree
# Clock wires are estimated on M5, where the tree's upper levels run, instead of the platform's
# average clock wire, which has over twice M5's resistance.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25
# Memory clock gates, where a level has them, stand a macro halo from their memory's clock pin and
# take the place of a leaf buffer.
set memory_gate_cell ICGx5_ASAP7_75t_L
set memory_halo 2.0
set clock_cluster_size 40
set lane_clock_buffer BUFx6f_ASAP7_75t_L
set lane_clock_step 8
set setup_margin 20
set hold_margin 15
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# Clock arrival at each corner: the lanes' clock pins, the lanes' registers behind them (the pin plus
# the insertion delay of the lane's view at the pin's slew), and the top's own registers. Returns how
# far each lane's registers arrive ahead of the top's, by corner and lane.
proc liberty_insertion {file kind slew} {
  set text [read [set channel [open $file]]]
  close $channel
  regexp [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}] \
    $text -> template values
  regexp [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> index
  set slews [split $index ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $values $i [expr {$i + 1}]] v0 v1
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc report_lane_clocks {} {
  global corners lane_views
  set lanes [get_cells -filter "ref_name == rbc_lane" *]
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && $cell ni {rbc_lane fakeregfile_64x64 fakeram7_64x256}} {
      lappend registers $pin
    }
  }
  set early {}
  foreach corner $corners {
    set top [lmap pin $registers { pin_arrival $pin $corner }]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    foreach lane $lanes {
      set pin [get_pins [get_full_name $lane]/clk]
      set at [pin_arrival $pin $corner]
      set slew [get_property $pin slew_max]
      set inner {}
      foreach kind {min max} {
        lappend inner [liberty_insertion $lane_views/rbc_lane_$corner.lib $kind $slew]
      }
      set lane_mean [expr {$at + ([lindex $inner 0] + [lindex $inner 1]) / 2}]
      puts [format "Lane clock %s %s: pin %.1f, insertion %.1f to %.1f, lane registers %.1f, top registers mean %.1f" \
        $corner [get_full_name $lane] $at {*}$inner $lane_mean $top_mean]
      dict set early $corner [get_full_name $lane] [expr {$top_mean - $lane_mean}]
    }
  }
  return $early
}

# Routing: signals up to M7, fill cells without decaps
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# A level's own settings, where make names them (a speed grade's margins)
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
