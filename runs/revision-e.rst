Revision E: revision C in the 200 x 240 um slot
===============================================

Revision E is revision C's sources at 943 ps in a floorplan of its own, for a
slot of at most 200.0 x 240.0 um. The levels ``rbc_lane_e`` and ``rbc_top_e``
come from the same make templates and layout scripts as the other levels,
with a settings file a level (flow/rbc_lane/reve.tcl, flow/rbc_top/reve.tcl)
and the lane's constraints (constraints/rbc_lane_e.func.sdc, bus budgets of
555 and 415 ps). The top keeps revision C's constraints. No RTL changed, so
eco/reve/ holds no patch.

The figures come from builds at four threads in one working tree (``make
lane-e-final``, ``make top-e-gds``, ``make bump-sources-e``), then ``signoff
run signoff/rbc_lane_e.toml --record`` and ``signoff run
signoff/rbc_top_e.toml --record``, ``make lane-e-memory-timing``,
``top-e-memory-timing``, ``lane-e-congestion``, ``top-e-congestion``, ``make
lane-d-path-classes`` and ``top-d-path-classes`` with ``LEVEL_BUILD`` set to
revision C's and revision E's builds, ``make power-tables-e``, the own checks
of revision E and ``make handoff SETS=reve`` with ``make
handoff-timing-reve``. Release 1.4's clean-clone run repeats the sign-off
(run *release-1.4*).

Outline against the derivation
------------------------------

The first synthesis of ``rbc_lane_e`` gave 6,390 cells of 951.5 um2 by their
LEF outlines (revision C's 6,392 cells and 951.7 um2), and the outline was
fixed from it before the first layout (*Cardston-RBC plan*, Revision E).
What was built equals the derivation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derived
     - Built (``make check-slot-e``, ``check-lane-start-e``)
   * - Lane
     - 36.864 x 179.820 um, 642 sites x 658 rows
     - 36.864 x 179.820 um, 642 x 658, 51.93% (52.01% at 657 rows)
   * - Top die
     - 186.624 x 238.680 um
     - 186.624 x 238.680 um, 44,543.4 um2 (slot 200 x 240, goal 46,000)
   * - Lanes
     - x 4.032 + k x 47.232, y 56.640
     - the same, channels 10.368 um
   * - Corridor above the output memories
     - 17 rows
     - 17 rows, 49.95 to 54.54 um
   * - Placed utilization
     - lane about 55%, top about 57.5%
     - lane 55.5%, top 54.7% (``make check-floorplan-e``)

The first placement
-------------------

Without the read-pin region the placer put the loop's cells beside bank 0
(the write registers at y 148 um, over 100 um from bank 3's read pins), and
the lane still met with room: the loop +110.4 ps and read data +96.6 ps after
placement, and +72.3 ps worst after routing, with no router violation. With
the loop's and scan's shared cells held at the read-pin midpoint (DR20), the
region's fill decided the routing:

.. list-table:: Lane, read-pin region against routing (setup at SS after routing, ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Region
     - Router violations
     - Loop
     - Read data
     - Worst
   * - none
     - 0
     - +97.2
     - +74.9
     - +74.9
   * - loop cells alone, filled to 50%
     - 0
     - +97.3
     - +99.4
     - +66.9
   * - loop and scan cells, filled to 50%
     - 118
     - not routed
     - not routed
     - not routed
   * - loop and scan cells, filled to 30%
     - 205
     - not routed
     - not routed
     - not routed
   * - loop and scan cells, filled to 15% (kept)
     - 0
     - +128.8
     - +75.4
     - +71.5

The violations sat in the bank channels between y 55 and 125 um, on M2 to M5
at the macros' pin edges, where the read data of all four pairs runs to the
region. At 15% the region takes about 21 um of bank 2's channel, and the 156
cells spread enough for the channel's pins. One run, with the 50% region and
before the scan enable target, had routed clean (loop +125.3 ps), so 50% lay
at the edge. The router's time limit did not help: with ``-droute_time_limit
1800`` it stopped after the same two rounds with 205 violations.

Setup at SS by path class, revision C beside revision E (ps):

.. list-table:: Lane
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - C placed
     - E placed
     - C tree
     - E tree
     - C routed
     - E routed
   * - Accumulate loop
     - +106.6
     - +123.2
     - +87.5
     - +100.2
     - +106.2
     - +128.8
   * - Read data
     - +98.0
     - +89.4
     - +67.1
     - +85.3
     - +90.9
     - +75.4
   * - Scan sums
     - +101.8
     - +101.8
     - +70.2
     - +77.0
     - +79.6
     - +88.7
   * - Memory inputs
     - +267.4
     - +187.0
     - +221.5
     - +142.6
     - +205.0
     - +135.4
   * - Port paths
     - +134.2
     - +117.4
     - +102.4
     - +96.3
     - +97.6
     - +71.5

.. list-table:: Top
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - C placed
     - E placed
     - C tree
     - E tree
     - C routed
     - E routed
   * - FIFO count
     - +162.7
     - +150.4
     - +70.5
     - +55.6
     - +90.8
     - +89.3
   * - Crossbar room check
     - +184.9
     - +162.3
     - +164.8
     - +92.2
     - +163.7
     - +109.5
   * - Output reader gates
     - +241.6
     - +215.5
     - +35.9
     - +76.1
     - +52.5
     - +54.4
   * - Lanes' pins
     - +68.0
     - +151.5
     - +42.9
     - +55.0
     - +72.2
     - +56.3
   * - Port paths
     - +158.2
     - +187.1
     - +76.7
     - +81.3
     - +54.2
     - +57.4
   * - Memory inputs
     - +277.9
     - +334.6
     - +165.0
     - +235.6
     - +176.2
     - +219.1

The lane's worst routed path is now a bus bit, ``pt_in[253]`` to its register
near the north end of the west strip (+71.5 ps), since the column puts the
bus's northern bits 140 um from the clock's entry. The memory inputs lose
about 70 ps against revision C, because the writes to the northern pairs run
the length of the column, and keep over 135 ps.

Global route
~~~~~~~~~~~~

``make lane-e-congestion`` and ``top-e-congestion`` repeat the global route of
the routing stage on the clock-tree database. The lane overflowed by 8 tracks
in all (revision C 29). Between the
macros, where the bank channels lie, M3 and M5 are 37.8% and 38.9% used
against revision C's 23.8% and 25.8%. The top had no overflow (revision C
none); its corridor above the strip's memories used 28.3% of M2 and 26.3% of
M6, and the strip under the lanes 31.3% of M2.

Scan enable
~~~~~~~~~~~

With 10 cycles for ``scan_en`` the flow's final reports give the lane's
worst ``scan_en`` path +7,615.4 ps and the top's +7,989.9 ps against those
cycles, and no repair worked on its speed. The tree is built for slew and
fanout alone.

Memory timing and the lane's clock
----------------------------------

``make lane-e-memory-timing`` and ``top-e-memory-timing``, after routing:

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - Revision C
     - Revision E
   * - Lane memory clock pins against the registers around them, SS
     - −10.9 to +15.3 ps
     - −80.2 to −0.4 ps
   * - Lane gate enables, worst setup at SS
     - +285.4 ps
     - +185.5 ps
   * - Lane memory inputs, worst hold at FF
     - +31.8 ps
     - +37.5 ps
   * - Lane register clock, mean and spread at SS
     - 137.6 ps, 32.7 ps
     - 179.8 ps, 97.1 ps with the macro pins (flops alone 156.7 to 208.3 ps)
   * - Top memory clock pins against the registers around them, SS
     - −18.2 to −14.3 ps
     - −26.4 to −7.3 ps
   * - Top FIFO pop to read enables, setup at SS
     - +277.0 ps
     - +319.0 ps
   * - Top memory inputs, worst hold at FF
     - +17.4 ps
     - +14.8 ps

The lane's tree is taller: its mean insertion is 42 ps more than revision
C's, and the flops spread from 156.7 ps in the band to 208.3 ps at the north
end of the bus strip. The memory clocks come early, bank 3's set B read clock
80 ps before its registers, which gives the read data of the southern pairs
time and the macro inputs hold, and costs the memory inputs setup. At the top
the lane registers arrive 30 ps before the top's own (revision C within
3 ps), within sign-off's skew bar at the port registers.

Port buffer
-----------

The first routed top failed sign-off on one item::

  FAIL  electrical   12 of 13 items passed, 43 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair after the clock tree had removed the buffer in front of the
reset synchronizers. The top's routing stage now puts a buffer back on any
input port that drives logic directly, after its repair (``buffer_bare_inputs``
in flow/rbc_top/config.tcl). It finds none on the earlier tops, whose layouts
are unchanged.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``rbc_lane_e``
     - ``rbc_top_e``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS, hold
     - +77.9 ps, +12.8 ps
     - +55.4 ps, +13.7 ps
   * - Flat timing, func SS setup, FF hold
     -
     - +66.9 ps, +12.6 ps
   * - IR drop, worst rail (estimate)
     - 0.351% (VSS)
     - 1.402% (VSS), sum 1.754%
   * - Power on the workload, as sign-off counts it (estimate)
     - 42.95 mW (revision C 42.88)
     - 195.07 mW (revision C 194.57)
   * - Workload cycles, pixels a cycle
     - 2,389, 15.769
     - 5,169, 62.119, pass-through 4 cycles
   * - Synthesized cells, SLVT
     - 6,390, 0%
     - 7,258, 0%
   * - Die
     - 36.864 x 179.820 um
     - 186.624 x 238.680 um, 44,543 um2

The own checks of revision E passed: flat timing in both modes at SS and FF,
scan shift through the lane's 4 and the top's 19 chains, the four-state runs,
SLVT share, the drop sum, the outline, the floorplan targets, the slot and the
lane's start. Each new check failed on its bad input. ``make
handoff-timing-reve`` timed the set within 0.440 ps of sign-off.

Not checked
~~~~~~~~~~~

- The bump pattern on the new slot, which chip integration must confirm.
- No ECO stage ran, since nothing failed after routing.
- The region's fill was chosen among four fills by routing, not derived.
