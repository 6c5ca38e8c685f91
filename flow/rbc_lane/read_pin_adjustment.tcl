# rbc_lane global-route adjustment over the macros' read pins, sourced by the routing and by the
# congestion report
# Each macro's 64 read-data pins sit in its lowest 9.2 um, and their loads lie east of bank 3, so
# bank 2's 128 read wires all turned east on M6 over set B's lowest rows, where the bus takes every
# third track. The router left a few pins there walled in until M6 over those rows was thinned
# for the global route, which then spreads the wires up over the macro or down through the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set region [list [expr {double([$box xMin]) / $dbu}] $bottom [expr {double([$box xMax]) / $dbu}] \
      [expr {$bottom + $read_pin_span}]]
    set_global_routing_region_adjustment $region -layer M6 -adjustment $read_pin_adjustment
  }
}
