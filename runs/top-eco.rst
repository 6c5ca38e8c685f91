Top ECO: the signed-off top on the overflow lane
================================================

``make top-eco`` takes the signed-off top (``build/rbc_top/6_final.odb``)
and puts the ECO lane's views from ``build/rbc_lane_eco`` under its four
lanes. The top's RTL is unchanged by the overflow change, so its own cells
change only where an endpoint misses its margin with the new views, and only
the nets that such a repair touches are routed again. The stage writes
``build/rbc_top_eco/6_final`` (database, DEF, netlist, SPEF) and a GDS with
the ECO lane's layout merged in. Its sign-off configuration is
``signoff/rbc_top_eco.toml``. The figures below come from the build of commit
3b65001 with this stage's files added: ``make top-eco``, the ECO variants of
the own checks, and ``signoff run signoff/rbc_top_eco.toml -j 4 --record``
after a whole run of the ECO lane on the same GDS and RTL.

How the stage works
-------------------

``flow/rbc_top_eco/eco.tcl`` reads the ECO lane's abstract into a library of
its own, because the placed top already holds a master named ``rbc_lane``,
checks that its outline and every pin shape match the placed lanes, and swaps
the four lanes over to it. It then times the top in the flow's functional
constraints on the frozen top's extracted parasitics, with the ECO lane's
Liberty at SS and FF. Repair starts only where setup misses 10 ps or hold
misses 5 ps. A repair round removes fill, repairs setup and then hold,
legalizes the new and resized cells with every signed-off cell LOCKED,
destroys the wires of the nets whose pins, cells or places changed, routes
those nets again (incremental global route, detailed route) and extracts. Up
to three rounds run in the functional mode, and one more in shift mode if the
chains miss hold. ``flow/rbc_top_eco/final.tcl`` then writes the final files,
extracts and reports both modes as the top's own final stage does. Each stage
and the GDS are keyed on the content of their inputs.

Result
------

The ECO lane's abstract equals the signed-off one, byte for byte, and its
timing views move the lane's boundary little::

  Lane abstract: 0 of 579 pins changed shape
  ECO timing before, mode func: setup 80.3 ps, hold 14.4 ps
  ECO timing before, mode shift: setup 660.2 ps, hold 14.4 ps
  ECO cells: none changed, every endpoint meets its margin on the ECO lane's views

The lane's clock insertion at SS went from 120.5 to 146.4 ps to 121.1 to
150.4 ps, which puts the lanes' registers at a mean of 266.7 ps against the
top's 266.4 ps (264.4 ps before). No endpoint of the top missed its margin,
so no cell changed. The ECO top's DEF, netlist and parasitics are equal to
the signed-off top's byte for byte (``cmp``), and its GDS differs only in the
lane's layout.

The repair rounds were run once on lane views whose arcs had been made worse
by hand (hold of ``ev_data[0]`` to ``ev_data[19]`` raised by 110 ps, clock to
``px_data[0]`` to ``px_data[7]`` by 540 ps at SS), to see that they work.
Setup went from -87.1 ps to +5.6, +9.2 and +10.7 ps in three rounds and hold
from -34.4 to +14.4 ps, with 102 cells added and 50 resized. Sign-off's frozen
check kept ports, pins, outline, logic and clock tree there, and failed on
placement: two resized buffers (``rebuffer32``, ``rebuffer39``) no longer fit
their sites and moved. A repair that resizes therefore needs those cells
under ``except`` in the configuration, with the reason.

.. list-table:: Signed-off top and ECO top, whole runs and own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Signed-off top
     - ECO top
   * - Setup slack at SS, worst mode
     - +87.7 ps
     - +87.7 ps
   * - Hold slack, worst corner and mode
     - +14.0 ps
     - +14.0 ps
   * - Flat timing, func SS setup and hold
     - +82.5 ps, +43.6 ps
     - +24.2 ps (in the lane, ``u_scan.word_sum[103]``), +43.3 ps
   * - Flat timing, func FF setup and hold
     - +264.6 ps, +14.4 ps
     - +266.1 ps, +14.4 ps
   * - Flat timing, shift SS and FF hold
     - +43.6 ps, +14.4 ps
     - +43.3 ps, +14.4 ps
   * - Bus hold at FF, ``pt_in`` to lane 0 and lane 3 to ``pt_out``
     - +19.6 ps, +65.3 ps
     - +20.8 ps, +66.1 ps
   * - Static IR drop at the bumps, VDD and VSS
     - 1.731%, 1.538%
     - 1.734%, 1.539%
   * - IR sum, lane and top (limit 3%)
     - 2.067% on VDD
     - 2.070% on VDD
   * - Power on the workload
     - 281.45 mW
     - 281.89 mW
   * - Placed cells at the top, cells in all levels
     - 10,197, 31,036
     - 10,197, 32,776

The flat setup slack at SS falls to +24.2 ps inside each lane, on the read
data stage that the lane ECO holds (run *lane-eco*), and no top path is among
the worst. The signed-off column is the whole run of ``signoff/rbc_top.toml``
and the flat timing of ``make check-flat-timing``, both on the same build.

Sign-off
--------

::

  ERROR frozen       0 of 1 items passed, 10 s
          error run: frozen.start is the final layout itself
  PASS  slack        42 of 42 items passed, 294 s
  PASS  ir           2 of 2 items passed, 526 s
  PASS  mutants      2 of 2 items passed, 892 s
  PASS  drc          3 of 3 items passed, 911 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail rbc_lane: build/signoff/rbc_lane_eco/report.json says OPEN [open: listed at the block's level]
  SIGNOFF FAIL rbc_top_eco (not signed off): 28 passed; failed: frozen; open: levels; not applicable: antenna, rebuilt, faults, record

Every other check passes, the bench with the overflow tests among them (16
items). The run wrote 18 figures of ``rbc_top_eco`` to runs/signoff.csv.

The own checks on the ECO design (``check-flat-timing-eco``,
``check-ir-sum-eco``, ``check-outline-eco``, ``check-floorplan-eco``,
``check-slvt-eco``) pass, and each case with its own input
(``check-flat-timing-eco-case``, ``check-outline-eco-case``,
``check-floorplan-eco-case``, ``check-slvt-eco-case``) fails as it must. The
IR sum reads both ECO levels' reports, and its case is the design's own
``check-ir-sum-case``.

Open and unchecked
------------------

- The frozen check refuses a start whose content equals the final layout, and
  the ECO top is the signed-off top unchanged. The check fails until the
  top changes or the item stands in the pending list with the reason.
- The levels check stays open while the ECO lane is open on its touched share
  (5.68% against 3%).
- ``make signoff`` in its new order (frozen levels, ECO levels, own checks on
  both) was not run from a clean clone. Its steps were run one by one on this
  build.
- Scan shift and the four-state check were not run on the ECO top. The top's
  chains are unchanged, and the ECO lane's chains are checked by
  ``check-scan-shift-eco``, which is not among the own checks.
- DRC ran on the windows that the command draws.
