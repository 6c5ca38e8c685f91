Release 1.3.1
=============

Release 1.3.1 is commit 5ce568c. It changes no design file. The locked limits
of ``rbc_top_d`` held the top's whole bench run to revision C's 5,169 clk
cycles at 943 ps, although the run's reset and APB counter checks last a fixed
time (about 459 ns, the reset in ns and the reads at ``pclk``'s 10 ns), so
the same run counts 87 more clk cycles at 800 ps. The workload itself was
revision C's in both logs: 4,220 cycles from the first bitmap beat to the last
and 62.119 pixels a cycle. The corrected lock was copied unchanged
(``rsync -rl --exclude pending``), ``signoff lock`` passed, and the pending row
``rbc_top_d:goals`` was removed.

.. list-table:: The goal in rbc_top_d.limits.toml
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - ``bench_cycles``
     - ``max = 5169``
     - ``max = 5256``, with a comment that the reset and APB phases count
       87 more cycles at 800 ps
   * - ``rbc_top_d``'s run, 5,256 cycles
     - SIGNOFF OPEN (goals), release run FAIL
     - SIGNOFF PASS, release run PASS

``signoff run signoff/rbc_top_d.toml --record`` on the working tree's build
of revision D gave SIGNOFF PASS with 29 checks and the figures of release 1.3,
so the records did not change. Then ``make signoff`` ran once in a fresh clone
of 5ce568c, beside the project's sibling folders so that the lock check could
read its reference, with an empty build folder and an empty home, in
73 min 37 s, and ended with exit 0. ``signoff run signoff/rbc_top_d.toml
--release`` and ``make own-check-cases`` followed in the same clone.

.. list-table:: make signoff in the clean clone of 5ce568c
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Verdict
   * - ``rbc_lane``, ``rbc_top``
     - SIGNOFF PASS, 29 and 30 passed
   * - ``rbc_lane_eco``
     - SIGNOFF OPEN, 29 passed, open: goals (5.68% touched against 3%)
   * - ``rbc_top_eco``
     - SIGNOFF OPEN, 29 passed, open: frozen (the command still refuses a
       start equal to the final layout, with signoff 1.6d), levels
   * - ``rbc_lane_b`` to ``rbc_lane_d``, ``rbc_top_b`` to ``rbc_top_c``
     - SIGNOFF PASS, 29 and 30 passed
   * - ``rbc_top_d``
     - SIGNOFF PASS, 30 passed: setup +28.0 ps, hold +10.1 ps, 229.43 mW,
       5,256 cycles, 62.119 pixels a cycle
   * - ``rbc_top_d``, release run
     - SIGNOFF PASS, 30 passed
   * - Hand-off
     - 110 files as listed; every set timed within 1.5 ps of sign-off
       (largest 1.294 ps, revision C's top; revision D 0.517 ps)
   * - Own checks
     - 38 passed, 0 failed

The verdicts equal release 1.3's but for ``rbc_top_d``, which passes now, and
its ``record`` check, which compares its figures with runs/signoff.csv and
passes. Excerpt of the top's release run::

  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS rbc_top_d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make own-check-cases`` then passed 18 of 18 in the same clone: each own
check failed on its bad input.
