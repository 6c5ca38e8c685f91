Lane: clock tree, route and the first whole sign-off
====================================================

The lane ran from synthesis to GDS and views (``make lane-final``) at commit
c26fa93, and the first whole sign-off (``signoff run signoff/rbc_lane.toml``)
read that build. The RTL is that of c38b5ba.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Route
     - Final
   * - Setup WNS / TNS at SS, func (ps)
     - +83.2 / 0
     - +85.1 / 0
     - +85.1 / 0
   * - Hold at SS / FF, func and shift (ps)
     - +36.5 / +14.9
     - +32.9 / +12.4
     - +32.9 / +12.4
   * - Mean register arrival at SS / FF (ps)
     - 145.7 / 86.0
     - 140.1 / 82.8
     - 140.1 / 82.8

Global route first overflowed on M6 over the macros' read-data pins, where the
bus takes every third track. Thinning M6 to 60% over the lowest 10 um of each
macro for the global route, and a bank channel of 8.94 um that keeps every M5
track off the macro pins, took detailed routing to 0 violations. A router patch
on M1 over a cell contact broke V0.M1.AUX.3 in the kit's deck, so detailed
routing keeps to M2 to M6. The bus's hold budget moved to the sender: ``pt_out``
keeps -30 ps and ``pt_in`` 0, which saved about 1,500 delay cells that repair
had put on the 256 receiving bits.

The whole sign-off gave::

  FAIL  rtl          4 of 6 items passed
  FAIL  equiv        4 of 6 items passed
        note: scan that the synthesised netlist lacks goes in [[inserted]]
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.93 % (at most 0.5), 6.51 mV at u_bank0.u_ram_a.u_macro
        fail drop/VSS: 0.89743 % (at most 0.5), 6.28 mV at u_bank0.u_ram_a.u_macro
  ERROR record       runs/signoff.csv has no row for rbc_lane
  SIGNOFF FAIL rbc_lane (not signed off): 24 passed

Timing (setup +93.1 ps at SS, hold +12.3 ps at FF), clocks (latency 138.9 ps at
SS, skew 16.2 ps), electrical, routing, DRC on 36 of 72 windows, LVS with the
macros as black boxes, coverage (100% of lines and branches), gate-level
simulation and mutants (29 of 30 and 20 of 20) passed. The equivalence and RTL
checks passed 6 of 6 once the configuration listed the scan flops and ports as
inserted after the floorplan (commit c079a7c). IR drop comes from the grid: M5
straps at a 5.4 um pitch feed the macros' M4 supply strips from too few points.
A scratch run at a 2.7 um pitch read 0.42%.

The clock latency (139 ps at SS) is over the 120 ps that the top assumed,
because the four clock gates each need a level of buffers after them. The top's
tree takes the lane's real latency from its views, so the two levels still
agree (see the top's record).

The drop map showed two causes in the M5 straps. At the 5.4 um pitch the
rails at the west end of the bank channels ran up to 4.7 um to a strap, and the
clock leaf buffers there gave the 0.64% that standard cells alone reached. Over
the set A macros of banks 0 and 2 only one strap of each net crossed the macro,
so its current ran along one thin strap to the nearest M6 strap. Commit 62afd34
halves the core strap pitch to 2.7 um, at an offset that keeps every pair at
least 1.2 um from a macro's signal-pin edge, and gives each macro its own M5
straps every 1.35 um over its body, stopping 1 um short of the pin edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - c26fa93
     - 62afd34
   * - IR drop VDD
     - 0.93%, 6.51 mV
     - 0.34%, 2.35 mV
   * - IR drop VSS
     - 0.90%, 6.28 mV
     - 0.23%, 1.64 mV
   * - Router violations
     - 0
     - 0
   * - Setup at SS, func (ps)
     - +99.6
     - +92.9
   * - Hold at FF (ps)
     - +11.2
     - +12.4

These figures after the fix come from ``signoff run --only layout,timing,decks``
on the build of 62afd34. The whole run that followed is recorded in
*lane-signoff-2*.
