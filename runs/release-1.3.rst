Release 1.3
===========

Release 1.3 is commit 15e9173. ``make signoff`` ran once in a fresh clone of
that commit, beside the project's sibling folders so that the sign-off's lock
check could read its reference, with an empty build folder and an empty home,
from 18:28 to 19:32 (63 min 55 s). It built and signed off release 1.0's lane
and top, the ECO levels, and revision B's, C's and D's lanes and tops, wrote
the five hand-off sets and ran the own checks, and ended with exit 0. Then
``signoff run signoff/NAME.toml --release`` ran on ``rbc_lane_d`` and
``rbc_top_d`` in the same clone, one after the other, and ``make
own-check-cases`` after them. The commits after 15e9173 up to this record
change only documents and run records.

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
     - frozen: refused by the command, since the ECO top equals its start;
       levels: the ECO lane is not signed off
   * - ``rbc_lane_b``, ``rbc_top_b``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - ``rbc_lane_c``, ``rbc_top_c``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - ``rbc_lane_d``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top_d``
     - SIGNOFF OPEN, 29 passed
     - goals: ``bench_cycles`` 5,256 against the locked 5,169 (below)
   * - Own checks
     - 38 passed, 0 failed
     -

.. list-table:: Release runs
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Release verdict
     - Not met
   * - ``rbc_lane_d``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top_d``
     - SIGNOFF FAIL, 29 passed: a release run takes no pending row
     - goals: ``bench_cycles`` 5,256 against 5,169

``make own-check-cases`` then passed 18 of 18: each own check failed on its
bad input, the new case of revision D's flat timing with ``clk`` at 700 ps
among them. Excerpt of the top's release run::

  FAIL  goals        4 of 5 items passed, 0 s
          fail bench_cycles: 5256 (at most 5169)
  SIGNOFF FAIL rbc_top_d (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.0's levels, its ECO and revisions B and C are byte-identical to the
builds before revision D's script changes: synthesized netlists, every stage's
DEF, final netlists and SPEF, and the lanes' LEF and Liberty views, 83 files
compared by ``sha256sum`` against those of the working tree at a65d756, all
equal. Their sign-off figures are those of release 1.2.

.. list-table:: Revision D in the same run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold at the worst corner
     - +40.1 ps, +12.7 ps
     - +28.0 ps, +10.1 ps
   * - Synthesized cells
     - 6,423
     - 7,124
   * - SLVT share
     - 1.6% (129 of 8,316)
     - 0.2% (27 of 11,271)
   * - IR drop, worst rail, memories at the scaled figures
     - 0.289%
     - 1.458%
   * - Power on the workload, as sign-off counts it (estimate)
     - 50.51 mW (limit 55.62)
     - 229.43 mW (limit 252.38)
   * - Workload cycles, pixels a cycle
     - 2,389, 15.769
     - 5,256 for the whole run (limit 5,169), 62.119
   * - Pass-through latency
     -
     - 4 cycles (limit 7)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Flat timing, func SS setup, FF hold
     - +32.4 ps, +11.2 ps
     -
   * - IR sum of both levels
     - 1.710% on VSS
     -
   * - Floorplan against release 1.0
     - 593 DEF items and 580 LEF items kept
     - 849 DEF items and 836 LEF items kept
   * - Hand-off timing against sign-off
     - 24 slacks of the set within 1.5 ps (largest 0.517 ps)
     -

Every revision D figure equals the one of run *revision-d*, made in the
working tree before the release commit.

The top's ``bench_cycles`` is the cycle count of the whole workload run of
the locked bench, from reset to the end of its closing counter checks. The
reset and the APB accesses last a fixed time, so at 800 ps they take 87 more
clk cycles than at 943 ps, while the workload itself runs 4,220 cycles from
the first bitmap beat to the last at 62.119 pixels a cycle, as in revision C.
The locked goal is revision C's whole-run count and misstates the
specification, which asks for the workload's cycle count and pixel rate, so
it stands in signoff/pending as ``rbc_top_d:goals`` and ``rbc_top_d`` is not
signed off.

What was released: revision D, revision C's design at 800 ps (1.25 GHz) in
release 1.0's floorplan, with its lane signed off and its top signed off in
every check but the cycle-count goal above, and its hand-off views
(build/handoff/revd), which a chip clocked at 1.25 GHz takes. Release 1.0's
frozen design, its ECO design and revisions B and C are built from the same
checkout and keep their verdicts, and chip integration keeps taking revision
C's views at 1.06 GHz.
