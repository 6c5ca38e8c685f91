Release 1.2
===========

Release 1.2 is commit 3ccedf3. ``make signoff`` ran once in a fresh clone of
that commit, beside the project's sibling folders so that the sign-off's lock
check could read its reference, with an empty build folder, from 14:14 to
15:18 (64 min 35 s). It built and signed off release 1.0's lane and top, the
ECO levels, revision B's and revision C's lanes and tops, wrote the four
hand-off sets and ran the own checks, and ended with exit 0. Then ``signoff
run signoff/NAME.toml --release`` ran on ``rbc_lane_c`` and ``rbc_top_c`` in
the same clone, one after the other, and ``make own-check-cases`` after them.
The commits after 3ccedf3 up to this record change only documents and run
records.

.. list-table:: make signoff
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Verdict
     - Open
   * - ``rbc_lane``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top``
     - SIGNOFF PASS, 30 passed
     -
   * - ``rbc_lane_eco``
     - SIGNOFF OPEN, 29 passed
     - goals: the ECO touches 5.68% of the lane's cells against 3%
   * - ``rbc_top_eco``
     - SIGNOFF OPEN, 29 passed
     - frozen: refused by the command, since the ECO top equals its start
       (tried again with signoff 1.6d, same message); levels: the ECO lane is
       not signed off
   * - ``rbc_lane_b``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top_b``
     - SIGNOFF PASS, 30 passed
     -
   * - ``rbc_lane_c``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top_c``
     - SIGNOFF PASS, 30 passed
     -
   * - Own checks
     - 31 passed, 0 failed
     -

.. list-table:: Release runs
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Release verdict
     - Not met
   * - ``rbc_lane_c``
     - SIGNOFF PASS, 29 passed (15:21 to 15:23)
     -
   * - ``rbc_top_c``
     - SIGNOFF PASS, 30 passed (15:23 to 15:30)
     -

``make own-check-cases`` then passed 17 of 17: each own check failed on its
bad input. Excerpt of the top's release run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 43 s
  PASS  slack        42 of 42 items passed, 60 s
  PASS  power        4 of 4 items passed, 169 s
  PASS  clocks       16 of 16 items passed, 189 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  ir           2 of 2 items passed, 361 s
  PASS  mutants      2 of 2 items passed, 364 s
  PASS  drc          3 of 3 items passed, 396 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0's levels, its ECO and revision B gave the same figures as
release 1.1 recorded: lane setup +92.9 ps and hold +12.4 ps, top +87.7 and
+14.0 ps, flat +82.5 ps, IR sum 2.067%; the ECO lane +45.6 ps with 5.68%
touched, flat +24.2 ps, IR sum 2.070%; revision B's lane +85.7 and +14.6 ps,
top +67.5 and +13.7 ps, flat +57.5 ps, IR sum 1.975%.

.. list-table:: Revision C in the same run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold at the worst corner
     - +86.3 ps, +10.1 ps
     - +56.8 ps, +13.0 ps
   * - Synthesized cells
     - 6,392
     - 7,117
   * - IR drop, worst rail
     - 0.24%
     - 1.25%
   * - Power on the workload, as sign-off counts it (estimate)
     - 42.88 mW (limit 50.39)
     - 194.57 mW (limit 225.56)
   * - Workload cycles, pixels a cycle
     - 2,389, 15.769
     - 5,169, 62.119
   * - Pass-through latency
     -
     - 4 cycles (limit 7)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Flat timing, func SS setup, FF hold
     - +52.7 ps, +13.2 ps
     -
   * - IR sum of both levels
     - 1.458% on VSS
     -
   * - Floorplan against release 1.0
     - 593 DEF items and 580 LEF items kept
     - 849 DEF items and 836 LEF items kept
   * - Hand-off timing against sign-off
     - 24 slacks of the set within 1.5 ps (largest 1.294 ps)
     -

Every revision C figure equals the one of run *revision-c*, made in the
working tree before the release commit.

What was released: revision C, the design with the overflow change and with
every memory port clocked only when used, signed off at both levels with the
lane at 42.88 mW and the top at 194.57 mW on the workload, 31.9% and 31.0%
under revision B, and its hand-off views (build/handoff/revc), which chip
integration takes. Release 1.0's frozen design, its ECO design and revision B
are built from the same checkout and keep their verdicts. Open in revision C:
two mutant survivors within the bars, each a stuck enable pin that the
memory's clock gate makes redundant (*Cardston-RBC verification*, Mutants),
and the output reader's gate enables, which share a hold delay cell on
``bm_ready`` (run *revision-c*).

The CI run of the same commit, in a clean clone with an empty home
(``.ci/run``), passed 20 of 20 steps in 10 min 40 s.
