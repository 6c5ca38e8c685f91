# The layout that the drop probe reads. With REGRID set, the saved layout's grid is taken off and built
# again by the current grid script, which serves to judge a mesh above the signal layers on a routed
# layout.
source flow/common.tcl
source flow/rbc_top/config.tcl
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
  source flow/rbc_top/pdn.tcl
}
write_db $out/grid.odb
write_def $out/grid.def
