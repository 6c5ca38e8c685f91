# rbc_top floorplan: die, lanes, macros, pins, power grid, taps and scan flops
source flow/common.tcl
source flow/rbc_top/config.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc [level_sdc rbc_top func]

# Die from the lane abstract
set lanes [instances_of rbc_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Lane origins step on common multiples of the track pitches (M3, M5, M7 across, M4, M6, M8 up), so that
# every lane's pins sit on the same tracks and each lane's pt_out lines up with the next lane's pt_in.
# The west and east margins hold a column of rows for the bus port buffers, a halo away from the lanes.
# A row takes a tap and two buffers, since the lane's bus pins stand closer than the rows in places.
set step_x 0.576
set step_y 0.96
set core_margin 1.08
set macro_halo 2.0
set bus_column_sites 16
set edge_margin [expr {$core_margin + $bus_column_sites * 0.054 + $macro_halo}]
set channel 10.0
set strip_height 56.0
set lane_x [expr {ceil($edge_margin / $step_x) * $step_x}]
set lane_pitch [expr {ceil(($lane_width + $channel) / $step_x) * $step_x}]
set lane_y [expr {ceil($strip_height / $step_y) * $step_y}]
set die_width [expr {2 * $lane_x + 3 * $lane_pitch + $lane_width}]
set row_height 0.27
set north_margin 2.0
set die_height [expr {ceil(($lane_y + $lane_height + $north_margin) / $row_height) * $row_height}]

# A revision takes its outline and signal pins from the layout that it follows
if {[info exists ::env(FLOORPLAN_FROM)]} {
  source flow/floorplan_from.tcl
  lassign [def_die_size $::env(FLOORPLAN_FROM)] die_width die_height
}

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
lassign [instances_of fakeregfile_64x64] fifo_west fifo_east
set fifo_width [ord::dbu_to_microns [[$fifo_west getMaster] getWidth]]
place_macro -macro_name [$fifo_west getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [$fifo_east getName] -location [list [expr {$core_left + $fifo_width + $fifo_channel}] $core_bottom] -orientation R0
set fifo_end [expr {$core_left + 2 * $fifo_width + $fifo_channel}]

# Output buffer in the south-east corner, likewise
set output_channel 18.0
lassign [instances_of fakeram7_64x256] output_west output_east
set output_width [ord::dbu_to_microns [[$output_west getMaster] getWidth]]
set output_start [expr {$core_right - 2 * $output_width - $output_channel}]
place_macro -macro_name [$output_west getName] -location [list $output_start $core_bottom] -orientation MY
place_macro -macro_name [$output_east getName] -location [list [expr {$core_right - $output_width}] $core_bottom] -orientation R0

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

# Rows in the south strip only: the channels around the lanes are too narrow for taps and carry only
# the bus and the supply. The bus columns get their rows after the taps.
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

# Bus columns: rows beside lane 0's pt_in and lane 3's pt_out, each with a tap at its outer end. tapcell
# leaves rows this short untapped, so the taps go in by hand.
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
puts "Bus columns: $column_rows rows on each side, lanes at x $lane_x um, die $die_width x $die_height um"

# Bus pins on the die edges, level with lane 0's pt_in and lane 3's pt_out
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

# South edge: events in the west, bitmap in the east, clocks, resets, APB and scan in the middle
set die_middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $die_middle 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$fifo_end + 2}]-[expr {$fifo_end + 80}] -pin_names [get_ports ev_*]
set_io_pin_constraint -region bottom:[expr {$die_middle - 50}]-[expr {$die_middle + 50}] \
  -pin_names [get_ports {rst_n apb_* scan_*}]
set_io_pin_constraint -region bottom:$output_start-[expr {$die_width - 2}] -pin_names [get_ports bm_*]
if {[info exists ::env(FLOORPLAN_FROM)]} {
  copy_pins $::env(FLOORPLAN_FROM)
} else {
  place_pins -hor_layers M4 -ver_layers M5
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
