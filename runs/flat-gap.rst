Flat setup against the lane's own run
=====================================

The flat timing check times the top with its four lanes in one netlist, on the
SPEF files that the final stages of the layout flow write
(``build/<level>/6_final.spef``). Sign-off times each level alone, on
parasitics that it extracts itself from the final DEF with OpenROAD. After the
ECO the flat check gave func SS setup +24.2 ps and the ECO lane's sign-off
+45.6 ps. The 21.4 ps between them is the extraction. Both runs report the
same path with the same clocks, and the flat data path is 21.6 ps longer
because the layout flow's SPEF gives its nets about 11% more capacitance than
the sign-off's. Timed on the sign-off's SPEF files, the flat design gives
+45.6 ps, exactly the lane's own figure.

The figures come from ``make flat-gap`` (then a separate include, now
``flow/flat_gap.mk``)
at commit 956da7e with this record's scripts added, run once on the ECO
levels (``GAP_LANE=rbc_lane_eco GAP_TOP=rbc_top_eco``) and once on the frozen
ones. It read the final layouts and sign-off runs in ``build/``, whose
netlists and SPEF files are byte-equal to those of the clean-clone build of
371113b that *All four levels: whole sign-off from a clean clone, before and
after the ECO* records. The flat check's own script was also run directly on
the sign-off SPEF files of both levels, and the lane alone was timed in
OpenROAD 26Q2 with the cell LEFs, to separate the timer from the parasitics.
Nothing was rebuilt.

The path
--------

The four worst flat setup paths are one path, in each of the four lanes. It
starts at the select flop ``u_scan.data_select_a[1]``, which fans out to 10,
24 and 34 loads through its buffer tree to the AO32 data selects of the read
stage, and runs through the carry-save adders into ``u_scan.word_sum[103]``.
The ECO lane's sign-off reports the same path first. The next ones in the flat
report end at ``word_sum[104]`` (+26.4 ps), ``word_sum[145]`` and
``word_sum[146]`` (+33.6 and +33.9 ps), all inside the lanes. The worst path
across a lane boundary in the flat check keeps 134.6 ps (``pt_in`` into
``u_lane0``), so the lane's port budgets play no part here. The flat report
(clean-clone build, ``check-flat-timing-eco``, func SS) reads::

  Startpoint: u_lane0/u_scan.data_select_a[1]$_SDFF_PP0_
  Endpoint: u_lane0/u_scan.word_sum[103]$_DFF_P_
  ...
                        279.2  279.2   clock network delay (propagated)
       2    9.1   70.0   97.8  376.9 v u_lane0/u_scan.data_select_a[1]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
      10   13.3  169.6   94.7  471.7 ^ u_lane0/_07145_/Y (INVx1_ASAP7_75t_L)
      24   20.6   93.9   73.5  545.2 ^ u_lane0/rebuffer96/Y (BUFx3_ASAP7_75t_L)
  ...
                            1120.3   data arrival time
                        249.6 1192.6   clock network delay (propagated)
                        -30.0 1162.6   clock uncertainty
                         20.8 1183.3   clock reconvergence pessimism
                        -38.9 1144.4   library setup time
                               24.2   slack (MET)

and the ECO lane's sign-off (``build/signoff/rbc_lane_eco/timing/func/SS/setup.rpt``)
gives the same stages 8.5, 12.7 and 19.9 fF of load, 95.8, 90.8 and 71.7 ps
of delay, and 0.0456 ns of slack.

The clocks cancel. In the flat design the clock reaches the launch flop
131.7 ps and the capture flop 115.9 ps later than in the lane alone, because
the top's tree comes first. The reconvergence credit for the shared tree grows
by 16.0 ps, so the skew between the two flops is the same to 0.2 ps.
Uncertainty, derates, corner and setup time are the same in both runs.

.. list-table:: Worst ECO path, func SS (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Component
     - Flat check
     - Flat, sign-off SPEF
     - Lane sign-off
   * - Launch clock at the start flop
     - 279.2
     - 279.4
     - 147.4
   * - Data, clock pin to D
     - 841.1
     - 819.5
     - 819.5
   * - Capture clock at the end flop
     - 249.6
     - 249.7
     - 133.6
   * - Reconvergence credit
     - 20.8
     - 20.7
     - 4.8
   * - Uncertainty
     - -30.0
     - -30.0
     - -30.0
   * - Setup time
     - -38.9
     - -38.9
     - -38.9
   * - Slack (period 943 ps)
     - +24.2
     - +45.6
     - +45.6

Slack is the period plus capture clock and credit, less uncertainty, setup,
launch clock and data. Against the lane's sign-off the flat run loses 21.6 ps
in data and wins 0.2 ps in the clocks.

Cause
-----

The data path is longer in every stage, by 0.1 to 3.9 ps. The seven stages of
the select fan-out, where the nets are long and heavily loaded, make 16.3 ps
of it, and the adder chain the rest. Six of those seven nets carry 0.5 to
0.7 fF more in the layout flow's SPEF. Timed alone on that SPEF, the lane gives
+24.2 ps for this path, the flat figure, so the top plays no part either.

The two SPEF files of a level come from the same routed layout and the kit's
one set of extraction rules, but from two extractors. The layout flow's final
stage uses the place-and-route tool's own extraction, and sign-off uses
OpenROAD's. Run on the ECO lane's final DEF, OpenROAD's
``extract_parasitics`` gives the sign-off's net capacitances exactly. The
place-and-route tool gives its own figures from its database and from the DEF
alike. The resistances of the layout SPEF are within 2% of the sign-off's,
but it puts more capacitance to ground and less into coupling (ECO lane 9.19
and 5.19 pF, against 5.76 and 7.74 pF), with more in total.

.. list-table:: Wire capacitance of each level at SS (pF)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Layout SPEF
     - Sign-off SPEF
     - Total
     - Median net
   * - ``rbc_lane``
     - 13.38
     - 12.60
     - +6.2%
     - +10.8%
   * - ``rbc_lane_eco``
     - 14.38
     - 13.50
     - +6.5%
     - +10.9%
   * - ``rbc_top``, ``rbc_top_eco``
     - 16.09
     - 14.69
     - +9.6%
     - +12.1%

The flat check on the sign-off SPEF files passes every line in func SS. Its
setup becomes +45.6 ps for the ECO design and +87.6 ps for the frozen one,
and its hold +42.0 and +42.2 ps (+43.3 and +43.6 ps on the layout SPEF). The
check itself is unchanged. Which extractor is nearer the truth was not
examined. The flat figure is the more pessimistic of the two.

.. list-table:: Worst ECO paths inside a lane, func SS slack (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Start to end (``u_scan``)
     - Flat
     - Flat, sign-off SPEF
     - Lane alone
     - Lane alone, sign-off SPEF
   * - ``data_select_a[1]`` to ``word_sum[103]``
     - 24.2
     - 45.6
     - 24.2
     - 45.6
   * - ``data_select_a[1]`` to ``word_sum[104]``
     - 26.4
     - 47.3
     - 26.4
     - 47.3
   * - ``data_select_a[1]`` to ``word_sum[145]``
     - 33.6
     - 47.1
     - 33.6
     - 47.0
   * - ``data_select_a[1]`` to ``word_sum[146]``
     - 33.9
     - 46.2
     - 33.9
     - 46.2
   * - ``data_select_b[0]`` to ``word_sum[83]``
     - 40.8
     - 49.4
     - 40.8
     - 49.4
   * - ``data_select_a[1]`` to ``word_overflow_pixels[1]``
     - 45.3
     - 72.8
     - 45.2
     - 72.8

Paths through the select fan-out lose the most (up to 27.5 ps on
``word_overflow_pixels[1]``). The change loaded that fan-out. In the ECO lane
the select inverter ``_07145_`` drives 10 loads instead of 6 (12.7 against
3.0 fF on the sign-off SPEF), and its delay rises from 37.7 to 90.8 ps. This
is why the change's read stage shows the gap first.

Frozen design
-------------

Release 1.0 compares +82.5 ps flat with the lane's own +92.9 ps, but these are
different paths. The flat worst is in the top, from the ``bm_ready`` input to
``u_out_read.bm_last``, and the top's sign-off reports it first at +87.7 ps.
The lane's own worst runs from its ``swap`` input on the 471.5 ps port budget
to ``u_ingress.read_pointer[3]``. In the flat design ``swap`` comes from the
top, and the paths through the ``swap``, ``rule`` and ``rst_n`` pins of the
lanes keep 174.6 ps or more. The flat worst is therefore to be compared with
the top's +87.7 ps, and the 5.2 ps between them is the extraction, as in the
ECO design. The flat worst path inside a lane ends at
``u_scan.g_prefix[12].g_layer[0].held[7]``. It is 7.6 ps below the lane's
sign-off, and 7.1 ps of that is data.

.. list-table:: Frozen design, func SS slack (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Flat check
     - Flat, sign-off SPEF
     - Own sign-off
   * - ``bm_ready`` to ``u_out_read.bm_last`` (top)
     - 82.5
     - 87.6
     - 87.7
   * - ``u_scan.word_sum[16]`` to ``u_scan.g_prefix[12].g_layer[0].held[7]``
       (each lane)
     - 92.1
     - 99.5
     - 99.7
   * - ``swap`` to ``u_ingress.read_pointer[3]`` (lane input)
     - not a flat path
     - not a flat path
     - 92.9

On the top path the sign-off SPEF shortens the data by 3.9 ps, and the top's
tree delays the capture flop 1.4 ps more than the launch reference. Paths to
the top's ``scan_out`` ports move the other way, by up to 8.9 ps. Their budget
counts from the register nearest the mean clock arrival, which is a different
register on the other SPEF and shares less of the tree with the launching
flop (reconvergence credit 25.7 against 14.7 ps for ``scan_out[0]``). On the
sign-off SPEF no flat path falls below the top path's +87.6 ps.

Rerunning the comparison
------------------------

``make flat-gap`` (``flow/flat_gap.mk``) checks that both levels' final netlists and SPEF files and both
sign-off SPEF files exist, and builds nothing::

  make flat-gap GAP_LANE=rbc_lane_eco GAP_TOP=rbc_top_eco

``GAP_LANE`` and ``GAP_TOP`` name the build folders (default ``rbc_lane`` and
``rbc_top``), ``GAP_COUNT`` the number of flat paths to read (default 40,
where the four lanes' copies of a path count as four) and ``GAP_BUILD`` the output folder (default
``build/checks/flat_gap/<lane>``). Four sessions of ``flow/checks/flat_gap.tcl``
time the flat design and the lane alone, each on the layout and on the
sign-off SPEF, in func SS. ``flow/checks/flat_gap.py`` pairs the paths and
prints ``table.txt`` with the slack of each path and the components of the
worst flat path and the worst path inside a lane. It took 10 s for the ECO
design. The make fails when an input is missing (seen with revision B while
its top had no sign-off run), when a path cannot be found in the lane (seen
with a made-up start flop), or when a report holds no path (seen with an empty
one).

Not checked
-----------

* The place-and-route tool's timer and OpenROAD agree to 0.1 ps on the ECO
  path. On the frozen lane's ``swap`` path, on the sign-off SPEF, the former
  gives +87.2 ps and OpenROAD +92.9 ps. Most of the 5.7 ps is one
  ``OA331x1`` arc (57.9 against 53.3 ps at the same input slew and load). This
  was not examined further. The flat check never times that path on a port
  budget.
* Only func SS setup was compared. Shift mode, the FF corner and hold were not
  analysed, apart from the hold figures above.
* Timing uses no crosstalk analysis, so the split between ground and coupling
  capacitance does not change a delay here. Only the totals count.

Revision B
----------

``make flat-gap GAP_LANE=rbc_lane_b GAP_TOP=rbc_top_b`` on the build of
97e4f64, after the whole sign-off runs of both revision B levels (lane +85.7 ps,
top +67.5 ps), gave::

  # flat SS, worst setup slack 57.51 ps, lane parasitics build/rbc_lane_b/6_final.spef
  # flat SS, worst setup slack 63.14 ps, lane parasitics build/signoff/rbc_lane_b/parasitics/SS.spef
  start                            end                                                flat  flat so     lane  lane so
  bm_ready                         u_out_read.u_current_gate.u_icg                    57.5     63.1        -        -
  u_scan.word_sum[78]$_DFF_P_      u_scan.g_prefix[12].g_layer[3].held[6]$_DFF_P_     83.1     90.5     83.2     90.6
  u_scan.row_base[22]$_SDFFE_PP0P_ u_scan.row_base[32]$_SDFFE_PP0P_                   83.8     88.4     83.8     88.4

Here the flat worst is not a lane path. It runs from the top's ``bm_ready``
input to the clock gate of the output reader, as in the frozen design, and the
top's own sign-off times it at +67.5 ps. The 10.0 ps between the two are 5.6 ps
of extraction (63.1 on sign-off's SPEF) and 4.4 ps of the input budget's
reference: the budget counts from the mean clock arrival, which in the flat
netlist also averages the lanes' registers.

The lane's own +85.7 ps path starts at its ``swap`` input on the 471.5 ps port
budget and ends at ``u_ingress.read_pointer[3]``, as in the frozen lane. In
the flat design ``swap`` comes from a top register and keeps more. Inside the
lanes, flat and alone agree within 0.1 ps on either SPEF (83.1 against 83.2
on the layout's, 90.5 against 90.6 on sign-off's), so the lane boundary and the
top's clock tree cost nothing, and the only gap is the extraction, 7.4 ps on
this path. The overflow change's stages are not the worst: the accumulate loop
keeps 118.7 ps after routing (``make lane-b-slack``).
