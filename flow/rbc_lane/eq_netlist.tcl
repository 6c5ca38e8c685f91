# rbc_lane placed netlist for the equivalence check, without the scan outputs and taps
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common.tcl

# The RTL ties the scan outputs to 0, so the check compares the netlist without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $build/eq
write_verilog -remove_cells {TAPCELL*} $build/eq/3_place.v
