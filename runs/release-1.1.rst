Release 1.1
===========

Release 1.1 is commit 9a21d9b. ``make signoff`` ran once in a fresh clone of
that commit, beside the project's sibling folders so that the sign-off's lock
check could read its reference, with an empty build folder and an empty home,
from 11:17 to 12:05 (47 min 45 s). It built and signed off release 1.0's lane
and top, the ECO levels and revision B's lane and top, wrote the three
hand-off sets and ran the own checks, and ended with exit 0. Then ``signoff
run signoff/NAME.toml --release`` ran on ``rbc_lane_b`` and ``rbc_top_b`` in
the same clone, one after the other, and ``make own-check-cases`` after them.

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
   * - ``rbc_lane_b``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top_b``
     - SIGNOFF PASS, 30 passed
     -
   * - Own checks
     - 24 passed, 0 failed
     -

.. list-table:: Release runs
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Release verdict
     - Not met
   * - ``rbc_lane_b``
     - SIGNOFF PASS, 29 passed (12:18 to 12:20)
     -
   * - ``rbc_top_b``
     - SIGNOFF PASS, 30 passed (12:20 to 12:27)
     -

``make own-check-cases`` then passed 17 of 17: each own check failed on its
bad input. Excerpt of the top's release run::

  PASS  lock         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS rbc_top_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0's levels gave the same figures as release 1.0 recorded: lane
setup +92.9 ps and hold +12.4 ps, top +87.7 and +14.0 ps, flat func SS setup
+82.5 ps and FF hold +14.4 ps, IR sum 2.067%, the ECO lane +45.6 ps with 5.68%
touched, its flat setup +24.2 ps and IR sum 2.070%.

.. list-table:: Revision B in the same run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold at the worst corner
     - +85.7 ps, +14.6 ps
     - +67.5 ps, +13.7 ps
   * - Synthesized cells, placed cells
     - 6,422, 8,181
     - 7,127, 9,752
   * - IR drop (VDD)
     - 0.24%
     - 1.73%
   * - Power on the workload, as sign-off counts it
     - 62.99 mW
     - 281.96 mW
   * - Flat timing, func SS setup, FF hold
     - +57.5 ps, +13.8 ps
     -
   * - IR sum of both levels
     - 1.975% on VDD
     -
   * - Floorplan against release 1.0
     - 593 DEF items and 580 LEF items kept
     - 849 DEF items and 836 LEF items kept
   * - Hand-off timing against sign-off
     - 24 slacks of the set within 1.0 ps (largest 0.731 ps)
     -

What was released: revision B, the design with the overflow change, signed off
at both levels, with its hand-off views (build/handoff/revb), which chip
integration takes. Release 1.0's frozen design and its ECO design are built
from the same checkout and keep their verdicts: the frozen design signed off,
the ECO design not, on its touched share. Nothing of revision B is open.
