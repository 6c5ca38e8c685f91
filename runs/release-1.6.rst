Release 1.6
===========

Release 1.6 is commit 3cae6ad. It adds revision G, the saturation count, the
read-only write error and ID 0x5242_4302 made in metal on revision F's
signed-off layout (run *revision-g*), and keeps every earlier level.
``make signoff`` ran once in a fresh clone of that commit, beside the
project's sibling folders so that the sign-off's lock check could read its
reference, with an empty build folder and an empty home, in 114 min 54 s, and
ended with exit 0. It built and signed off release 1.0's lane and top, the
ECO levels and revisions B to F, checked the rebuilt revision F against the
committed checksums, then built revision G on it (the checksums checked again
ahead of the ECO stage) and signed it off, wrote the eight hand-off sets and
ran the own checks. Then ``signoff run signoff/NAME.toml --release`` ran on
``rbc_lane_g`` and ``rbc_top_g`` in the same clone, one after the other, with
``make own-check-cases`` beside them. The commits after 3cae6ad change
documents and run records only.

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
   * - ``rbc_lane_b`` to ``rbc_lane_f``, ``rbc_top_b`` to ``rbc_top_f``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Rebuilt revision F against handoff/revf/checksums.txt
     - PASS, 80 items, before F's sign-off and again before G's ECO stage
     -
   * - ``rbc_lane_g``, ``rbc_top_g``
     - SIGNOFF PASS, 30 and 31 passed
     -
   * - Hand-off
     - 179 files as listed, eight sets timed within 1.5 ps of sign-off
     - largest differences 0.578 (frozen, eco), 0.731 (revb), 1.294 (revc),
       0.517 (revd), 0.440 (reve), 1.048 (revf) and 1.231 ps (revg)
   * - Own checks
     - 66 passed, 0 failed
     -

The earlier levels are byte-identical to the builds of release 1.5's clean
clone: the 149 files compared then (synthesized netlists, every stage's DEF,
final netlists, SPEF and GDS, the lanes' views and revision F's spare
records), compared by ``sha256sum``, all equal. Revision G's synthesized
netlists, patches, spare records, final DEFs, netlists, SPEF, GDS and the G
lane's views equal those of the working build of run *revision-g* (18 files).

.. list-table:: Revision G in the same run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_lane_g``
     - ``rbc_top_g``
   * - Setup and hold
     - +86.9 and +14.6 ps
     - +64.4 and +12.2 ps
   * - Power on the workload (estimate)
     - 42.87 mW
     - 194.92 mW
   * - Patch
     - 1 gate (NOR2 in g01)
     - 11 gates from the ``pclk`` groups g00, g01 and g02
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 5
     - 32
   * - Changed masks
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3

.. list-table:: Release runs
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_lane_g``
     - SIGNOFF PASS, 30 passed
   * - ``rbc_top_g``
     - SIGNOFF PASS, 31 passed

Excerpt of the top's release run::

  PASS  equiv        6 of 6 items passed, 59 s
  PASS  frozen       16 of 16 items passed, 86 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_g: 31 passed; not applicable: antenna, rebuilt, faults

``make own-check-cases`` in the same clone: 40 passed, 0 failed (4 min 9 s),
each check failing on its bad input as it should, revision G's bench and
patch cases among them.

CI: a clean clone of 3cae6ad with an empty home ran ``.ci/run`` and passed 33
of 33 steps in 10 min 53 s, before the release run.
