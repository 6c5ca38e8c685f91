Release 1.0
===========

Release 1.0 is commit 371113b. ``make signoff`` ran once in a fresh clone of
that commit (run *eco-signoff*), and then ``signoff run signoff/NAME.toml
--release`` ran on each of the four configurations in the same clone, one
after the other, from 08:47 to 09:04. ``make handoff`` then wrote both sets of
views there and ``make handoff-check`` passed on its 44 files.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Release verdict
     - Not met
   * - ``rbc_lane``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top``
     - SIGNOFF PASS, 30 passed
     -
   * - ``rbc_lane_eco``
     - SIGNOFF FAIL, 29 passed
     - goals: the ECO touched 5.68% of the lane's cells against 3%
   * - ``rbc_top_eco``
     - SIGNOFF FAIL, 29 passed
     - frozen: refused by the command, since the ECO top equals its start;
       levels: the ECO lane is not signed off

What was released: the frozen design, signed off at both levels, with its
hand-off views; and the design with the overflow change, as an ECO of the
signed-off lane, with its hand-off views. The ECO design meets every target of
the requirements' late change but one. Its outline, pins and macro placement
are unchanged at both levels, its netlist is proved equal to the patched RTL,
flat timing is closed in both modes at SS and FF (+24.2 ps setup, +14.4 ps
hold), and the static drop of both levels is 2.07% against 3%.

What was not met: at most 3% of the lane's instances touched. The ECO adds 435
cells to 7,654 (5.68%). Seven forms of the change were counted before the ECO
was written, and the smallest needs 421 cells (run *eco-sizing*); the rest are
13 hold delay cells and a buffer of the ECO's own logic. Both misses stand in
signoff/pending with their figures and causes, so the design with the overflow
change is not signed off. A release run allows nothing open, so the two ECO
levels read FAIL here where ``make signoff`` reads OPEN.
