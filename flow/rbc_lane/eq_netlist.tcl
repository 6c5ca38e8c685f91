# rbc_lane netlist of the stage that STAGE names for the equivalence check, without the scan
# outputs, taps and fill
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb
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
write_verilog -remove_cells {TAPCELL* FILLER*} $build/eq/$stage.v
