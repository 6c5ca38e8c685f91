# The layout that the drop probe reads. With REGRID set, the saved layout's grid is taken off and built
# again by the current grid script, which serves to judge a mesh above the signal layers on a routed
# layout.
source flow/common.tcl
source flow/rbc_top/config.tcl
if {[info exists ::env(SHIFT)] && ![info exists ::env(REGRID)]} {
  error "SHIFT moves straps of the rebuilt grid, so it needs REGRID"
}
read_db $::env(ODB)
set out $::env(OUT)

if {[info exists ::env(REGRID)]} {
  set macro_halo 2.0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }

  # With SHIFT set (a fraction of the pitch, 0.5 for half), every strap of the lane and memory grids is
  # moved by that share of its grid's pitch, so the drop can be judged away from the feed points.
  if {[info exists ::env(SHIFT)]} {
    rename add_pdn_stripe add_pdn_stripe_in_place
    proc add_pdn_stripe {args} {
      set grid [lindex $args [expr {[lsearch -exact $args -grid] + 1}]]
      set at [lsearch -exact $args -offset]
      if {$at >= 0 && ($grid eq "lanes" || [string match memories_* $grid])} {
        set at_pitch [lsearch -exact $args -pitch]
        if {$at_pitch < 0} {
          error "no pitch to shift $grid by"
        }
        set pitch [lindex $args $at_pitch+1]
        set offset [expr {[lindex $args $at+1] + $::env(SHIFT) * $pitch}]
        puts [format "Shift %s %s offset %s to %.4f" $grid [lindex $args [expr {[lsearch -exact $args -layer] + 1}]] \
          [lindex $args $at+1] $offset]
        lset args $at+1 $offset
      }
      add_pdn_stripe_in_place {*}$args
    }
  }
  source flow/rbc_top/pdn.tcl
}
write_db $out/grid.odb
write_def $out/grid.def
