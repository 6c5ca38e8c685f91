Release 1.7
===========

Release 1.7 is commit 96fff62. It adds revision H, revision G's top with the
output buffer in eight register files on a die 12.96% smaller, with revision
G's lane (run *revision-h*), and keeps every earlier level. It also writes
revision G's lane abstract in revision F's pin order and corrects the lane's
comment in ``rbc_top_g``'s sign-off configuration, the two findings of
release 1.6's review. ``make signoff`` ran once in a fresh clone of that
commit, beside the project's sibling folders so that the sign-off's lock
check could read its reference, with an empty build folder and an empty home,
in 126 min 24 s, and ended with exit 0. It built and signed off every earlier
level, checked the rebuilt revision F against the committed checksums, built
revision G on it and revision H's top on G's lane, wrote the nine hand-off
sets and ran the own checks. Then ``signoff run signoff/rbc_top_h.toml
--release`` ran in the same clone, with ``make own-check-cases`` beside it.
The commits after 96fff62 change documents and run records only.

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
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed
     -
   * - Hand-off
     - 192 files as listed, nine sets timed within 1.5 ps of sign-off
     - largest differences 0.578 (frozen, eco), 0.731 (revb), 1.294 (revc),
       0.517 (revd), 0.440 (reve), 1.048 (revf), 1.231 (revg) and 1.231 ps
       (revh)
   * - Own checks
     - 76 passed, 0 failed
     -

The earlier levels rebuild as release 1.6 built them. Of the 167 files
compared then (synthesized netlists, every stage's DEF, final netlists, SPEF
and GDS, the lanes' views, revision F's spare records and revision G's
patches and spare records), 164 are byte-identical by ``sha256sum``. The
other three change by the pin-order finding alone. Revision G's lane abstract
now equals revision F's byte for byte, and the two G SPEFs list the same nets
and values under other index numbers, equal line for line once the name map
is applied. Revision H's synthesized netlist, stage DEFs, final netlist, SPEF,
GDS and spare record (10 files) equal those of the working build of run
*revision-h*.

.. list-table:: Revision H in the same run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``rbc_top_h`` with ``rbc_lane_g``
   * - Die
     - 327.168 x 128.790 um, 42,136 um² (goal 43,000 um², G 48,408 um²)
   * - Setup and hold
     - +21.3 and +8.4 ps
   * - Power on the workload (estimate)
     - 199.87 mW (G 194.92 mW, goal 225.56 mW)
   * - Workload cycles, pixels a cycle
     - 5,169, 62.119
   * - Synthesized cells
     - 6,365
   * - Static drop, top and with the lane
     - 1.36%, 1.65%

.. list-table:: Release run
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed

Excerpt of the release run::

  PASS  equiv        6 of 6 items passed, 36 s
  PASS  slack        42 of 42 items passed, 50 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  power        4 of 4 items passed, 162 s
  PASS  ir           2 of 2 items passed, 265 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_h: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make own-check-cases`` in the same clone: 51 passed, 0 failed (4 min
40 s), each check failing on its bad input as it should, revision H's
floorplan, spare, mutant, pin table and spare map cases among them.

CI: a clean clone of 00d256d with an empty home ran ``.ci/run`` and passed 38
of 38 steps in 11 min 49 s, before the release run, with revision H's
function, placement, floorplan and early steps. A clean clone of ef629fc, the
commit that records this release, passed the same 38 steps in 8 min 38 s.
