# rbc_top ECO of revision C on the routed database: the crossbar's head gate takes the LVT flavour of
# its cell, which brings the 139 registers behind it about 9 ps earlier at SS and 3.5 ps at FF (run
# revc-reference).
#
# The hand-off SDC counts the top's port budgets from one register at every corner, where the sign-off
# counts them from each corner's register nearest the mean clock arrival (Cardston-RBC integration,
# Constraints). A register behind an entry gate spreads about 5 ps more from early to late arrival at SS
# than one behind the head gate at the same mean. On the routed tree the head gate's registers lie at
# the mean at SS and the entry gates' at TT and FF, so no one register follows the sign-off's at all
# three corners. Off the mean, the head gate leaves entry-gate registers nearest at every corner.
#
# The two flavours share the footprint and the pin shapes and differ only in the threshold implant, so
# no wire changes and the database stays routed.
read_db $::env(BUILD_DIR)/5_route.odb
source flow/common.tcl
source flow/rbc_top/config.tcl

set swaps {
  u_xbar.u_head_gate.u_icg ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L
}

set db [ord::get_db]
set block [ord::get_db_block]

# Box of a pin's shapes, for a comparison of two masters
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "ECO: $name is a [$master getName], not a $from"
  }
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    error "ECO: no master $to"
  }
  if {[$master getWidth] != [$target getWidth] || [$master getHeight] != [$target getHeight] ||
      [pin_shapes $master] ne [pin_shapes $target]} {
    error "ECO: $to does not share the footprint and pins of $from"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {![$inst swapMaster $target]} {
    error "ECO: swapping $name to $to failed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[dict get $nets [[$iterm getMTerm] getName]] ne [expr {$net eq "NULL" ? "" : [$net getName]}]} {
      error "ECO: $name/[[$iterm getMTerm] getName] changed net"
    }
  }
  puts "ECO: $name from $from to $to, at [$inst getLocation], [$inst getPlacementStatus]"
}
check_placement -verbose

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
