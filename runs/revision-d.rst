Revision D: the 800 ps grade
============================

Revision D is revision C's sources at 800 ps (1.25 GHz). The levels
``rbc_lane_d`` and ``rbc_top_d`` come from the same make templates and layout
scripts as the other levels, on release 1.0's floorplan, with their own
constraints (constraints/rbc_lane_d.func.sdc, constraints/rbc_top_d.func.sdc
and constraints/rbc_top_d.shift.sdc) and a settings file a level
(flow/rbc_lane/revd.tcl, flow/rbc_top/revd.tcl). No RTL changed, so
eco/revd/ holds no patch: synthesis and repair closed every path.

The figures come from builds at four threads in one working tree (``make
lane-d-final``, ``make top-d-gds``), then ``signoff run
signoff/rbc_lane_d.toml --record`` and ``signoff run signoff/rbc_top_d.toml
--record``, ``make lane-d-memory-timing``, ``make top-d-memory-timing``,
``make lane-d-path-classes``, ``make top-d-path-classes`` and ``make
power-tables``. Release 1.3's clean-clone run gave the same sign-off figures
(run *release-1.3*).

The first placement
-------------------

Synthesis at 800 ps left the lane's worst path at -95 ps in its own estimate
and the top's at -80 ps, but both met at placement. The first lane placement
had +11.9 ps before repair, with five scan-sum endpoints
(``u_scan.word_sum[271]`` the worst) inside the 20 ps margin. Its repair then
sized every cell together, as the router's setup repair does before detailed
routing, and swapped 1,134 cells to another threshold, which gave +58.1 ps and
12.0% SLVT, most of it on paths that met::

  [INFO RSZ-0051] Resized 2029 instances: 68 up, 0 up match, 827 down, 1134 VT
  Threshold mix: 7427 cells, RVT 5932, LVT 604, SLVT 891 (12.0%)

That is not SLVT on failing paths, so the pass that may use SLVT is now
limited to the cells of failing paths (its option stands in
tools/pnr_options.tcl), and the other levels' scripts are unchanged
(``repair_setup`` in flow/common.tcl). The class tables below come from
``flow/path_classes.tcl``: each endpoint's worst setup path at SS goes to the
first class whose start and end patterns match it, and every endpoint is in
exactly one class.

.. list-table:: Lane, worst setup slack by class in ps (SS, ideal clocks at placement)
   :header-rows: 1

   * - Class (endpoints)
     - C, placed
     - C, routed
     - D, placed
     - D, tree
     - D, routed
   * - Accumulate loop (5)
     - +106.6
     - +106.2
     - +38.0
     - +36.5
     - +50.4
   * - Read data (364)
     - +98.0
     - +90.9
     - +33.6
     - +34.5
     - +34.2
   * - Scan sums (588)
     - +101.8
     - +79.6
     - +66.4
     - +51.9
     - +60.2
   * - Memory inputs (1,168)
     - +267.4
     - +205.0
     - +172.6
     - +153.1
     - +130.2
   * - Port paths (748)
     - +134.2
     - +97.6
     - +95.9
     - +29.8
     - +40.2
   * - Other (1,623)
     - +394.8
     - +383.3
     - +235.5
     - +222.3
     - +234.1

The plan expected the loop at -36.8 ps and read data at -52.1 ps if revision
C's netlist ran at 800 ps (DR12). Synthesis at 800 ps closed both on logic,
and the SLVT pass took 17 cells on the loop and 112 on read data and none
elsewhere. No early read clock was built.

The top's first placement ran the SLVT pass alone, as the lane does now. In
the functional mode, as sign-off times it, three endpoints failed by up to
5.3 ps, and after the tree five by up to 41.6 ps. The flow's own view, which
times ``scan_en`` as a functional input so that its buffer tree is built,
stood at -66.9 ps placed and -102.0 ps after the tree, all on ``scan_en`` to
the output buffer's SE pins, where a 30-load buffer had 178 ps of slew. The
limited pass changed no cell on those paths.

.. list-table:: Top, worst setup slack by class in ps (SS)
   :header-rows: 1

   * - Class (endpoints)
     - C, routed
     - D first, placed
     - D first, tree
     - D, placed
     - D, tree
     - D, routed
   * - FIFO count (14)
     - +90.8
     - +91.4
     - +46.1
     - +111.2
     - +41.4
     - +43.2
   * - Crossbar room check (9)
     - +163.7
     - +119.8
     - +110.2
     - +145.0
     - +99.9
     - +134.7
   * - Output reader gates (4)
     - +52.5
     - +59.4
     - -15.7
     - +180.2
     - +59.4
     - +66.2
   * - Lanes' pins (1,516)
     - +72.2
     - -2.9
     - -40.5
     - +80.8
     - +20.9
     - +26.1
   * - Port paths (248)
     - +54.2
     - -3.8
     - -41.6
     - +129.1
     - +64.5
     - +23.2
   * - Memory inputs (634)
     - +176.2
     - +122.4
     - +57.1
     - +157.3
     - +45.7
     - +85.6
   * - Other (5,427)
     - +96.7
     - -5.3
     - -4.3
     - +64.6
     - +36.1
     - +77.3

What fixed each class at the top:

- Lanes' pins and port paths (``u_lane3/scan_out[3]`` to ``scan_out[15]``,
  ``u_out_read.bm_data[10]`` to ``scan_out[17]``), ``other``
  (``u_out_read.ahead_valid`` to ``tiles_ready``) and the flow's ``scan_en``
  paths: the top's setup repair runs first as at every other level, with RVT
  and LVT, and the SLVT pass follows on what still fails. Placed slack in the
  flow's view went from -66.9 to +49.2 ps and after the tree from -102.0 to
  +20.6 ps.
- Output reader gates: hold repair leaves the gate enables' fan-in cones alone
  (``repair_hold`` in flow/rbc_top/config.tcl, ``hold_kept_enables`` in
  flow/rbc_top/revd.tcl), below.
- The lane first ran the same two passes, and lost: the pass without SLVT
  resized 2,701 cells at placement and 1,674 after the tree, the tree stage
  ended at +5.0 ps against +29.9 ps, and detailed routing left two M5
  end-of-line violations. The lane keeps the SLVT pass alone
  (``repair_before_slvt 0`` in flow/rbc_lane/revd.tcl).

Placed slack in the flow's view was +33.6 ps (lane) and +49.2 ps (top) before
detailed routing, both within 5% of the period, and the global routes had no
overflow (the lane's 27 gcell edges over the thinned M6 capacity over the
read pins all have free tracks, as in revision C). No violation was left after
routing at either level, in the flow's reports or at sign-off, so the
scripted ECO stage had nothing to fix and was not run.

SLVT
----

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells
     - Share
     - Classes (cells on that class's worst paths)
   * - ``rbc_lane_d``
     - 129 of 8,316
     - 1.6%
     - read data 112, accumulate loop 17; all combinational logic, no flop or
       buffer
   * - ``rbc_top_d``
     - 27 of 11,271
     - 0.2%
     - 26 buffers of the ``scan_en`` tree, which sign-off holds constant in
       both modes and the flow times at half the period; one buffer on a lane
       pin path (+68.9 ps)

``make check-slvt-d`` counts the same shares from the final DEFs against 25%.
Hold at FF after SLVT: lane +12.7 ps and top +10.1 ps at sign-off, flat
+11.2 ps (``make check-flat-timing-d``).

Memory timing beside revision C
-------------------------------

``make lane-d-memory-timing`` and ``make top-d-memory-timing`` time each level
with its own constraints, after the clock tree (wires estimated) and after
routing (extracted), at SS for setup and FF for hold. Memory inputs are the
address, write data, mask and enable pins. Clock arrival is each memory clock
pin's against the mean of the registers around it.

.. list-table:: Lane, worst slack in ps
   :header-rows: 1

   * - Path
     - C, tree
     - D, tree
     - C, routed
     - D, routed
   * - Accumulate loop
     - +87.5
     - +36.5
     - +106.2
     - +50.4
   * - Read data
     - +67.1
     - +34.5
     - +90.9
     - +34.2
   * - Memory enable pins
     - +363.6
     - +248.8
     - +350.0
     - +230.9
   * - Memory inputs, setup
     - +221.5
     - +153.1
     - +205.0
     - +130.2
   * - Memory gate enables, worst of 16
     - +297.5
     - +179.0
     - +285.4
     - +177.7
   * - Memory inputs, hold at FF
     - +31.6
     - +22.7
     - +31.8
     - +27.7
   * - Memory clock pins against their registers, SS
     - -12.5 to +17.6
     - +5.1 to +29.2
     - -10.9 to +15.3
     - +5.7 to +25.7

.. list-table:: Top, worst slack in ps
   :header-rows: 1

   * - Path
     - C, tree
     - D, tree
     - C, routed
     - D, routed
   * - Read data
     - +228.0
     - +155.9
     - +225.5
     - +148.4
   * - FIFO pop to the read enable pins
     - +275.2
     - +118.6
     - +277.0
     - +137.2
   * - Memory inputs, setup
     - +165.0
     - +45.7
     - +176.2
     - +85.6
   * - Memory gate enables, worst of 6
     - +349.2
     - +146.1
     - +354.4
     - +186.3
   * - Memory inputs, hold at FF
     - +16.6
     - +17.7
     - +17.4
     - +18.5
   * - Memory clock pins against their registers, SS
     - -18.1 to -11.1
     - +2.2 to +6.4
     - -18.2 to -14.3
     - +2.1 to +5.1

The memory clocks are built as in revision C. The lane's memories now come
6 to 26 ps after their registers, where revision C's came 11 ps before to
15 ps after. That costs the loop and the read data the same amount, and both
keep over 34 ps, so no early read clock was built. No hold delay cell sits on
any memory gate's enable.

The output reader's gates
-------------------------

Revision C's worst top path ran from ``bm_ready`` through a hold delay cell
that hold repair had put on the input buffer's net, the stem that the six
registers and both gate enables share (revision C, routed, SS)::

    470.0  741.3 ^ input external delay
     30.5  773.2 ^ input1538/Y (BUFx2_ASAP7_75t_L)
     66.2  839.4 ^ hold2618/Y (HB2xp67_ASAP7_75t_R)
     35.1  923.6 ^ _09348_/Y (INVx1_ASAP7_75t_L)
           924.5 ^ u_out_read.u_beat_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_R)
   -124.8  977.0   library setup time
            52.5   slack (MET)

  Input buffer net net1538: hold2618/A

In revision D hold repair leaves the 15 nets of the gate enables' fan-in cones
alone (``Hold repair leaves 15 nets into 2 gate enables alone`` in each repair
of 4_cts.log and 5_route.log), so the delay cells that the six registers need
go on their own D branches. Revision D, routed, SS and FF::

    399.0  689.7 ^ input external delay
     33.8  725.3 ^ input1836/Y (BUFx2_ASAP7_75t_L)
     36.0  761.3 ^ remap2513/Y (OA21x2_ASAP7_75t_L)
     26.9  788.2 ^ rebuffer2577/Y (BUFx3_ASAP7_75t_L)
           788.8 ^ u_out_read.u_beat_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
    -85.8  881.5   library setup time
            92.8   slack (MET)

  Input buffer net net1836: _09333_/A _12755_/A _12786_/B2 remap2513/A1

     17.6  188.5 ^ _12786_/Y (OA33x2_ASAP7_75t_R)
      6.5  195.0 v _12787_/Y (NOR2x1_ASAP7_75t_R)
     20.7  215.7 v hold3300/Y (HB2xp67_ASAP7_75t_R)
     15.3  231.0 v hold5111/Y (HB1xp67_ASAP7_75t_R)
           231.1 v u_out_read.bm_last$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_L)
            38.8   slack (MET)

.. list-table:: Output reader paths in ps, from one timing session on each final database (sign-off gave revision C's beat gate +56.8 ps)
   :header-rows: 1

   * - Path
     - C
     - D
   * - ``bm_ready`` to the beat gate enable, setup at SS
     - +52.5
     - +92.8
   * - ``bm_ready`` to the current gate enable, setup at SS
     - +69.4
     - +66.2
   * - Six registers behind ``bm_ready``, hold at FF
     - +53.6 to +68.7
     - +36.8 to +47.4
   * - Hold delay cells on the shared stem
     - 1 (65 ps)
     - 0

Sign-off
--------

* ``signoff run signoff/rbc_lane_d.toml --record``: SIGNOFF PASS, 28 checks
  passed, setup +40.1 ps, hold +12.7 ps, 50.51 mW against 55.62, 2,389 cycles
  at 15.769 pixels a cycle. The run before it failed only ``record``.
* ``signoff run signoff/rbc_top_d.toml --record``: SIGNOFF OPEN, 28 checks
  passed, open ``goals``: setup +28.0 ps (``pt_in[149]`` into lane 0), hold
  +10.1 ps, 229.43 mW against 252.38, 62.119 pixels a cycle, pass-through 4
  cycles, and ``bench_cycles`` 5,256 against 5,169::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN rbc_top_d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

  The locked figure is revision C's whole-run count at 943 ps. The bench counts
  the cycles of the whole workload run, from reset to its end, and the reset
  and the APB counter checks that close the run last a fixed time (the reset
  in ns, the reads in pclk cycles of 10 ns), so at 800 ps they take 87 more clk
  cycles. The workload itself is revision C's cycle for cycle in both bench
  logs::

    NOTE 262144 pixels in 4220 cycles from the first bitmap beat to the last
    FIGURE pixels_per_cycle 62.119

  The limit misstates the specification, which asks for the workload's cycle
  count and pixel rate, so the item stands in signoff/pending
  (``rbc_top_d:goals``) with this reason. No change of the design can meet it.
* Mutants and coverage equal revision C's, since the sources are the same:
  29 of 30 with the same survivor at each level, 20 of 20 control, 100% of
  lines and branches.
* Own checks on revision D, all passed: flat timing func SS setup +32.4 ps,
  hold +34.9 ps at SS and +11.2 ps at FF (``pt_in`` to lane 0 +35.3 ps, lane 3
  to ``pt_out`` +97.6 ps); scan shift through all chains; four-state runs;
  SLVT 1.6% and 0.2%; IR drop lane 0.289%, top 1.458%, sum 1.710% against
  3%; outline; floorplan targets. The case with ``clk`` at 700 ps fails at
  -67.6 ps.

Power
-----

``make power-tables`` prints revision C at 943 ps beside revision D at 800
ps, from the four sign-off runs. Memory, lane and total figures rest on the
kit's abstract memory views and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - C, mW
     - C, pJ a cycle
     - D, mW
     - D, pJ a cycle
     - D goal, mW
   * - Lane
     - 42.88
     - 40.44
     - 50.51
     - 40.41
     - 55.62
   * - Top with four lanes
     - 194.57
     - 183.48
     - 229.43
     - 183.54
     - 252.38

By part, the lane's memories go from 37.99 to 44.67 mW, its clock tree from
0.95 to 1.11 mW and the rest of its logic from 3.79 to 4.56 mW. The top's own
clock tree goes from 1.15 to 1.72 mW, and its four lanes count 202.04 mW by
the lane's run. The energy a cycle is unchanged within 0.1%, since SLVT took
few cells and leakage is small at the power corner. The drop at the scaled
memory figures is 0.289% in the lane and 1.458% at the top, 1.710% together
against 3%.

Not checked or open
-------------------

- ``bench_cycles`` at the top, above.
- No early read clock was built, so its load on the registers' mean was not
  measured.
- The 26 SLVT buffers of the top's ``scan_en`` tree sit on paths that only the
  flow times; shift mode was not analysed for them beyond sign-off's
  ``slack`` in ``shift``.
- The scripted ECO stage was not run, since nothing failed after routing.
