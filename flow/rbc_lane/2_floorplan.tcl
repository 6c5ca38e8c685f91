# rbc_lane floorplan: die, bank macros, taps, power grid, pins and scan flops
source flow/common.tcl
source flow/rbc_lane/config.tcl
set build $::env(BUILD_DIR)

# A revision takes its outline and signal pins from the layout that it follows
if {[info exists ::env(FLOORPLAN_FROM)]} {
  source flow/floorplan_from.tcl
  lassign [def_die_size $::env(FLOORPLAN_FROM)] die_width die_height
}

read_verilog $build/1_synth.v
link_design rbc_lane
read_sdc [level_sdc rbc_lane func]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Die: the frozen outline, with the utilization that the synthesized area gives in it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left $core_margin
set core_right [expr {$core_left + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_bottom $core_margin
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Floorplan: cells %.1f um2 and macros %.1f um2 need a core of %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_needed [expr {100 * $target_utilization}]]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $rows \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Bank macros
# Bank k of set A (mirrored, pins east) faces bank k of set B (pins west) across a channel for
# the bank port logic. The pairs fill rows of pairs_per_row from the north, bank 0 first, and the
# westmost pair of each row stands next to the bus register strip on the west edge: with two pairs a
# row, banks 0 and 1 fill the north row and 2 and 3 the row below it; with one, the four pairs stand
# in a column, bank 0 in the north.
set macro_width 0.0
set macro_height 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {ram_([ab])_?(\d)} $name -> set bank] && ![regexp {(\d)\]?[./]\S*ram_([ab])} $name -> bank set]} {
    error "no bank and set in macro name $name"
  }
  dict set banks $bank $set $name
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
}
if {[dict size $banks] != 4} {
  error "expected four banks of $macro_master, found [dict keys $banks]"
}

# Macro y on the M4 pitch, so that the pins of both sets meet M4 tracks
set pin_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set pair_width [expr {2 * $macro_width + $bank_channel}]
set macro_bottom $core_top
dict for {bank sets} $banks {
  set column [expr {$bank % $pairs_per_row}]
  set row [expr {$bank / $pairs_per_row}]
  set x [expr {$core_left + $bus_strip_width + 2 * $macro_halo + $column * ($pair_width + 2 * $macro_halo)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$core_top - ($row + 1) * $macro_height - $row * 2 * $macro_halo}]
  set y [expr {floor($y / $pin_pitch) * $pin_pitch}]
  set macro_bottom [expr {min($macro_bottom, $y)}]
  place_macro -macro_name [dict get $sets a] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [dict get $sets b] -location [list [expr {$x + $macro_width + $bank_channel}] $y] \
    -orientation R0 -exact
  puts [format "Bank %d: set A at (%.3f, %.3f) MY, set B at (%.3f, %.3f) R0" $bank $x $y \
    [expr {$x + $macro_width + $bank_channel}] $y]
}

# Macro legality: inside the core, on the grid, upright and apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is turned to [$inst getOrient]"
  }
  foreach other $placed {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "macro $name overlaps [lindex $other 4]"
    }
  }
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}

# Taps and the keep-out around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Power grid
# M1 and M2 rails, M5 straps down to the rails, and M6 straps that are the lane's supply pins. Over
# each bank macro, its own denser M5 straps replace the core's and land on its M4 supply pins. They
# keep clear of the signal pin edge, which lies east in set A (MY) and west in set B (R0).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {orient offset} [list MY $bank_strap_offset_east R0 $bank_strap_offset_west] {
  define_pdn_grid -name banks_$orient -voltage_domains CORE -macro -cells $macro_master -orient $orient \
    -halo $macro_halo
  add_pdn_stripe -grid banks_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset $offset
  add_pdn_connect -grid banks_$orient -layers {M4 M5}
  add_pdn_connect -grid banks_$orient -layers {M5 M6}
}
pdngen

# Bus pins
# Bit i of pt_in and of pt_out share one M6 track on the west and east edges, spread over the
# macro rows between the M6 supply straps.
set layer [$tech findLayer $bus_pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set clearance [expr {$pin_width / 2 + double([$layer getSpacing]) / $dbu + $pin_width}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps [list [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
}
set free_tracks {}
foreach track [[$block findTrackGrid $layer] getGridY] {
  set y [expr {double($track) / $dbu}]
  if {$y < $macro_bottom || $y > $core_top} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$y + $clearance > [lindex $strap 0] && $y - $clearance < [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $y
  }
}
set bus_bits [llength [get_ports {pt_in[*]}]]
set step [expr {double([llength $free_tracks] - 1) / ($bus_bits - 1)}]
if {$step < 2} {
  error "only [llength $free_tracks] free $bus_pin_layer tracks for $bus_bits bus pins"
}
set pin_length [expr {4 * $pin_width}]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set y [lindex $free_tracks [expr {int(round($bit * $step))}]]
  place_pin -pin_name "pt_in\[$bit\]" -layer $bus_pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
  place_pin -pin_name "pt_out\[$bit\]" -layer $bus_pin_layer \
    -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
}
puts [format "Bus pins: %d bits on %s from y %.3f to %.3f, %d free tracks" $bus_bits $bus_pin_layer \
  [lindex $free_tracks 0] [lindex $free_tracks end] [llength $free_tracks]]

# South pins
# The clock sits in the middle. Scan chain c enters and leaves in the c-th quarter of the edge,
# under the registers that it links. Event pins go west of the middle and pixel pins east of it.
set layer [$tech findLayer $south_pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {4 * $pin_width}]
set tracks [lmap track [[$block findTrackGrid $layer] getGridX] {expr {double($track) / $dbu}}]
proc nearest_track {tracks x} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $south_pin_layer -location [list [nearest_track $tracks $middle] [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length]
set quarter [expr {($core_right - $core_left) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  foreach port {scan_in scan_out} share {0.4 0.6} {
    set x [nearest_track $tracks [expr {$core_left + ($chain + $share) * $quarter}]]
    place_pin -pin_name "$port\[$chain\]" -layer $south_pin_layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
  }
}
set_io_pin_constraint -pin_names {ev_valid ev_data[*] ev_credit} -region bottom:[expr {$core_left}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names {px_valid px_data[*]} -region bottom:[expr {$middle + 2}]-[expr {$core_right}]
set_io_pin_constraint -pin_names {rst_n swap rule[*] swap_ready sat_event scan_en} -region bottom:*
if {[info exists ::env(FLOORPLAN_FROM)]} {
  copy_pins $::env(FLOORPLAN_FROM)
} else {
  place_pins -hor_layers M4 -ver_layers $south_pin_layer -corner_avoidance $core_margin
}

# Bus register strip
# The bus registers take the strip along the west edge beside their pins, since pt_in leaves
# them the shorter time.
set bus_registers {}
foreach bterm [$block getBTerms] {
  if {![string match {pt_in*} [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  while {[llength $loads] == 1 && ![[[lindex $loads 0] getInst] isBlock]} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend bus_registers $inst
      break
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set loads [lmap iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
  }
}
set strip [odb::dbRegion_create $block bus_strip]
odb::dbBox_create $strip [expr {round($core_left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
  [expr {round(($core_left + $bus_strip_width) * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst $bus_registers {
  $strip addInst $inst
}
puts "Bus strip: [llength $bus_registers] registers of $bus_bits bits"

# Scan flops
source flow/scan_swap.tcl
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
