Results by revision
===================

These are the figures of each revision's release, kept here when the
project's README moved to one table of the mission's targets. Each table
names the run that made it. Every setup and hold figure rests on the
memories' typical-only views and is an estimate (*Cardston-RBC plan*, Memory
views, and run *memory-derate* for the margins with a derate from the kit).
Release 1.9 laid out the tops of release 1.0 and revisions B to E again and
changed revision F's top in metal for the STATUS mend (*Cardston-RBC plan*,
STATUS mend). Release 1.9.1 gave revision C's top an ECO on its routed
database that sets the crossbar's head gate in LVT, so that its hand-off
clock reference follows the sign-off's at every corner (*Cardston-RBC
integration*, Constraints). The first table gives those tops as releases 1.9
and 1.9.1 build them, and the tables after it keep the figures of the release
that first built each revision. The lanes, revision G and revision H are
unchanged.

.. csv-table:: The tops as release 1.9 builds them (run *release-1.9*; revision C's top with its ECO, run *release-1.9.1*)
   :header: Figure, ``rbc_top``, ``rbc_top_eco``, ``rbc_top_b``, ``rbc_top_c``, ``rbc_top_d`` (800 ps), ``rbc_top_e``, ``rbc_top_f``
   :widths: 16 12 12 12 12 12 12 12

   "Setup at SS (estimate), sign-off and flat", "+50.8, flat +44.2 ps", "+50.8, flat +24.2 ps", "+54.3, flat +47.0 ps", "+81.3, flat +68.8 ps", "+23.7, flat +34.3 ps", "+63.7, flat +70.5 ps", "+64.4, flat +64.9 ps"
   "Hold at SS and FF (estimate), sign-off and flat", "+12.2, flat +12.0 ps", "+12.2, flat +12.8 ps", "+13.2, flat +13.4 ps", "+13.0, flat +13.0 ps", "+13.1, flat +13.3 ps", "+13.3, flat +12.6 ps", "+12.2, flat +11.3 ps"
   "Static IR drop, top and sum", "1.73%, 2.067%", "1.73%, 2.070%", "1.73%, 1.974%", "1.25%, 1.458%", "1.46%, 1.706%", "1.40%, 1.755%", "1.26%, 1.542%"
   "Power on the workload (estimate)", 281.78 mW, 282.22 mW, 281.94 mW, 194.92 mW, 229.07 mW, 195.12 mW, 194.92 mW
   "Synthesized, placed cells", "7,118, 10,530", "7,118, 10,530", "7,101, 10,651", "7,136, 10,631", "7,127, 10,927", "7,125, 9,660", "7,138 (mended sources), 10,777"
   "Memory paths at the kit's ratio, setup at SS", +45.9 ps, +45.9 ps, +40.2 ps, +76.1 ps, +79.7 ps, +120.4 ps, +94.7 ps
   "Coverage, mutants", "100%, 30/30 and 20/20", "100%, 30/30 and 20/20", "100%, 30/30 and 20/20", "100%, 29/30 and 20/20", "100%, 29/30 and 20/20", "100%, 29/30 and 20/20", "100%, 29/30 and 20/20"
   "Verdict", PASS, "OPEN (frozen tool row, ECO lane)", PASS, PASS, PASS, PASS, "PASS, frozen against release 1.5's layout"
   "Layout", "laid out again on the frozen top's outline and pins", "release 1.0's top, no cell changed", laid out again, "laid out again, the head gate in LVT by an ECO on the routed database", "laid out again, setup repair at the kit's memory ratio", "laid out again", "release 1.5's layout with 2 spares rewired, 7 nets"

Each top keeps its release's throughput, latency, workload cycles, outline,
pins and macro placement, and routes with no router violation. Revision D's
top has 5 SLVT cells and the others none.

.. csv-table:: Targets and results at 943 ps (clean clone of 3ccedf3, run *release-1.2*, unless named; releases 1.0 and 1.1 gave the figures of run *release-1.1* again, and release 1.3 gave them all again)
   :header: Target, Limit, ``rbc_lane`` (1.0), ``rbc_top`` (1.0), ``rbc_lane_b`` (1.1), ``rbc_top_b`` (1.1), ``rbc_lane_c`` (1.2), ``rbc_top_c`` (1.2)
   :widths: 13 19 12 12 12 12 10 10

   "Setup at SS, 943 ps (estimate)", "no negative slack, extracted, 5% OCV", +92.9 ps, "+87.7 ps, flat +82.5 ps", +85.7 ps, "+67.5 ps, flat +57.5 ps", +86.3 ps, "+56.8 ps, flat +52.7 ps"
   Hold at SS and FF (estimate), no negative slack, +12.4 ps, "+14.0 ps, flat +14.4 ps", +14.6 ps, "+13.7 ps, flat +13.8 ps", +10.1 ps, "+13.0 ps, flat +13.2 ps"
   Throughput, at least 95% of 4 x P = 60.8 pixels a cycle, n/a, "62.119 pixels a cycle (97.1%), P = 16", n/a, 62.119 pixels a cycle (97.1%), n/a, 62.119 pixels a cycle (97.1%)
   Pass-through latency, at most 7 cycles, n/a, 4 cycles, n/a, 4 cycles, n/a, 4 cycles
   Static IR drop, "lane 0.5%, top 2.4% at the bumps, 3% in all", 0.34%, "1.73%, sum 2.07%", 0.24%, "1.73%, sum 1.98%", 0.24%, "1.25%, sum 1.46%"
   SLVT share, at most 25% of cells, 0%, 0%, 0%, 0%, 0%, 0%
   Channels between lanes, at most 12 um, n/a, 10.368 um, n/a, 10.368 um, n/a, 10.368 um
   Routing layers, "lane M1 to M6, top M1 to M7, M8 and M9 supply", "met, 0 router violations", "met, 0 router violations", "met, 0 router violations", "met, 0 router violations", "met, 0 router violations", "met, 0 router violations"
   DRC and LVS, no class of error beyond a stock block's, "pass, on the windows that the command samples", "pass, on the windows that the command samples", pass, pass, pass, pass
   Coverage, 90% of lines and branches, 100% and 100%, 100% and 100%, 100% and 100%, 100% and 100%, 100% and 100%, 100% and 100%
   "Mutants, all and control", 85% and 70%, 29/30 and 20/20, 30/30 and 20/20, 29/30 and 20/20, 30/30 and 20/20, 29/30 and 20/20, 29/30 and 20/20
   Synthesized cells, "lane 12,000, top 22,000", "5,987", "7,113", "6,422", "7,127", "6,392", "7,117"
   Overflow behaviour (late change), the -8 code of *Cardston-RBC interface*, "as an ECO: 5.68% of the lane touched against 3%, **not signed off** (runs *eco-sizing*, *lane-eco*)", the ECO leaves the top's cells unchanged (run *top-eco*), "in full, signed off; accumulate loop +118.7 ps after routing (run *revision-b*)", "in full, signed off", "in full, signed off; accumulate loop +106.2 ps after routing (run *revision-c*)", "in full, signed off"
   "Power on the workload, sign-off's count (estimate)", "revision C: lane 50.39 mW, top 225.56 mW, 20% under revision B", 62.9 mW, 281.5 mW, 63.0 mW, 282.0 mW, 42.88 mW, 194.57 mW
   Workload cycles and pixel rate, "revision C: revision B's, 2,389 and 15.769 (lane), 5,169 and 62.119 (top)", n/a, n/a, "2,389, 15.769", "5,169, 62.119", "2,389, 15.769", "5,169, 62.119"
   "Outline, pins and macro placement", unchanged from release 1.0, n/a, n/a, equal (``make check-same-floorplan``), equal (``make check-same-floorplan``), equal (``make check-same-floorplan``), equal (``make check-same-floorplan``)

.. csv-table:: Revision D at 800 ps (clean clone of 15e9173, run *release-1.3*, and the whole-run cycle count of run *release-1.3.1*)
   :header: Target, Limit, ``rbc_lane_d`` (1.3), ``rbc_top_d`` (1.3)
   :widths: 22 38 20 20

   "Setup at SS, 800 ps (estimate)", "no negative slack, extracted, 5% OCV", +40.1 ps, "+28.0 ps, flat +32.4 ps"
   Hold at SS and FF (estimate), no negative slack, +12.7 ps, "+10.1 ps, flat +11.2 ps"
   Port budgets, "top: events 361 ps, bitmap 399 ps, pass-through 442 and 323 ps", "400 ps, ``pt_in`` 477 ps, ``pt_out`` 358 ps", met
   Throughput and latency, "at least 60.8 pixels a cycle, at most 7 cycles", n/a, "62.119 pixels a cycle (97.1%), 4 cycles"
   Static IR drop, "lane 0.5%, top 2.4% at the bumps, 3% in all, memories at 1.66, 1.07 and 3.54 mW", 0.29%, "1.46%, sum 1.71%"
   SLVT share, "at most 25% of cells, failing paths only", "1.6% (accumulate loop, read data)", "0.2% (``scan_en`` tree, one lane pin path)"
   "Routing, DRC and LVS", as at 943 ps, "met, 0 router violations, pass", "met, 0 router violations, pass"
   "Coverage, mutants", as at 943 ps, "100% and 100%, 29/30 and 20/20", "100% and 100%, 29/30 and 20/20"
   "Power on the workload, sign-off's count (estimate)", "lane 55.62 mW, top 252.38 mW", "50.51 mW (40.41 pJ a cycle)", "229.43 mW (183.54 pJ a cycle)"
   Workload cycles and pixel rate, "revision C's 2,389 and 15.769 (lane) and 62.119 (top); the top's whole run 5,256 clk cycles", "2,389, 15.769", "5,256 for the whole run (run *release-1.3.1*), the workload 4,220 cycles from first to last beat as in revision C, 62.119"
   "Outline, pins and macro placement", unchanged from release 1.0, equal (``make check-same-floorplan``), equal (``make check-same-floorplan``)

.. csv-table:: Revision E at 943 ps in the 200 x 240 um slot (clean clone of 8c96d21, run *release-1.4*; run *revision-e* gave the same)
   :header: Target, Limit, ``rbc_lane_e``, ``rbc_top_e``
   :widths: 22 38 20 20

   "Setup at SS, 943 ps (estimate)", "no negative slack, extracted, 5% OCV", +77.9 ps, "+55.4 ps, flat +66.9 ps"
   Hold at SS and FF (estimate), no negative slack, +12.8 ps, "+13.7 ps, flat +12.6 ps"
   "Outline", "slot 200.0 x 240.0 um, top die 46,000 um2, lane at 52% of its first synthesis", "36.864 x 179.820 um, 51.9% at the fewest whole rows", "186.624 x 238.680 um, 44,543 um2"
   Port budgets, "top: revision C's; lane ``pt_in`` 555 ps, ``pt_out`` 415 ps", met, met
   Throughput and latency, "at least 60.8 pixels a cycle, at most 7 cycles", n/a, "62.119 pixels a cycle (97.1%), 4 cycles"
   Static IR drop, "lane 0.5%, top 2.4% at the bumps, 3% in all", 0.35%, "1.40%, sum 1.75%"
   SLVT share, at most 25% of cells, 0%, 0%
   "Routing, DRC and LVS", as at 943 ps, "met, 0 router violations, pass", "met, 0 router violations, pass"
   "Coverage, mutants", as at 943 ps, "100% and 100%, 29/30 and 20/20", "100% and 100%, 29/30 and 20/20"
   "Power on the workload, sign-off's count (estimate)", "lane 50.39 mW, top 225.56 mW", 42.95 mW, 195.07 mW
   Workload cycles and pixel rate, "revision C's: 2,389 and 15.769 (lane), 5,169 and 62.119 (top)", "2,389, 15.769", "5,169, 62.119"

.. csv-table:: Revision F at 943 ps, revision C with spare cell groups (clean clone of 42725fc, run *release-1.5*; run *revision-f* gave the same)
   :header: Target, Limit, ``rbc_lane_f``, ``rbc_top_f``
   :widths: 22 38 20 20

   "Setup at SS, 943 ps (estimate)", "no negative slack, extracted, 5% OCV", +86.9 ps, "+64.4 ps, flat +65.2 ps"
   Hold at SS and FF (estimate), no negative slack, +14.6 ps, "+12.2 ps, flat +12.0 ps"
   Spare groups, "every register within 20 um of a complete group; about 12 a lane and 18 at the top", "12 groups, worst register 19.63 um", "21 groups (3 ``pclk``), worst register 18.85 um"
   Spares kept, "kind and place from insertion to the final database, inputs tied, outputs open, flops in their domain's chains", "met (``make check-spares-f``)", "met (``make check-spares-f``)"
   Throughput and latency, "at least 60.8 pixels a cycle, at most 7 cycles", n/a, "62.119 pixels a cycle (97.1%), 4 cycles"
   Static IR drop, "lane 0.5%, top 2.4% at the bumps, 3% in all", 0.31%, "1.26%, sum 1.54%"
   SLVT share, at most 25% of cells, 0%, 0%
   "Routing, DRC and LVS", as at 943 ps, "met, 0 router violations, pass", "met, 0 router violations, pass"
   "Coverage, mutants", as at 943 ps, "100% and 100%, 29/30 and 20/20", "100% and 100%, 29/30 and 20/20"
   "Power on the workload, sign-off's count (estimate)", "lane 50.39 mW, top 225.56 mW", "42.87 mW, spares 0.015 mW", "194.92 mW, spares 0.024 mW"
   Workload cycles and pixel rate, "revision C's: 2,389 and 15.769 (lane), 5,169 and 62.119 (top)", "2,389, 15.769", "5,169, 62.119"
   "Outline, pins and macro placement", unchanged from release 1.0, equal (``make check-same-floorplan``), equal (``make check-same-floorplan``)

.. image:: ../doc/pictures/rbc_top_f.png
   :width: 600
   :alt: Routed revision F top with its 21 spare groups framed in red

.. image:: ../doc/pictures/rbc_top_e.png
   :width: 300
   :alt: Routed revision E top: four tall lanes along the north edge, memories and logic in the south strip

Figures of the whole block (flat timing across both levels, the drop of both
levels together, throughput, latency and channels) stand in the top's column.
The ECO design keeps the figures that release 1.0 recorded: ECO lane setup
+45.6 ps, flat +24.2 ps, IR sum 2.070% (run *eco-signoff*). The lane's one
surviving mutant is explained in `Cardston-RBC verification
<../doc/verification.rst>`__, Mutants.

Releases
--------

- **1.5**, commit 42725fc: revision F (``rbc_lane_f``, ``rbc_top_f``),
  revision C in release 1.0's floorplan with spare cell groups for
  metal-only changes: 12 groups a lane and 21 at the top, every register
  within 20 um of one. ``make signoff`` in a clean clone (97 min 44 s) rebuilt
  revision F to the committed checksums of its DEFs and GDS layers and gave
  SIGNOFF PASS for both revision F levels and the ten signed-off levels of
  releases 1.0 to 1.4, the ECO levels OPEN as before, and 57 of 57 own
  checks. Both release runs of revision F passed and 28 of 28 own-check
  cases failed as they should. The earlier levels rebuilt byte-identical (run
  *release-1.5*). Chip integration takes ``revf`` with its spare map for
  release 1.0's slot, where a later metal revision is to be made.
- **1.4**, commit 8c96d21: revision E (``rbc_lane_e``, ``rbc_top_e``),
  revision C laid out again for a slot of at most 200 x 240 um, with each
  lane's eight macros in one column of four pairs. ``make signoff`` in a clean
  clone (85 min 53 s) gave SIGNOFF PASS for both revision E levels and the
  eight signed-off levels of releases 1.0 to 1.3.1, the ECO levels OPEN as
  before, 47 of 47 own checks and 22 of 22 own-check cases. Both release runs
  of revision E passed, and the earlier levels rebuilt byte-identical (run
  *release-1.4*). Chip integration takes ``reve`` for the new slot and
  ``revc`` or ``revd`` for release 1.0's.
- **1.3.1**, commit 5ce568c: the corrected lock holds ``rbc_top_d``'s whole
  bench run at 5,256 clk cycles, and ``rbc_top_d`` is SIGNOFF PASS with
  nothing else changed (run *release-1.3.1*).
- **1.3**, commit 15e9173: revision D (``rbc_lane_d``, ``rbc_top_d``),
  revision C's sources at 800 ps (1.25 GHz) in release 1.0's floorplan,
  synthesized and repaired at the new period with SLVT on failing paths only.
  ``make signoff`` in a clean clone (63 min 55 s) gave SIGNOFF PASS for
  ``rbc_lane_d`` and the six levels of releases 1.0 to 1.2, and 38 of 38 own
  checks. ``rbc_top_d`` is SIGNOFF OPEN, and FAIL in its release run, on one
  locked goal, the whole run's cycle count (below), with every other check
  passed. The lane's release run passed, and 18 of 18 own-check cases failed
  as they should (run *release-1.3*). Chip integration takes ``revc`` for a
  1.06 GHz clock and ``revd`` for 1.25 GHz.
- **1.2**, commit 3ccedf3: revision C (``rbc_lane_c``, ``rbc_top_c``), every
  memory port clocked only when used, in release 1.0's floorplan. The lane
  draws 42.88 mW and the top 194.57 mW on the workload (estimates), 31.9% and
  31.0% under revision B. ``make signoff`` in a clean clone (64 min 35 s) gave
  SIGNOFF PASS for all six signed-off levels and 31 of 31 own checks, and the
  release runs passed (run *release-1.2*). Chip integration takes revision C's
  views.
- **1.1**, commit 9a21d9b: revision B, the overflow change implemented in full
  in release 1.0's floorplan, so nothing changes at the pins. ``make signoff``
  in a clean clone (47 min 45 s) gave SIGNOFF PASS for both levels and 24 of
  24 own checks, and the release runs passed (run *release-1.1*).
- **1.0**, commit 371113b (run *release-1.0*): the frozen design, signed off at
  both levels, and the overflow change as an ECO of the signed-off lane
  (``rbc_lane_eco``, ``rbc_top_eco``), not signed off.

The RTL freeze, what each release holds and the project's status are recorded
in `Runs <README.rst>`__, Status.


Other make targets
------------------

Other targets: ``lane-final``, ``top-final``, ``top-gds`` and their ``lane-b``
to ``lane-f`` and ``top-b`` to ``top-f`` twins, ``eq-lane-final``,
``eq-lane-b`` to ``eq-lane-f``,
``lane-b-slack`` (the change's stages after placement and routing),
``lane-c-memory-timing`` and ``top-c-memory-timing`` (memory timing and clock
arrival of revisions B and C), ``lane-d-memory-timing`` and
``top-d-memory-timing`` (the same of revisions C and D), ``lane-e-memory-timing``
and ``top-e-memory-timing`` (revisions C and E), ``lane-e-congestion`` and
``top-e-congestion`` (global-route overflow by layer and region of revisions C
and E), ``lane-d-path-classes``
and ``top-d-path-classes`` (setup and SLVT cells by path class),
``power-tables`` (power by part of revisions C and D, ``POWER_REVISIONS="b c"``
for B and C), ``power-tables-e`` (C and E), ``power-tables-f`` (C and F, with the
spares' share), ``flat-gap`` (flat timing against a level's own run),
``check-spares-f`` (revision F's spare check), ``revf-checksums`` and
``check-revf-checksums`` (revision F's DEF and GDS layer checksums),
``revf-spare-map`` (the spare map of both F levels),
``bump-sources``, ``bump-sources-e``, ``handoff``, ``handoff-timing``,
``handoff-references-SET`` (a set's clock references by clock gate, one corner
a session), ``top-ir-probe`` (a drop probe of the top at the bumps),
``eco-tree``, ``revc-tree``, ``pictures`` and ``pictures-f``. Revision G's and
H's targets are ``revg-tree``, ``lane-g-synth``, ``lane-g-patch``,
``lane-g-patch-eq``, ``lane-g-final``, ``top-g-synth``, ``top-g-patch``,
``top-g-final``,
``revg-changed-masks``, ``revg-spare-map``, ``power-tables-g``,
``pictures-g``, ``revh-tree``, ``top-h-synth``, ``top-h-place``,
``top-h-final``, ``top-h-gds``, ``bump-sources-h``, ``check-revh-buffer`` (the output
buffer's unit bench), ``check-revh-mutants``, ``revh-spare-map``,
``revh-pins``, ``power-tables-h``, ``pictures-h``, ``top-h-path-classes``,
``top-h-congestion`` and ``top-h-placement``.
