Lane ECO: the overflow change laid into the signed-off lane
===========================================================

The overflow change (form E of *Overflow change: size of the ECO*) reaches the
lane as an ECO on the signed-off routed database ``build/rbc_lane/6_final.odb``.
``make lane-eco`` synthesizes the patched RTL, computes the change against the
routed netlist, lays it into the database and writes the ECO lane to
``build/rbc_lane_eco``. Its sign-off configuration is
``signoff/rbc_lane_eco.toml``. Every figure below comes from the build of
commit d2c524e with this stage's files added (``make lane-eco``,
``make eq-lane-eco``, ``make lane-eco-slack``, ``make check-scan-shift-eco``
and ``signoff run signoff/rbc_lane_eco.toml -j 4 --record``). A clean
rebuild of ``build/rbc_lane_eco`` gave byte-equal DEF, netlist and GDS in
38 s.

How the stage works
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - ``1_synth.v``
     - The patched RTL of ``build/eco/tree`` (``make eco-tree``) through the
       project's synthesis script, in a working folder of its own whose
       synthesis stages later guide the equivalence check.
   * - ``2_change.tsv``
     - ``flow/eco/count_change.py`` against ``build/rbc_lane/6_final.v``. It
       writes the change as one edit a line: new cells with their masters and
       pins on frozen or new nets, rewired register data pins and removed
       cells. A new register's clock pin is marked, since the layout hangs it
       on a leaf of that clock's tree.
   * - ``3_place.odb``
     - Removes the dead cells (none here), creates and connects the new cells
       (new registers as scan flops of the same drive), rewires the 68 changed
       registers, places each new cell at the mean of the pins that its nets
       join, and legalizes them with every other cell LOCKED. It then stitches
       the new flops into the chains, hangs them on clock leaves, restores the
       fillers under their own names wherever no new cell took their sites,
       destroys the wires of every net whose pins changed and routes those
       nets in an incremental global route.
   * - ``4_route.odb``
     - Detailed route. The router keeps the sound wires of the signed-off lane.
   * - ``5_repair.odb``
     - Setup and hold repair on the extracted routes, confined to the change:
       every signed-off cell and every net that the change did not touch is
       held dont_touch. The repaired cells are legalized with the others
       LOCKED, and only the nets whose pins changed are routed again.
   * - ``6_final``
     - Database, DEF, netlist, SPEF and GDS, the timing reports of both modes,
       and the views (LEF, and Liberty at SS, TT and FF, each from a session
       with one corner loaded, by ``flow/rbc_lane/views.tcl`` with
       ``BUILD_DIR`` set to the ECO folder).

Each step saves its database and is keyed on the content of its inputs, so a
change to one script redoes that step and those after it. The whole stage ran
in under a minute on four threads, most of it in the two detailed routes
(12 s and 5 s).

Scan chains
-----------

The 60 new flops are scan flops on the lane's chains. Left off the chains,
they and the 361 gates that feed them would be untestable, which a chip team
would not accept for a block that is built four times. Each flop goes in
ahead of the nearest flop of a chain and shares its scan enable net and, where
that leaf belongs to its own clock, its clock leaf. Each chain takes an even
number of them, so that its end cell keeps the chain's polarity and no end
cell changes::

  Scan chain 0: 366 flops, ..., ends in BUFx2_ASAP7_75t_R (0 new)
  Scan chain 1: 375 flops, ..., ends in INVx1_ASAP7_75t_R (10 new)
  Scan chain 2: 398 flops, ..., ends in BUFx2_ASAP7_75t_R (32 new)
  Scan chain 3: 383 flops, ..., ends in INVx1_ASAP7_75t_R (18 new)

The chains cost 12 cells, the delay cells that hold repair put on the new
shift links. ``make check-scan-shift-eco`` shifts through all four chains of
the ECO netlist with these lengths and passes. Against the signed-off lane's
lengths (``make check-scan-shift-eco-case``) it fails on chains 1 to 3, as it
must. ``make check-scan-shift`` still checks the signed-off lane, which the
ECO leaves as it was.

The touched count
-----------------

Sign-off's frozen check compares the ECO lane's DEF with the signed-off one.
Fill and taps are not counted, and the restored fillers keep their names.

.. list-table:: Touched cells, from the frozen check of the whole run
   :header-rows: 1
   :widths: 40 15 45

   * - Kind
     - Cells
     - Of which
   * - Added
     - 435
     - 421 of the change (60 scan flops, 361 gates), 13 delay cells of hold
       repair, 1 buffer for far loads
   * - Removed
     - 0
     -
   * - Resized
     - 0
     -
   * - Moved
     - 0
     -
   * - Touched
     - 435
     - 5.68% of the signed-off lane's 7,654 placed cells, against 3%

The goal ``touched_pct`` fails at 5.68%, as the sizing foretold (421 cells of
logic against a budget of 229). Placement, repair and the scan chains added
14 cells to that. Two choices kept them few. Hold repair aims 6 ps past the
clock here, not the flow's 15. At 15 ps the repair spent 45 delay cells, most
of them on the new shift links, and at 6 ps 13, and either left the lane's
worst hold at 13.1 ps, because the repair pads ends that meet the margin
narrowly as well. Repair may change only the change's own cells and nets, so
no signed-off cell was resized or moved.

Timing of the loops
-------------------

Setup slack at SS in picoseconds, from ``flow/eco/loop_slack.tcl`` on each
routed database with its own parasitics (``make lane-eco-slack``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Signed off
     - ECO
     - Kept for the change
   * - accumulate (``write_value``, ``sat_event``)
     - 122.8
     - 63.5
     - 50
   * - read data (``word_sum``, new marks)
     - 104.0
     - 24.2
     -
   * - coverage (``covered``)
     - 225.1
     - 163.3
     - 50
   * - row carry and flags
     - 92.9
     - 93.4
     -
   * - rule (``px_data``)
     - 365.5
     - 353.6
     - 50

The accumulate loop first came out at 46.0 ps. Two causes stood out. The
overflow test reads the selected stored count at the output of an OR5x1
(``_04083_``) whose own load sits beside it, while the new loads lie 27 um
away beside the rest of the loop. That wire slowed the OR5x1 and the inverter
after it by about 50 ps on the signed-off path. On a path of the kept stages
under 50 ps, a buffer beside the driver now takes the change's loads whenever
they lie over 10 um away and more than twice as far as the net's own loads,
which happened once::

  Far loads: _04083_ drives 2 loads of the change up to 26.8 um away, its own within 0.4 um

The second cause is the repair's order. It works from the worst endpoint,
which is the read data stage's ``word_sum[103]``, a signed-off path that the
new overflow marks load and that this step holds, so it stopped before
reaching the loop. A second round repairs the accumulate,
coverage and rule endpoints alone, with every other endpoint set aside, and
took the loop to 63.5 ps. The read data stage keeps 24.2 ps by this timer
(45.6 ps by sign-off's) where it had 104.0. No slack is kept there for the
change, and buffers on those nets would cost cells that the count does not
have.

Before and after
----------------

.. list-table:: Whole sign-off runs of the signed-off lane and of the ECO lane
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Signed-off lane
     - ECO lane
   * - Setup slack at SS (worst mode)
     - +92.9 ps
     - +45.6 ps (``word_sum[103]``)
   * - Hold slack (worst corner and mode)
     - +12.4 ps
     - +12.9 ps
   * - Clock latency at SS, skew
     - 139.9 ps, 15.4 ps
     - 141.3 ps, 18.9 ps
   * - IR drop (worst net)
     - 0.34%, 2.35 mV
     - 0.34%, 2.35 mV
   * - Power on the workload
     - 62.9 mW
     - 63.0 mW
   * - Placed cells, cell area
     - 7,654, 1,154.7 um2
     - 8,089, 1,210.4 um2
   * - Utilization
     - 57.1%
     - 58.1%
   * - Router violations, DRC markers beyond stock rules
     - 0, 0
     - 0, 0 (20,830 in the rules that stock blocks break)
   * - Synthesized cells
     - 5,987
     - 6,422
   * - Coverage, mutants
     - 100%, 29 of 30 and 20 of 20
     - 100%, 28 of 30 and 20 of 20

``make eq-lane-eco`` proves the ECO netlist, without the scan outputs and with
``scan_en`` at 0, equal to the patched RTL (the equivalence checker: EQUIVALENT, exit 0), and
sign-off's equiv and rtl checks pass on it too.

Sign-off
--------

::

  PASS  frozen       5 of 5 items passed, 26 s
  PASS  slack        36 of 36 items passed, 80 s
  PASS  mutants      2 of 2 items passed, 297 s
  FAIL  goals        2 of 3 items passed, 0 s
          fail touched_pct: 5.6833 (at most 3)
  SIGNOFF FAIL rbc_lane_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the touched goal. The run wrote 15 figures of
``rbc_lane_eco`` to runs/signoff.csv.

Open and unchecked
------------------

- The touched share is 5.68% against 3%. The miss is accepted and stands in
  no pending row yet, so the verdict is FAIL rather than OPEN.
- A mutant in the new coverage logic survives the bench: bit 2 of the pixels
  of the first overflowed word held at 0 (``rbc_scan.sv`` line 216 of the
  patched tree). The bars allow it (28 of 30), but the overflow tests need a
  case in which pixel 2 of that word is covered only by the overflow.
- DRC ran on 36 of the die's 72 windows.
- The top with the ECO lane's views, and the flat timing and IR sum of both
  ECO levels, are not part of this run.
