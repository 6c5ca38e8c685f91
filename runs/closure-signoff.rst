Both levels: whole sign-off from a clean clone
==============================================

``make signoff`` ran in a fresh clone of commit 670c13e, with an empty build
folder, and took 8 min 46 s on 4 threads a stage. It built both levels to GDS
and the lane's views, ran the whole sign-off of the lane and then of the top,
and then the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_lane``
     - ``rbc_top``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack at SS, worst mode
     - +92.9 ps
     - +87.7 ps
   * - Hold slack, worst corner and mode
     - +12.4 ps
     - +14.0 ps
   * - Clock latency, skew at SS
     - 139.9 ps, 15.4 ps
     - 267.4 ps, 28.6 ps
   * - Static IR drop, VDD and VSS
     - 0.34%, 0.23% (limit 0.5%)
     - 1.73%, 1.54% at the bumps (limit 2.4%)
   * - Power on the workload
     - 62.88 mW
     - 281.45 mW
   * - Placed cells, utilization
     - 7,654, 57.1%
     - 10,197, 66.7%
   * - Router violations, DRC markers beyond stock rules
     - 0, 0
     - 0, 0
   * - Coverage, mutants (all, control)
     - 100%, 29 of 30 and 20 of 20
     - 100%, 30 of 30 and 20 of 20
   * - Throughput, pass-through latency
     - 15.769 pixels a cycle
     - 62.119 pixels a cycle, 4 cycles

Own checks, 7 passed and 0 failed::

  PASS IR drop, lane and top: 2.067% on VDD (limit 3%)
  Flat func SS: setup WNS 82.5 ps, TNS 0.0 ps, hold WNS 43.6 ps
  Flat func FF: setup WNS 264.6 ps, TNS 0.0 ps, hold WNS 14.4 ps
  Flat shift SS: setup WNS 660.2 ps, hold WNS 43.6 ps
  SCAN PASS (4 lane chains; 19 top chains)
  XPROP PASS at both levels
  PASS SLVT 0% at both levels; lane outline 72.000 x 89.100 um; floorplan 0 breaches

The record check compared 16 lane and 20 top figures with runs/signoff.csv and
passed. DRC ran on the windows that the command draws (99 of 495 at the top).
The lane's surviving mutant (``u_bank3.u_ram_b.read_enable`` held at 1) changes
only an idle read whose data is discarded, and no test can see it at the ports.
