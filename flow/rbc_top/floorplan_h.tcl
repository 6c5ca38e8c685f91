# rbc_top floorplan of revision H: revision G's width, lane row and pins on a lower die, with the output
# buffer in a row of eight register files in the east of the strip
source flow/common.tcl
source flow/rbc_top/config.tcl
source flow/floorplan_from.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc [level_sdc rbc_top func]

set lanes [instances_of rbc_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Die and lane row. The width, the lane columns and the bus port buffer columns are revision G's. The
# strip is as tall as the register files with their halo and the gap for the port registers of lanes 2
# and 3, and the lane origin and die height round up to the lanes' 0.96 um step and to whole rows.
set step_x 0.576
set step_y 0.96
set core_margin 1.08
set macro_halo 2.0
set bus_column_sites 16
set edge_margin [expr {$core_margin + $bus_column_sites * 0.054 + $macro_halo}]
set channel 10.0
set lane_x [expr {ceil($edge_margin / $step_x) * $step_x}]
set lane_pitch [expr {ceil(($lane_width + $channel) / $step_x) * $step_x}]
set die_width [lindex [def_die_size $::env(FLOORPLAN_FROM)] 0]
if {abs($die_width - (2 * $lane_x + 3 * $lane_pitch + $lane_width)) > 0.001} {
  error "lane row of [expr {2 * $lane_x + 3 * $lane_pitch + $lane_width}] um does not fill revision G's $die_width um"
}

set file_master [[ord::get_db] findMaster fakeregfile_64x64]
set file_width [ord::dbu_to_microns [$file_master getWidth]]
set file_height [ord::dbu_to_microns [$file_master getHeight]]
set port_gap 4.0
set strip_height [expr {$core_margin + $file_height + $macro_halo + $port_gap + $macro_halo}]
set lane_y [expr {ceil($strip_height / $step_y) * $step_y}]
set row_height 0.27
set north_margin 2.0
set die_height [expr {ceil(($lane_y + $lane_height + $north_margin) / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Lanes in a row along the north edge, lane 0 in the west
set index 0
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list [expr {$lane_x + $index * $lane_pitch}] $lane_y] -orientation R0
  incr index
}

# Event FIFO in the south-west corner, a facing pair with its logic between
set fifo_channel 18.0
set fifo_files [lmap inst [instances_of fakeregfile_64x64] {
  if {[string match u_fifo.* [$inst getName]]} { set inst } else continue
}]
lassign $fifo_files fifo_west fifo_east
place_macro -macro_name [$fifo_west getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [$fifo_east getName] -location [list [expr {$core_left + $file_width + $fifo_channel}] $core_bottom] -orientation R0
set fifo_end [expr {$core_left + 2 * $file_width + $fifo_channel}]

# Output files in one row in the east, lane 0's pair westmost. A pair faces its channel, file 0 mirrored
# in the west and file 1 in the east, and pairs stand back to back. A channel is 11 um, not the plan's
# first 9 um, so that its rows keep room for a spare group between the halos and end taps: the word
# registers and the read multiplexer in it would otherwise lie over 20 um from one.
set output_channel 11.0
set pair_width [expr {2 * $file_width + $output_channel}]
set output_start [expr {$core_right - 4 * $pair_width}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pair_x [expr {$output_start + $lane * $pair_width}]
  foreach file {0 1} orient {MY R0} x [list $pair_x [expr {$pair_x + $file_width + $output_channel}]] {
    set name "u_out_asm.g_lane\\\[$lane\\\].g_file\\\[$file\\\].u_file.u_macro"
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "no register file of lane $lane, file $file"
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  }
}

# Macro legality: inside the core, on the grid, never turned, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend placed $box
}

# Rows in the south strip only, as in revision G, then the bus columns
set strip_top [expr {$lane_y - $macro_halo}]
set cut_rows {}
foreach row [[ord::get_db_block] getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $strip_top} {
    lappend cut_rows [list [[$row getBBox] yMin] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set column_width [expr {$bus_column_sites * [$site getWidth]}]
set bus_bits [llength [get_ports pt_in*]]
set bus_bottom [expr {[[[[lindex $lanes 0] findITerm {pt_in[0]}] getBBox] yMin] - [$site getHeight]}]
set bus_top [expr {[[[[lindex $lanes 0] findITerm "pt_in\[[expr {$bus_bits - 1}]\]"] getBBox] yMax] + [$site getHeight]}]
set column_rows 0
foreach entry $cut_rows {
  lassign $entry y orient
  if {$y < $bus_bottom || $y + [$site getHeight] > $bus_top} {
    continue
  }
  foreach {side x} [list west [$core xMin] east [expr {[$core xMax] - $column_width}]] {
    odb::dbRow_create $block bus_${side}_$column_rows $site $x $y $orient HORIZONTAL $bus_column_sites [$site getWidth]
    set tap [odb::dbInst_create $block $tap_master bus_tap_${side}_$column_rows]
    $tap setOrient $orient
    $tap setLocation [expr {$side eq "west" ? $x : $x + $column_width - $tap_width}] $y
    $tap setPlacementStatus LOCKED
  }
  incr column_rows
}
puts "Bus columns: $column_rows rows on each side, lanes at x $lane_x um, y $lane_y um, die $die_width x $die_height um"
puts [format "Output files: row from x %.3f to %.3f um, channels %.3f um" $output_start $core_right $output_channel]

# Pins: revision G's, the bus pins moved down with the lanes to stay level with lane 0's pt_in and
# lane 3's pt_out
copy_pins $::env(FLOORPLAN_FROM)
proc pin_at_lane {port lane edge_x} {
  set box [[$lane findITerm $port] getBBox]
  set layer [[[lindex [[[$lane findITerm $port] getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $port -layer [$layer getName] -location [list $edge_x $y] -force_to_die_boundary
}
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  pin_at_lane "pt_in\[$bit\]" [lindex $lanes 0] 0
  pin_at_lane "pt_out\[$bit\]" [lindex $lanes end] $die_width
}

source flow/rbc_top/pdn.tcl

# Scan flops. The synchronizer flops stay plain, so that each first stage feeds only its second stage.
set scan_keep_out {*_sync.stage*}
source flow/scan_swap.tcl
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
