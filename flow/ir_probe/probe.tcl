# Static drop of the top's supply nets at the bumps, a diagnostic ahead of sign-off
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
set out $::env(OUT)

# Sheet and cut resistances of the platform's wire table, in ohms; M8 and M9, which the table leaves
# out, take M7's sheet resistance.
set tech [ord::get_db_tech]
set table [read [set channel [open $::env(PLATFORM_DIR)/setRC.tcl]]]
close $channel
foreach {- kind name kohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $table] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1000 * [ord::dbu_to_microns [$layer getWidth]]}]
  } else {
    $layer setResistance [expr {$kohms * 1000}]
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "Resistance %s %.3f" $name [[$tech findLayer $name] getResistance]]
}
# The solver feeds each net over its pins, which span whole M9 straps. Those pins become plain wires,
# and each bump's feed points, squares of the source file's size on M9, become the net's one pin.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach line [split [string trim [read [set channel [open $out/$net_name.vsrc]]]] \n] {
    lassign [split $line ,] x y size
    set half [expr {$size / 2}]
    odb::dbBox_create $pin $m9 {*}[lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
      [expr {$y + $half}]] { ord::microns_to_dbu $value }]
  }
  close $channel
  $pin setPlacementStatus FIRM
}

# Instance powers by name, as the power report writes them, without the netlist's escapes
source $out/powers.tcl
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
