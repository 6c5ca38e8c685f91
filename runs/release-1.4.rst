Release 1.4
===========

Release 1.4 is commit 8c96d21. It adds revision E, revision C laid out again
for a slot of at most 200 x 240 um (run *revision-e*), and keeps every
earlier level. ``make signoff`` ran once in a fresh clone of that commit,
beside the project's sibling folders so that the sign-off's lock check could
read its reference, with an empty build folder and an empty home, in
85 min 53 s, and ended with exit 0. It built and signed off release 1.0's
lane and top, the ECO levels and revisions B to E, wrote the six hand-off sets
and ran the own checks. Then ``signoff run signoff/NAME.toml --release`` ran
on ``rbc_lane_e`` and ``rbc_top_e`` in the same clone, one after the other,
and ``make own-check-cases`` after them. The commits after 8c96d21 change
only documents and run records.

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
   * - ``rbc_lane_b`` to ``rbc_lane_d``, ``rbc_top_b`` to ``rbc_top_d``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - ``rbc_lane_e``, ``rbc_top_e``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Hand-off
     - 132 files as listed, six sets timed within 1.5 ps of sign-off
     - largest differences 0.578 (frozen, eco), 0.731 (revb), 1.294 (revc),
       0.517 (revd) and 0.440 ps (reve)
   * - Own checks
     - 47 passed, 0 failed
     -

.. list-table:: Release runs
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_lane_e``
     - SIGNOFF PASS, 29 passed
   * - ``rbc_top_e``
     - SIGNOFF PASS, 30 passed

Release 1.0's levels, its ECO and revisions B to D are byte-identical to the
builds of release 1.3.1's clean clone: synthesized netlists, every stage's
DEF, final netlists, SPEF and GDS, and the lanes' LEF and Liberty views,
103 files compared by ``sha256sum``, all equal. Their sign-off figures are
those of releases 1.2, 1.3 and 1.3.1.

.. list-table:: Revision E in the same run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold at the worst corner
     - +77.9 ps, +12.8 ps
     - +55.4 ps, +13.7 ps
   * - Flat timing, func SS setup, FF hold
     -
     - +66.9 ps, +12.6 ps
   * - Die
     - 36.864 x 179.820 um, 51.93% at the first synthesis
     - 186.624 x 238.680 um, 44,543 um2 (slot 200 x 240, goal 46,000)
   * - IR drop, worst rail (estimate)
     - 0.351%
     - 1.402%, sum 1.754%
   * - Power on the workload, as sign-off counts it (estimate)
     - 42.95 mW (limit 50.39)
     - 195.07 mW (limit 225.56)
   * - Workload cycles, pixels a cycle
     - 2,389, 15.769
     - 5,169, 62.119, pass-through 4 cycles
   * - Synthesized cells, SLVT
     - 6,390, 0%
     - 7,258, 0%

The figures equal those of run *revision-e*, and each level's ``record``
check compared them with runs/signoff.csv and passed. Excerpt of the top's
release run::

  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rbc_top_e: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make own-check-cases`` then passed 22 of 22 in the same clone: each own
check failed on its bad input, the four new checks of revision E (outline,
floorplan, slot and the lane's start) among them.
