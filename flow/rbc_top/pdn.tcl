# rbc_top power grid, sourced by the floorplan with the lanes and macros placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set lanes [instances_of rbc_lane]
set strip_top [expr {[ord::dbu_to_microns [[[lindex $lanes 0] getBBox] yMin]] - $macro_halo}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps in the strip, as in the lane. M6 stops below the lanes, whose own M6 straps
# are their supply pins.
set m6_pitch 5.4
set m6_offset 0.513
set m6_straps [expr {int(($strip_top - $core_bottom - $m6_offset) / $m6_pitch) + 1}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset \
  -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0

# M8 and M9 carry nothing but supply, so they are a mesh of straps at the widest width that the rules
# allow (2 um) and the wide-metal spacing (1 um). A 16 um bump pad then covers two or three straps of
# its net, and half of each layer is metal of each net.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the spacing rules of V6 and V8, so their cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the lanes the top routes no signal on M7, so M7 is a dense mesh there, with straps at the
# narrowest pitch that the widest M7 strap allows. The drop analysis feeds each lane's current into the
# middle of each of its M6 pin straps, lane_feed_x into the lane, so a VSS strap is centred there and
# VDD straps stand 0.64 um to each side of it.
set dense_pitch 1.28
set dense_width 0.544
set dense_spacing 0.096
define_pdn_grid -name lanes -macro -cells rbc_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width $dense_width -spacing $dense_spacing -pitch $dense_pitch \
  -offset [expr {fmod($lane_feed_x, $dense_pitch)}]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Memories: their supply pins are thin M4 straps across the whole macro, and the drop analysis feeds
# a macro's current into the middle of each. Dense M5, M6 and M7 over each macro, with a VSS strap of
# M5 centred on that middle and straps of each net right above, take the current up to the mesh. The
# M5 straps keep clear of the pin edge.
foreach {master middle} {fakeregfile_64x64 4.18 fakeram7_64x256 16.625} {
  define_pdn_grid -name memories_$master -macro -cells $master -voltage_domains CORE
  add_pdn_stripe -grid memories_$master -layer M5 -width 0.504 -spacing 0.072 -pitch 1.152 \
    -offset [expr {$middle - 2 * 1.152}] -number_of_straps 5
  add_pdn_stripe -grid memories_$master -layer M6 -width $dense_width -spacing $dense_spacing -pitch $dense_pitch \
    -offset 0.5
  add_pdn_stripe -grid memories_$master -layer M7 -width $dense_width -spacing $dense_spacing -pitch $dense_pitch \
    -offset [expr {fmod($middle, $dense_pitch)}]
  add_pdn_connect -grid memories_$master -layers {M4 M5}
  add_pdn_connect -grid memories_$master -layers {M5 M6}
  add_pdn_connect -grid memories_$master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid memories_$master -layers {M7 M8}
}
pdngen

# Bus columns: the core grid leaves them hanging on long M5 straps, so each column gets an M3 strap of
# each net that drops from every M8 strap. The M8 straps, which pdngen trims to the last
# M7 strap, are carried out to the core's edges over the columns. No other supply wire is on M3, so the
# vias of a grid over the existing wires land in the columns alone. Two rows of cuts keep the M4 and M6
# landings of each stack under those layers' widest vertical extent (0.48 and 0.64 um).
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set extension [odb::dbSWire_create $net ROUTED]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      if {[$box xMin] > [$core xMin]} {
        odb::dbSBox_create $extension [$box getTechLayer] [$core xMin] [$box yMin] [$box xMin] [$box yMax] STRIPE
      }
      if {[$box xMax] < [$core xMax]} {
        odb::dbSBox_create $extension [$box getTechLayer] [$box xMax] [$box yMin] [$core xMax] [$box yMax] STRIPE
      }
    }
  }
}
# Each M3 strap keeps as far as the column allows from the M5 straps, whose rail vias block a stack
# that comes near them, and from the other M3 strap.
set m3_width [ord::microns_to_dbu 0.072]
set m3_pitch [ord::microns_to_dbu 0.036]
foreach side {west east} {
  set rows [lmap row [$block getRows] { if {[string match bus_${side}_* [$row getName]]} { set row } else continue }]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
  set top [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
  set left [[[lindex $rows 0] getBBox] xMin]
  set right [[[lindex $rows 0] getBBox] xMax]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] > $left && [$box xMin] < $right
            && [$box yMin] < $top && [$box yMax] > $bottom} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set best_x ""
    for {set x $left} {$x + $m3_width <= $right} {incr x $m3_pitch} {
      set clearance [expr {min($x - $left, $right - $x - $m3_width) + 10 * $m3_pitch}]
      foreach span $taken {
        lassign $span x0 x1
        set clearance [expr {min($clearance, max($x0 - $x - $m3_width, $x - $x1))}]
      }
      if {$best_x eq "" || $clearance > $best_clearance} {
        set best_x $x
        set best_clearance $clearance
      }
    }
    odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] [$tech findLayer M3] \
      $best_x $bottom [expr {$best_x + $m3_width}] $top STRIPE
    lappend taken [list $best_x [expr {$best_x + $m3_width}]]
  }
}
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {M2 M3}
add_pdn_connect -layers {M3 M8} -cut_pitch 0.078 -max_rows 2
pdngen -dont_add_pins
