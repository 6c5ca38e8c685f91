Revision F: revision C with spare cell groups
=============================================

Revision F is revision C's sources, constraints and limits at 943 ps in
release 1.0's sector floorplan, with spare cell groups that the layout flow
places after global placement (*Cardston-RBC plan*, Revision F). The levels
``rbc_lane_f`` and ``rbc_top_f`` come from the same make templates and layout
scripts as revision C, with a settings file a level (flow/rbc_lane/revf.tcl,
flow/rbc_top/revf.tcl) and the insertion script flow/spares.tcl. No RTL
changed.

The figures come from builds at four threads (``make lane-f-final top-f-final
top-f-gds``) at the flow of commit 3f87e9c, then ``signoff run
signoff/rbc_lane_f.toml --record`` and ``signoff run signoff/rbc_top_f.toml
--record`` (rows committed in 55d0398), ``make lane-d-path-classes`` and
``top-d-path-classes`` with ``LEVEL_BUILD`` set to revision C's and revision
F's builds and ``STAGES="3_place 4_cts 6_final"``, ``make power-tables-f``,
``make check-spares-f`` and the other own checks of revision F, and ``make
handoff SETS=revf`` with ``make handoff-timing-revf``. Release 1.5's
clean-clone run repeats the build and the sign-off (run *release-1.5*).

Spare insertion and coverage
----------------------------

Each group is twelve cells in one row (the plan's kinds), FIRM, with gates
and ties dont_touch from insertion and the flop dont_touch from the end of the
tree. The cover works on the registers as global placement leaves them, so
the counts differ from the plan's estimate on revision C's legal placement
(11 and 18).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``rbc_lane_f``
     - ``rbc_top_f``
   * - Registers of the level's own logic
     - 1,522 (``clk``)
     - 2,804 (2,626 ``clk``, 178 ``pclk``)
   * - Groups
     - 12 ``clk``
     - 21: 3 ``pclk`` (cover radius shrunk to 16.0 um) and 18 ``clk``
   * - Spare cells
     - 144, 15.6 um2 of cells
     - 252, 27.3 um2 of cells
   * - Worst register to a group's centre, final database
     - 19.63 um (a scan register to g00), target 20 um
     - 18.85 um (an event FIFO register to g11), target 20 um
   * - Closest two group centres
     - 20.9 um (g05 and g08)
     - 24.0 um (g16 and g20)
   * - Spare flops by chain
     - 4, 3, 2 and 3 in chains 0 to 3 (chains of 384, 383, 384 and 383
       flops, against 381, 380, 381 and 380 in revision C)
     - 8 in chain 16, 10 in chain 17, the three ``pclk`` flops in chain 18
       (1,318, 1,318 and 171 flops, against 1,309, 1,309 and 168)

Where the groups stand, with the registers within 20 um of each by unit
(the final DEF, read by a short script beside the spare map):

- lane: g00, g06, g07 and g10 in the south band among the scan's
  registers (283 to 453 each); g01 and g09 in bank 0 and 2's channel with
  the ingress, the accumulate loop and the scan; g05 in bank 1 and 3's
  channel beside the loop's and the scan's cells; g08 in the east margin;
  g02, g04, g11 and g03 up the bus register strip on the west edge, g03 at
  its north end with 76 bus registers;
- top: g00 to g02 (``pclk``) among the APB registers (221 to 309 each);
  g03, g04, g08, g10 and g11 in the crossbar; g07 and g14 beside the event
  FIFO, with FIFO and crossbar registers; g05, g06 and g18 at the output buffer and reader; g09, g12,
  g13, g15, g16, g17 and g20 in the corridor rows under the lanes, with
  tile control, the crossbar's northern registers and the lane-side
  registers; g19 for one output reader
  register between the output memories, 16.4 um from its register since the
  group fits nowhere nearer.

The first insertion ran the greedy cover alone. It gave 13 groups in the
lane, and three of them stood a row or two from an earlier group (at
(2.48, 69.39) and (2.43, 68.31) um in the bus strip, at (63.56, 52.38) and
(63.56, 49.95), and at (18.63, 48.60) and (19.55, 50.22)): a late pick
covered a few registers at the edge of an earlier pick's reach. The cover now
drops any group whose registers all lie in reach of the others, then moves
each group to the register farthest from the other groups among those that
still reach every register it alone covers, and drops again. The lane then
took 12 groups with no two centres nearer than 20.9 um, and the top 21 (19
before the change: its counts move with the positions that the spread gives
the three ``pclk`` groups, which then cover fewer ``clk`` registers). The
plan's target holds at both levels, with 0.37 um and 1.15 um to spare.

Placement by path class beside revision C
-----------------------------------------

Worst setup slack at SS in ps, after placement (ideal clocks), the tree and
routing (extracted); no endpoint fails at any stage or corner.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Lane class
     - C placed
     - F placed
     - C tree
     - F tree
     - C routed
     - F routed
   * - Accumulate loop
     - 106.6
     - 96.5
     - 87.5
     - 99.5
     - 106.2
     - 109.2
   * - Read data
     - 98.0
     - 86.8
     - 67.1
     - 82.9
     - 90.9
     - 80.8
   * - Scan sums
     - 101.8
     - 119.4
     - 70.2
     - 85.5
     - 79.6
     - 82.1
   * - Memory inputs
     - 267.4
     - 242.6
     - 221.5
     - 235.2
     - 205.0
     - 224.5
   * - Port paths
     - 134.2
     - 134.9
     - 102.4
     - 65.3
     - 97.6
     - 80.5
   * - Other
     - 394.8
     - 395.4
     - 381.9
     - 375.5
     - 383.3
     - 332.9

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Top class
     - C placed
     - F placed
     - C tree
     - F tree
     - C routed
     - F routed
   * - FIFO count
     - 162.7
     - 160.4
     - 70.5
     - 86.7
     - 90.8
     - 95.7
   * - Crossbar room check
     - 184.9
     - 170.6
     - 164.8
     - 149.4
     - 163.7
     - 147.5
   * - Output reader gates
     - 241.6
     - 245.1
     - 35.9
     - 83.1
     - 52.5
     - 97.9
   * - Lanes' pins
     - 68.0
     - 67.8
     - 42.9
     - 46.1
     - 72.2
     - 65.9
   * - Port paths
     - 158.2
     - 178.2
     - 76.7
     - 101.9
     - 54.2
     - 59.3
   * - Memory inputs
     - 277.9
     - 270.9
     - 165.0
     - 190.3
     - 176.2
     - 174.4
   * - Other
     - 108.3
     - 101.8
     - 82.3
     - 82.2
     - 96.7
     - 92.2

The spares move the placement a little and nothing more: every class keeps
tens of picoseconds at every stage. Placed utilization is 57% in both lanes
(design area 3,462 and 3,477 um2) and 65% at both tops (30,948 and 30,973
um2), from each level's placement log.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``rbc_lane_c``
     - ``rbc_lane_f``
     - ``rbc_top_c``
     - ``rbc_top_f``
   * - Verdict
     - PASS
     - PASS, 28 passed
     - PASS
     - PASS, 29 passed
   * - Setup at SS, hold at SS and FF
     - +86.3, +10.1 ps
     - +86.9, +14.6 ps
     - +56.8, +13.0 ps
     - +64.4, +12.2 ps
   * - Power on the workload (estimate)
     - 42.88 mW
     - 42.87 mW
     - 194.57 mW
     - 194.92 mW
   * - Cell area, wire length
     - 1,221.1 um2, 76,630 um
     - 1,234.8 um2, 77,010 um
     - 1,727.7 um2, 108,321 um
     - 1,814.3 um2, 109,447 um
   * - Workload cycles and pixel rate
     - 2,389, 15.769
     - 2,389, 15.769
     - 5,169, 62.119
     - 5,169, 62.119

Revision C's figures are its recorded rows (run *release-1.2*, rebuilt
byte-identical since). Revision F's own checks all pass: flat timing +65.2 ps
setup at SS and +12.0 ps hold at FF, the scan shift through every chain with
the spare flops, the four-state runs, SLVT 0%, the drop sum 1.542% on VSS (lane
0.31% on VDD, top 1.26% on VSS), the floorplan and release 1.0's floorplan in F's placed
DEFs (593 lane and 849 top items), and the spare check at both levels. The
``revf`` set times within 1.048 ps of the sign-off.

Power
-----

From ``make power-tables-f`` (the sign-off's per-instance power, TT, the
workload):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``rbc_lane``, C and F
     - ``rbc_top``, C and F
   * - Memories
     - 37.99 and 37.99 mW
     - 18.66 and 18.64 mW
   * - Memory clock gates
     - 0.15 and 0.15 mW
     - 0.06 and 0.06 mW
   * - Clock tree (buffers and other gates)
     - 0.95 and 0.93 mW (60 and 57 cells)
     - 1.15 and 1.49 mW (190 and 226 cells)
   * - Spare cells
     - none and 0.0154 mW (0.036%)
     - none and 0.0236 mW (0.012%), 0.0852 mW with the four lanes' (0.044%)
   * - Other logic
     - 3.79 and 3.79 mW
     - 3.18 and 3.22 mW
   * - Total
     - 42.88 and 42.87 mW
     - 194.57 and 194.92 mW

The spares take leakage and the spare flops' clock pin power: about 1.3 uW a
flop, and nothing that counts for a tied gate. The cost that shows is the
top's tree: its clock buffers rose from 112 to 148 (32.8 to 41.8 um2) for 21
spare flops, several of them alone in the corridor rows or beside the output
memories, and its clock power by 0.34 mW. The lane's tree came out three
buffers smaller. Both levels stay far under revision C's power goals (50.39
and 225.56 mW).

What failed and its fix
-----------------------

- The greedy cover alone set groups beside earlier ones (above); reverse
  delete and the spread fixed it.
- The spare check's first run failed every group and every chain, both faults
  of the check: it compared the group's kinds as text with the settings'
  line breaks, and its chain trace stopped at the hold buffers that repair
  puts between a flop and the next scan input. It now compares lists and
  follows buffers, inverters and delay cells, breadth first, up to eight
  cells.
- ``rbc_top_f``'s first sign-off (the 19-group layout) failed ``levels`` and
  ``record``: the lane's run had not recorded its row, so the lane's whole
  run was not a pass. Both runs with ``--record`` passed.
- No allow entry, pending row or ECO was needed.
