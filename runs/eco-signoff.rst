All four levels: whole sign-off from a clean clone, before and after the ECO
============================================================================

``make signoff`` ran in a fresh clone of commit 371113b with an empty build
folder and took 20 min 20 s. It built and signed off the frozen lane and top,
then made the ECO lane (``make lane-eco``) and the ECO top (``make top-eco``)
and signed them off, and then ran the project's own checks on both designs.
It ended with exit 0.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Verdict
     - Open or failed
   * - ``rbc_lane``
     - SIGNOFF PASS, 29 passed
     -
   * - ``rbc_top``
     - SIGNOFF PASS, 30 passed
     -
   * - ``rbc_lane_eco``
     - SIGNOFF OPEN, 29 passed
     - goals: ``touched_pct`` 5.683 against 3 (435 cells added, none removed,
       resized or moved)
   * - ``rbc_top_eco``
     - SIGNOFF OPEN, 29 passed
     - frozen: the command refuses a start equal to the final layout (tool
       row; ``make check-top-eco-unchanged`` passes); levels: open with the
       ECO lane

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Frozen
     - ECO
   * - Lane setup at SS, hold
     - +92.9 ps, +12.4 ps
     - +45.6 ps, +12.9 ps
   * - Top setup at SS, hold
     - +87.7 ps, +14.0 ps
     - +87.7 ps, +14.0 ps
   * - Flat timing, func SS setup and hold
     - +82.5 ps, +43.6 ps
     - +24.2 ps, +43.3 ps
   * - Flat timing, func FF hold
     - +14.4 ps
     - +14.4 ps
   * - IR drop: lane, top (VDD), sum
     - 0.34%, 1.731%, 2.067%
     - 0.34%, 1.734%, 2.070%
   * - Power: lane, top
     - 62.88 mW, 281.45 mW
     - 62.99 mW, 281.89 mW
   * - Lane placed cells
     - 7,654
     - 8,089
   * - Mutants: lane, top (all, control)
     - 29/30 and 20/20, 30/30 and 20/20
     - 29/30 and 20/20, 30/30 and 20/20
   * - Frozen keeps of the ECO lane (ports, pins, pin order, outline,
       placement)
     -
     - 0 changes each

Own checks, 14 passed and 0 failed: flat timing of both designs in both modes
at SS and FF, scan shift through every chain of both levels and of the ECO
lane, four-state outputs after reset, SLVT share, IR sum, lane outline and
floorplan of both designs, and the ECO top's equality with the signed-off top.

The flat setup at SS after the ECO (+24.2 ps) is set by a path inside a lane,
ending at ``u_scan.word_sum[103]`` in the read-data stage that the change
loads, and lies 21 ps below the ECO lane's own run (+45.6 ps). That stage
keeps no 50 ps reserve in the plan, and the difference between the two timers
on it was not analysed. The accumulate loop keeps 63.5 ps and the coverage
and rule stages 163.3 and 353.6 ps (run *lane-eco*).
