Lane: whole sign-off, passed
============================

``signoff run signoff/rbc_lane.toml -j 8 --record`` on the build of commit
62afd34 (RTL of c38b5ba) gave SIGNOFF PASS. The figures went into
runs/signoff.csv, which later runs are held to within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (worst mode)
     - +92.9 ps
   * - Hold slack (worst corner and mode)
     - +12.4 ps
   * - Clock latency at SS, skew
     - 139.9 ps, 15.4 ps
   * - IR drop (worst net)
     - 0.34%, 2.35 mV (limit 0.5%)
   * - Power on the workload
     - 62.9 mW
   * - Die, core, cell area
     - 6,415.2 um2, 6,070.3 um2, 1,154.7 um2
   * - Utilization, placed cells
     - 57.1%, 7,654
   * - Router violations, DRC markers beyond stock rules
     - 0, 0 (19,771 markers in rules that stock blocks also break)
   * - Coverage, mutants
     - 100% of lines and branches, 29 of 30 and 20 of 20
   * - Synthesized cells
     - 5,987 (the limit of this run's lock, 44,000 x 1.5; the locked limit is now 12,000, copied in
       05b28e3)

Excerpt of the report::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 9 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  grid         7 of 7 items passed, 16 s
  PASS  structure    6 of 6 items passed, 16 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  equiv        6 of 6 items passed, 23 s
  PASS  parasitics   3 of 3 items passed, 27 s
  PASS  slack        36 of 36 items passed, 28 s
  PASS  electrical   13 of 13 items passed, 28 s
  PASS  corners      11 of 11 items passed, 31 s
  PASS  crossings    2 of 2 items passed, 42 s
  PASS  lvs          7 of 7 items passed, 46 s
  PASS  routing      6 of 6 items passed, 46 s
  PASS  rtl          6 of 6 items passed, 69 s
  PASS  exceptions   3 of 3 items passed, 81 s
  PASS  clocks       10 of 10 items passed, 81 s
  PASS  constrained  19 of 19 items passed, 81 s
  PASS  sdc          20 of 20 items passed, 82 s
  PASS  macros       7 of 7 items passed, 83 s
  PASS  power        3 of 3 items passed, 85 s
  PASS  bench        10 of 10 items passed, 86 s
  PASS  gatesim      14 of 14 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  ir           2 of 2 items passed, 107 s
  PASS  mutants      2 of 2 items passed, 175 s
  PASS  drc          3 of 3 items passed, 183 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rbc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant that survives is an idle read enable of one macro held at 1
(``rtl/rbc_ram_128x64.sv``, ``u_bank3.u_ram_b.read_enable``), whose data the
read selects discard. The bars allow it (26 of 30). DRC ran on 36 of the 72
windows that the command draws, so not every window was checked.
