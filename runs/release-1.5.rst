Release 1.5
===========

Release 1.5 is commit 42725fc. It adds revision F, revision C with spare cell
groups designed in for metal-only changes (run *revision-f*), and keeps every
earlier level. ``make signoff`` ran once in a fresh clone of that commit,
beside the project's sibling folders so that the sign-off's lock check could
read its reference, with an empty build folder and an empty home, in
97 min 44 s, and ended with exit 0. It built and signed off release 1.0's
lane and top, the ECO levels and revisions B to F, checked the rebuilt
revision F against the committed checksums before F's sign-off, wrote the
seven hand-off sets and ran the own checks. Then ``signoff run
signoff/NAME.toml --release`` ran on ``rbc_lane_f`` and ``rbc_top_f`` in the
same clone, one after the other, and ``make own-check-cases`` after them. The
commits after 42725fc change documents, run records and the CI script (a step
whose bench fails to start with "Text file busy" runs once more,
*Cardston-RBC verification*, Continuous integration).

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
     - PASS, 80 items (both DEFs, 34 lane and 42 top GDS layers)
     -
   * - ``rbc_lane_f``, ``rbc_top_f``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Hand-off
     - 155 files as listed, seven sets timed within 1.5 ps of sign-off
     - largest differences 0.578 (frozen, eco), 0.731 (revb), 1.294 (revc),
       0.517 (revd), 0.440 (reve) and 1.048 ps (revf)
   * - Own checks
     - 57 passed, 0 failed
     -

.. list-table:: Release runs
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_lane_f``
     - SIGNOFF PASS, 29 passed
   * - ``rbc_top_f``
     - SIGNOFF PASS, 30 passed

Excerpt of the top's release run::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_f: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0's levels, its ECO and revisions B to E are byte-identical to the
builds of release 1.4's clean clone: synthesized netlists, every stage's DEF,
final netlists, SPEF and GDS, and the lanes' LEF and Liberty views, 125 files
compared by ``sha256sum``, all equal. Their sign-off figures are those of
releases 1.2 to 1.4. Revision F's final DEFs, GDS and spare records equal
those of the working build of run *revision-f*.

.. list-table:: Revision F in the same run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold at the worst corner
     - +86.9 ps, +14.6 ps
     - +64.4 ps, +12.2 ps
   * - Flat timing, func SS setup, FF hold
     -
     - +65.2 ps, +12.0 ps
   * - Spare groups, worst register to a group's centre
     - 12, 19.63 um
     - 21 (3 ``pclk``), 18.85 um
   * - IR drop, worst rail (estimate)
     - 0.310%
     - 1.255%, sum 1.542%
   * - Power on the workload, as sign-off counts it (estimate)
     - 42.87 mW (limit 50.39)
     - 194.92 mW (limit 225.56)
   * - Workload cycles, pixels a cycle
     - 2,389, 15.769
     - 5,169, 62.119, pass-through 4 cycles
   * - Synthesized cells, SLVT
     - 6,392, 0%
     - 7,132, 0%

The figures equal those of run *revision-f*, and each level's ``record``
check compared them with runs/signoff.csv and passed. Excerpt of the spare
check in the same run::

  Spare reach: 2804 registers, worst 18.85 um (u_fifo.stored\[5\]$_SDFFE_PP0P_ to group g11), target 20.0 um
  Spare groups: 21 of 12 cells, 21 spare flops, read from build/rbc_top_f/6_final.odb
  Spare check: PASS

``make own-check-cases`` then passed 28 of 28 in the same clone: each own
check failed on its bad input, the six new cases of revision F among them (a
spare moved a site, a spare input untied, a group missing from the record, a
spare map with a spare marked used, a spare map generator given a used spare
and a removed one, and the layout checksums of a lane with one cell moved a
site).

A clean-clone CI run of f78e241 passed 30 of 30 steps in 11 min 18 s beside
this ``make signoff``. An earlier one, of 42725fc, passed 29 and failed one:
the sign-off command could not start one of ``rbc_top_c``'s mutant benches
("Text file busy"), which led to the CI script's one rerun of such a step.
