Top: clock tree, route and GDS
==============================

The top ran from synthesis to GDS with the lanes as hardened blocks, timed by
the views of the routed lane. The figures come from the stage reports of
commits 6916a4a to 0c20ebe (``make top-final top-gds``), picoseconds at SS
unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold SS / FF (func)
     - Other
   * - Placement (ideal clocks)
     - +51.7 / 0
     - -0.9
     - 11,482 instances
   * - Clock tree
     - +5.6 / 0
     - +43.4 / +14.9
     - 12,321 instances
   * - Global route, after repair
     - +50.1 / 0
     - +15.0
     - overflow 258 tracks on the first routes, 0 at the end
   * - Detailed route, final
     - +57.1 / 0
     - +44.8 / +13.3
     - 0 router violations, 104,549 um of wire

Sign-off's electrical check wants a buffer at every port that switches, and the
bus pins went straight to the lane pins across a margin with no rows. Each
margin now holds a column of rows 0.864 um wide with two LVT ``BUFx3`` per bus
bit, so the die is 327.168 x 147.960 um and the lanes sit at x = 4.032 um. The
buffers take 22 to 24 ps on ``pt_in`` and 28 to 30 ps on ``pt_out`` at SS,
against the 20 ps that the lane budgets leave for the top's wire, but flat
timing across both levels still meets (see *own-checks*). The column tops
first read 11% of drop, fed only from the strip's M5 straps, until an M3 strap
of each net was fed from every M8 strap.

The tree balances the top's registers with the registers inside the lanes,
whose insertion delay comes from the lane views. After extraction the lanes'
registers arrive at 260.2 to 260.7 ps at SS (top registers 250.8 ps) and 157.8
to 159.8 ps at FF (top 154.1 ps). A ``BUFx6f`` at each lane clock pin took the
lanes from 12 ps early to 9.5 ps late at SS. Each memory's clock pins hang on a
copy of the nearest ungated leaf buffer, because on a leaf net their 25 fF
pushed clock slew at TT to 76 ps.

Router M1 stubs across cell pins broke V0.M1.AUX.3 in the kit's deck, so wires
keep to M2 to M7. The bus columns' power stacks use two rows of cuts, because
full-height landings broke the maximum-width rules on M4 and M6. Halving the
M7 strap pitch to 5.4 um per net took the drop over every M9 strap from 3.99%
to 2.35% (VDD); the drop at the chip's bumps is in *top-signoff*.
