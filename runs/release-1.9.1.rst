Release 1.9.1
=============

Release 1.9.1 is commit c755cb3. It gives revision C's top an ECO on its
routed database that sets the crossbar's head gate (``u_xbar.u_head_gate.u_icg``)
in the LVT flavour of its cell, so that hand-off set ``revc`` times within
1.5 ps of the sign-off again (run *revc-reference*, *Cardston-RBC
integration*, Constraints). Release 1.9's ``make signoff`` had failed that one
own check, 1.661 ps apart on the top's functional FF setup. Every other level
is unchanged. ``make signoff`` ran once in a fresh clone of c755cb3, beside
the project's sibling folders so that the sign-off's lock check could read its
reference, with an empty build folder and an empty home.

The change
----------

A top level now takes an ECO script on its routed database where its make
files name one (``LEVEL_ROUTE_ECO``). Its stage reads 5_route.odb and writes
5_eco.odb, and the final stage reads the database that ``ROUTED`` names.
Revision C's top names flow/rbc_top/revc_eco.tcl, which checks that the new
master shares the old one's footprint and pin shapes and that every pin keeps
its net, and swaps the one cell. No wire changes: the final DEF differs from
release 1.9's in that cell's line alone, and the SPEF in its four pin lines.
The final stage's script changed for every top. Every other top's layout
files came out byte-identical to release 1.9's.

Before the release run, revision C's top was signed off once in the working
build with ``--record``, and runs/signoff.csv took its figures:

.. list-table:: Record row of rbc_top_c before and after (runs/signoff.csv)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Setup
     - Hold
     - Power
     - Verdict with ``--record``
   * - +81.267 → +81.314 ps
     - +13.041 → +12.974 ps
     - 194.919 → 194.92 mW
     - PASS, 29 passed

Release run
-----------

``make signoff`` in the clean clone of c755cb3 with an empty home took
136 min 54 s, beside the CI run of 0c81be3 and a release run of revision C's
top for part of its time. It ended with exit 0.

.. list-table:: make signoff
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Verdict
     - Open
   * - ``rbc_lane``, ``rbc_top``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - ``rbc_lane_eco``
     - SIGNOFF OPEN, 29 passed
     - goals: the ECO touches 5.68% of the lane's cells against 3%
   * - ``rbc_top_eco``
     - SIGNOFF OPEN, 29 passed
     - frozen: refused by the command (signoff 1.6d), since the ECO top equals
       its start; levels: the ECO lane is not signed off
   * - ``rbc_lane_b`` to ``rbc_lane_e``, ``rbc_top_b`` to ``rbc_top_e``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Rebuilt revision F against handoff/revf/checksums.txt
     - PASS, 80 items
     -
   * - ``rbc_lane_f``, ``rbc_top_f``
     - SIGNOFF PASS, 29 and 31 passed
     - the top's frozen check against release 1.5's layout among them
   * - ``rbc_lane_g``, ``rbc_top_g``
     - SIGNOFF PASS, 30 and 31 passed
     -
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed
     -
   * - Hand-off
     - 192 files as listed; every set timed within 1.5 ps of sign-off
     - largest differences: 0.650 (frozen, eco), 0.731 (revb), 0.600 (revc),
       0.874 (revd), 0.532 (reve), 1.048 (revf), 1.231 (revg) and 1.231 ps
       (revh)
   * - Own checks
     - 78 passed, 0 failed
     - ``check-revh-mutants`` killed 16 of 17
   * - Memory derate
     - PASS, 17 levels, each lane level's misses matched by its pending row
     - the same margins as the working build's, line for line

Revision C's top in the clone:

- sign-off: setup +81.3 ps, hold +13.0 ps (+12.974), 194.92 mW, static drop
  1.25%, the record within its bounds;
- hand-off: ``clk`` reference ``u_xbar.g_lane[2].g_bank[0].g_entry[0].stored[1]``,
  0.76 ps off, with the register nearest the mean behind an entry gate at SS,
  TT and FF; ``make handoff-timing-revc`` passed within 0.600 ps (TT setup,
  210.242 against 210.842 ps; FF setup 266.557 against 266.088 ps);
- flat timing: setup at SS +68.8 ps, hold at FF +13.0 ps;
- memory paths at the kit's ratio: +76.1 ps at least, on the FIFO's read data
  into ``u_xbar.head_count[10]``, behind the head gate.

The clone's 149 layout files (synthesized and final netlists, every stage's
DEF, the SPEF and GDS) are byte-identical to those of the working build in
which the record run and the release run below were made. Against release
1.9's clone, 144 are byte-identical, and the other five are revision C's
top's: the new 5_eco.def and the four final files.

The release run (``signoff run signoff/rbc_top_c.toml --release``) ran in the
working build once the clean clone's sign-off runs had ended: SIGNOFF PASS,
30 passed (5 min 53 s), setup +81.3 ps, hold +13.0 ps, 194.92 mW, 5,169
cycles::

  PASS  slack        42 of 42 items passed, 51 s
  PASS  bench        16 of 16 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 292 s
  PASS  ir           2 of 2 items passed, 315 s
  PASS  drc          3 of 3 items passed, 348 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The frozen check of ``rbc_top_eco`` was tried again with signoff 1.6d
(``--only frozen``) and was refused as before: ``frozen.start is the final
layout itself``.

``make own-check-cases`` in the working build of 0c81be3, whose layouts equal
the clone's: 54 passed, 0 failed (5 min 56 s).

The CI run of 0c81be3 (``.ci/run`` in a clean clone, empty home) passed 52 of
52 steps in 11 min 45 s beside this release run, and that of 4742161, whose
changes after it are documents and run records, 52 of 52 in 10 min 21 s on an
idle machine.

What was not checked
--------------------

- The ECO's effect on the clock reference was timed on the hand-off's own
  files and parasitics and confirmed by ``make handoff-timing-revc`` against
  the sign-off. No other hand-off set changed, and their references are
  release 1.9's.
- Revision H's hand-off notes still give the reference offsets of its first
  layout (``pclk`` 4.19 ps); the set's are 1.00 and 1.36 ps (run
  *release-1.9*). Revision E's lane ``clk`` reference is 1.77 ps off and moves
  no slack by more than 0.25 ps. Neither was changed here.
- What run *release-1.9* lists as not checked holds as before.
