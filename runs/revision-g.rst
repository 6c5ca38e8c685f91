Revision G: a metal-only change on revision F
=============================================

Revision G is the architects' change for the next metal revision
(*Cardston-RBC interface*, Revision G), made on revision F's signed-off
routed databases by rewiring free spares and existing pins (*Cardston-RBC
plan*, Revision G). The RTL, model and bench patches are eco/revg/ on
revision C's tree. The levels ``rbc_lane_g`` and ``rbc_top_g`` are built by
flow/revg.mk: the patched RTL's synthesis, the patch finder
(flow/eco/find_patch.py), then the ECO stage (flow/revg/) on F's final
database, the lane first and the top with the G lane's views.

The figures come from the working build at four threads at commit 1f9ae19
(``make build/rbc_top_g/6_final.gds build/rbc_lane_g/views/rbc_lane.lef``),
``signoff run signoff/rbc_lane_g.toml`` and ``signoff run
signoff/rbc_top_g.toml --record`` (rows committed in 1f9ae19), the own checks
of revision G, ``make revg-changed-masks revg-spare-map power-tables-g
pictures-g`` and ``make handoff`` at commit 3cae6ad. Release 1.6's
clean-clone run repeats the build and the sign-off (run *release-1.6*).

Benches
-------

The lane bench ties every ``sat_event`` pulse to the credit of its own event,
so a missing, extra or late pulse fails any run. Two tests are new:
``sat_example`` (the specification's example on every layer, both signs and
spacings 0 to 3, 3 pulses each) and ``sat_forward`` (random runs that drive
words to -8 at spacings that hit the write register and the one behind it,
and swaps as early as the lane allows). The top bench adds ``ro_writes``
(every read-only address, four data values, read-back of every register, also
while tiles run, RW and unmapped accesses as before) and ``first_access`` (a
read-only write, an RW write and a read in the first ``apb_pclk`` cycle after
``apb_presetn``, ``rst_n`` and both). The sign-off command's design check
allows 12 runs a level, so the top's new tests run after ``rst_apb`` in one
run (``+test=rst_apb,ro_writes,first_access``).

.. list-table:: Function checks on the patched RTL (sign-off command, --only lock,design,bench,coverage,mutants)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``rbc_lane_g``
     - ``rbc_top_g``
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Lines and branches
     - 233/233, 105/105
     - 591/591, 274/274
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors are revision C's (a memory gate's enable stuck at 1). Fourteen
hand-made mutants on the changed lines (revision F's behaviour, no -8 check
on the forwarded paths, ``apb_pslverr`` on RW writes or on reads, an ID bit
flipped) were each caught, in a scratch copy. ``make check-revg-bench-case``
runs the four new tests on revision F's RTL, where each must fail on the line
that shows the old behaviour.

The patch
---------

The finder compares F's final netlist with the patched synthesis at every
register, output bit and macro input, with ``scan_en`` at 0, and proves each
point. It then writes each difference over nets of F in the spare kinds by
exact synthesis and proves the patched F netlist equal to the patched
synthesis at every point (lane 3,026 points, top 5,419). Input ports' own
nets are never read, since sign-off wants their buffer between port and
logic.

.. list-table:: Registers whose next state differs, and their patch
   :header-rows: 1
   :widths: 24 36 40

   * - Register
     - New next state, over nets of F
     - Gates
   * - ``u_accum.sat_event``
     - ``rst_n`` and the read's valid with its overflow (the complement of
       AO32 ``_04171_``)
     - p0 NOR2 (``_02428_`` = !rst_n, ``_04171_``)
   * - ``u_apb_regs.apb_prdata[0]``
     - the old value, and 0 at address 0 while ``apb_psel``
     - p0 NOR2, p1 NOR2, p2 OAI22
   * - ``u_apb_regs.apb_prdata[1]``
     - the old value, or 1 at address 0 while ``apb_psel``
     - p1 (shared), p3 NAND2, p4 AOI22
   * - ``u_apb_regs.apb_pslverr``
     - the held value, or while ``apb_psel`` an unmapped address or a write
       with ``paddr[4]`` or ``paddr[2]`` equal to ``paddr[3]``
     - p5 XOR2, p6 NAND2, p7 AOI22, p8 NOR2, p9 AOI22, p10 INV

The lane takes 1 gate and the top 11 (the plan's estimate was about 13). The
old next-state drivers (``_11861_`` in the lane, and the drivers of
``_05477_``, ``_05488_`` and ``_08590_`` at the top) are left dead in place,
on their own inputs. The equivalence checker proves the lane's patched netlist equal to the
patched RTL (``make lane-g-patch-eq``). At the top it ends without a verdict,
as it does for revision F's own final top against revision C's sources, so
the top's patch rests on the finder's proof and on sign-off's ``equiv`` and
``rtl`` checks, which pass.

Spares used
-----------

The ECO stage takes each gate's nearest free spare of its kind to the centre
of the registers that the cone feeds and the drivers that it reads.

.. list-table:: Spares used (build/rbc_*_g/eco/spares_used.csv)
   :header-rows: 1
   :widths: 12 12 30 16 30

   * - Level
     - Gate
     - Spare
     - Group
     - From its target
   * - lane
     - p0
     - ``spare_g01_5_nor2x1``
     - g01
     - 4.03 um
   * - top
     - p0, p2, p3, p4, p5, p10
     - NOR2, OAI22, NAND2, AOI22, XOR2, INV of g02
     - g02 (``pclk``)
     - 2.31, 1.81, 9.13, 7.98, 0.59, 5.94 um
   * - top
     - p1, p6, p7
     - NOR2, NAND2, AOI22 of g00
     - g00 (``pclk``)
     - 22.09, 18.95, 22.90 um
   * - top
     - p8, p9
     - NOR2, AOI22 of g01
     - g01 (``pclk``)
     - 27.62, 27.75 um

Every top gate comes from the three ``pclk`` groups beside the APB
registers, as the plan expected. The far ones are second and third choices
once g02's one NOR2, NAND2 and AOI22 were taken, and they sit on 10 ns paths.

Routing
-------

The changed nets are the spare outputs, the F nets that the spares read,
the tie nets whose inputs moved, and the old next-state nets. Each keeps its
wiring less the branches that reach no pin any more, a single-pin net keeps
none, and wires and vias on M5 and up (with their neighbours) are never cut.
The router then runs in a scratch design where all other wiring is special,
so nothing else can move. A new branch joins its net at the nearest old pin
below M5.

.. list-table:: Changed nets (sign-off's ``frozen`` figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_lane_g``
     - ``rbc_top_g``
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 5
     - 32
   * - Changed masks (``handoff/revg/changed_masks.txt``)
     - M1 to M4, V1 to V3 (7 of 34 layers)
     - M1 to M4, V1 to V3 (7 of 42 layers)
   * - ``frozen`` (base layers, ports, pins, pin order, outline, clock tree,
       M5 to M9 and V4 to V8)
     - PASS, 16 of 16
     - PASS, 16 of 16
   * - Router's check of the final database
     - 0 violations
     - 0 violations

The lane's old ``sat_event`` net ran 17 um on M5 from its AND2 to the flop.
Its M1 to M4 branch at the flop was cut back, and the M5 run stays on the
dead net with its two V4 vias and their M4 pads, so M5 and V4 are unchanged.

Timing of the rewired paths
---------------------------

From flow/revg/timing.tcl on each final database with its own parasitics,
worst path through each rewired pin.

.. list-table:: Rewired paths, functional mode (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin
     - F setup SS
     - G setup SS
     - F hold FF
     - G hold FF
   * - ``u_accum.sat_event/D``
     - +125.8
     - +84.9
     - +68.1
     - +40.7
   * - ``u_apb_regs.apb_prdata[0]/D``
     - +4,551.2
     - +4,466.8
     - +17.4
     - +14.3
   * - ``u_apb_regs.apb_prdata[1]/D``
     - +4,347.4
     - +4,220.7
     - +49.1
     - +44.1
   * - ``u_apb_regs.apb_pslverr/D``
     - +4,647.1
     - +4,385.2
     - +17.8
     - +53.4

The lane's worst setup and hold are unchanged (sign-off +86.9 and +14.6 ps),
and so are the top's (+64.4 and +12.2 ps). The ``sat_event`` path now runs
through the spare NOR2 in g01, 20 um south of the accumulate logic, on M2 to
M4, and keeps 84.9 ps. No timing fix was needed.

What failed, and its fix
------------------------

Each was seen in a build of ``rbc_top_g`` on the way and is now part of the
stage.

- The global router stopped on a lane pin above its top layer (``u_lane1``
  pins lie on M5 and up). It now takes the level's own signal layers with no
  room on M5 and up.
- A branch joined at a port's pin on M5 went up through V4. Pins on frozen
  layers are no longer taken to join a branch, and a port on the held part of
  a changed net names that part in the scratch design.
- The router found no access point on ``_09844_/A1`` beside that net's own
  held via (a pin with one access point). The route is tried again from the
  next old pin (a hook in tools/ names the pin).
- The scratch design reported line ends and corners inside held wiring,
  which the router does not merge when it is special. The final database,
  with every net whole, is checked by the router instead, and must be clean.
- That check faulted one new branch (``_05470_``, end-of-line spacing to
  ``net1485`` on M2) and the dead next-state nets' leftover pads (minimum
  area). The branch is routed again from another old pin (three anchors given
  up, ``_09768_/A``, ``_09768_/B`` and ``_12831_/B1``), and a single-pin net
  keeps no wiring.
- Sign-off's ``electrical`` failed on ``port_buffers``: the first top patch
  read ``apb_paddr[2]``, ``apb_paddr[3]`` and ``apb_pwrite`` at their ports.
  The finder now reads only the buffered nets (``net1475``, ``net1476``,
  ``net1502``), and the top is SIGNOFF PASS.

Sign-off and own checks
-----------------------

``rbc_lane_g`` SIGNOFF PASS (30 passed, record included) and ``rbc_top_g``
SIGNOFF PASS (30 passed), with revision F's figures: lane +86.9/+14.6 ps,
42.871 mW, top +64.4/+12.2 ps, 194.918 mW. Revision G's own checks passed:
flat timing func SS +64.9/+41.4 ps, FF +250.9/+11.3 ps, shift SS
+639.8/+41.4 ps, FF +803.5/+11.3 ps; scan shift through 4 and 19 chains;
four-state runs; SLVT 0% at both levels; IR sum 0.310% + 1.255% = 1.542%;
outline and floorplan; changed masks; spare map. Each has a case that failed
as it should.

The power table (``make power-tables-g``) gives 42.871 mW for both lanes and
194.917 mW for F's top against 194.918 mW for G's. The used spares are one
cell in the lane and eleven at the top, whose inputs now switch with
``apb_paddr`` and ``apb_pwrite``.

The G lane's abstract lists its pins in another order than F's, with the same
shapes and obstructions (every pin and the obstruction block compared). The
top's frozen check passes with it, and the hand-off views of ``revg`` time
within 1.231 ps of sign-off at every level, mode and corner (``make
own-checks`` at commit 3cae6ad, 66 of 66 passed).

Not checked
-----------

No spare check runs on G's layouts, since F's would flag the used spares.
The spare map check holds that exactly the recorded spares are used and that
every other one keeps its inputs tied low and its output open, and
sign-off's base-layer check holds every cell's kind and place.
