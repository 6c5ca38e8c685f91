# Netlist and estimated parasitics of a level before routing, for the flat timing and scan checks
set design $::env(DESIGN)
set output $::env(OUTPUT_DIR)

read_db $::env(DATABASE)
define_corners SS
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir $output
estimate_parasitics -placement -spef_file $output/$design.spef
write_verilog $output/$design.v
