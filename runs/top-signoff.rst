Top: whole sign-off and the project's own checks
================================================

``signoff run signoff/rbc_top.toml -j 10 --record`` ran on the build of commit
6d5b4de (RTL freeze), after the lane's whole run at 65b1f82 had passed on the
same lane RTL and GDS. The verdict is SIGNOFF OPEN, with IR drop the only open
check.

Two earlier whole runs decided something. The first (commit 65b1f82) failed
gate-level simulation in every run from a random or all-ones start: a top
register of the lane reset started at 1, so the lanes ran one cycle from their
random state and their own assertions fired at the first edge. Each lane's
reset is now the AND of that register and the core synchronizer output
(6d5b4de). The second stopped on LVS because the GDS had not been written again
after that change; ``make signoff`` writes it, and a lone ``make top-final``
does not.

IR drop was first fed over every M9 strap, which gave 2.35% (VDD) and passed.
With the chip's bumps as the plan describes them (a bump every 50 um for each
net, three feed points on each M9 strap under a 16 um pad,
signoff/rbc_top.bumps.toml) it reads 6.25% (VDD) and 9.02% (VSS) against 2.4%.
The top draws 281.6 mW on 48,408 um2, 5.8 W/mm2, and the worst points are the
lane nearest the west edge and the event FIFO macro in the south-west corner,
25 um and more from the nearest bump of their net. It stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (worst mode)
     - +64.5 ps
   * - Hold slack (worst corner and mode)
     - +12.6 ps
   * - Clock latency at SS, skew
     - 260.2 ps, 15.1 ps
   * - IR drop at the bumps (worst net)
     - 9.02% (limit 2.4%), open
   * - Power on the workload
     - 281.6 mW
   * - Die, utilization, placed cells
     - 48,407.8 um2 (327.168 x 147.960 um), 66.7%, 9,769
   * - Synthesized cells, all levels
     - 7,113 at the top, 31,036 with the four lanes
   * - Router violations, DRC markers beyond stock rules
     - 0, 0 (DRC on 99 of 495 windows)
   * - Coverage, mutants
     - 100% of lines and branches, 30 of 30 and 19 of 20
   * - Throughput on the workload
     - 62.119 pixels a cycle

Excerpt of the report::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 18 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 36 s
  PASS  crossings    8 of 8 items passed, 37 s
  PASS  placement    4 of 4 items passed, 55 s
  PASS  parasitics   3 of 3 items passed, 58 s
  PASS  electrical   13 of 13 items passed, 58 s
  PASS  slack        42 of 42 items passed, 58 s
  PASS  corners      11 of 11 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 62 s
  PASS  grid         7 of 7 items passed, 78 s
  PASS  routing      6 of 6 items passed, 122 s
  PASS  rtl          6 of 6 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  bench        14 of 14 items passed, 148 s
  PASS  lvs          7 of 7 items passed, 150 s
  PASS  clocks       16 of 16 items passed, 168 s
  PASS  constrained  19 of 19 items passed, 168 s
  PASS  exceptions   3 of 3 items passed, 168 s
  PASS  sdc          21 of 21 items passed, 169 s
  PASS  macros       15 of 15 items passed, 175 s
  PASS  gatesim      20 of 20 items passed, 245 s
  PASS  power        4 of 4 items passed, 248 s
  OPEN  ir           0 of 2 items passed, 340 s
  PASS  mutants      2 of 2 items passed, 366 s
  PASS  drc          3 of 3 items passed, 412 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rbc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The control mutant that survived this run inverts ``config_done`` in the APB
registers. It lets STATUS.RULE_PENDING fall without waiting for the core's
acknowledgement, two ``apb_pclk`` cycles (20 ns) sooner and still after the
core holds the rule. The specification now gives the cycle in which
RULE_PENDING may first read 0 after a RULE write (*Cardston-RBC interface*,
APB registers, STATUS), which the RTL meets unchanged, and the bench's ``regs``
test reads STATUS in every cycle from the second to the eleventh after such a
write. The mutant reads 0 in the fourth cycle and fails. With that test,
``signoff run signoff/rbc_top.toml --only mutants`` on the same RTL catches 20
of 20 control mutants and 30 of 30 in all (one of each draw proved equivalent,
one set aside by rule), and ``--only bench`` passes its 14 items.

The 496 excepted endpoints of the whole run come from six lines in each mode,
the same three pairs in both SDC files. Each pair bounds a crossing or the
resets to one core period and drops the hold check, so both lines of a pair
cover the same endpoints. There is no ``set_clock_groups``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Lines, func and shift
     - Exception
     - Endpoints per mode
     - Endpoints
   * - 79, 80 and 55, 56
     - ``set_max_delay 943`` and ``set_false_path -hold``, ``clk`` to ``pclk``
     - 100 and 100
     - D of ``copy[95:0]``, the counter snapshot taken on its request, and the
       first flop of the two-flop synchronizers of ``core_ready``,
       ``config_ack``, ``snapshot_request`` and the core reset in ``pclk``
   * - 81, 82 and 57, 58
     - The same, ``pclk`` to ``clk``
     - 20 and 20
     - D of ``core_rule[15:0]`` and ``counter_clear``, taken on the
       configuration request, and the first flop of the two-flop
       synchronizers of ``config_request``, ``snapshot_ack`` and the APB reset
       in ``clk``
   * - 88, 89 and 63, 64
     - The same, from ``rst_n`` and ``apb_presetn``
     - 4 and 4
     - RESETN of both flops of the reset synchronizers ``u_core_reset_sync``
       and ``u_apb_reset_sync``
   * - All
     -
     - 248 and 248
     - 496 in both modes

The counts are those of the sign-off's timing audit in this run, which gives
the endpoints that each SDC line covers at SS. A timer session of our own on
the routed top (OpenROAD, the final DEF and SPEF at SS) found the same 100, 20
and 4 endpoints in func mode. In shift mode, with ``scan_en`` at 1, only the
four synchronizer flops among the first pair's 100 endpoints have a timed path,
while the audit counts every endpoint that the line matches. No exception
reaches a synchronous path: the crossing lines each name two different clocks,
and the resets have no input delay, so the bound is their only timing. In the
same session the ``clk``-to-``clk`` and ``pclk``-to-``pclk`` endpoints (7,458
and 377 in func, 2,962 and 174 in shift) and their worst setup and hold slacks
came out the same with and without the six lines. That session's clocks are set
up more simply than sign-off's, so only its counts and comparisons are used
here.

The project's own checks (``make own-checks``) on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func SS
     - setup +57.4 ps, hold +43.6 ps
   * - Flat timing, func FF
     - setup +246.8 ps, hold +13.4 ps
   * - Flat timing, shift SS and FF
     - setup +656.4 and +811.9 ps, hold +43.6 and +13.4 ps
   * - Bus across the boundary, func SS
     - ``pt_in`` to lane 0 setup +141.5 ps, hold +62.2 ps; lane to lane
       +420.9 ps at least; lane 3 to ``pt_out`` +194.2 ps
   * - Bus hold at FF
     - ``pt_in`` to lane 0 +16.2 ps, lane 3 to ``pt_out`` +75.6 ps
   * - Scan shift
     - all 4 lane chains (366, 365, 366, 365 flops) and 19 top chains
   * - Four-state control outputs after reset
     - known in every cycle at both levels
   * - SLVT share
     - 0% at both levels
   * - Lane outline
     - 72.000 x 89.100 um, 6,415.2 um2, as frozen
   * - Floorplan and scan targets
     - both levels pass, channels 10.368 um
   * - IR drop, lane plus top
     - 9.26% on VSS against 3%, open

Each check was seen to fail on its own bad input (``make own-check-cases``).

``make signoff`` then ran in a clean clone of commit 2c1bdcb, building both
levels from the checkout. It gave the same verdicts, with the record check
comparing the figures against runs/signoff.csv::

  SIGNOFF PASS rbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN rbc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
  --- check-ir-sum FAILED
  own-checks: 6 passed, 1 failed
