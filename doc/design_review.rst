Cardston-RBC design review
==========================

Before design work the plan was checked against the specification by working
concrete cases through it: ordinary traffic, limits and mode changes, resets,
and the budgets of area, timing and power. Each row below is a fault shown by
such a case, and the plan carries every fix. Top bench runs are those of
``rbc_top_tb`` and lane bench runs those of ``rbc_lane_tb``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``swap_ready`` is registered in the lane and again in the top, so for
       three cycles after a swap tile control still sees all lanes ready. It
       swaps again and takes an output slot each time, so the lanes flip back
       or the reader waits on slots that are never written.
     - high
     - Tile control swaps again only after it has seen all four
       ``swap_ready`` low. A lane ignores ``swap`` while its ``swap_ready`` is
       low.
     - Top ``test=directed`` (empty tiles back to back), lane ``test=swap``,
       and the assertion in tile control of one swap and one slot per tile
   * - DR2
     - A beat holds a lane 1 event, a bare marker and two lane 1 events of
       the next tile. With a registered ready the top sends up to three
       events after the marker before it sees ready fall, and a one-entry
       lane input overwrites them.
     - high
     - A credit-based lane link with an 8-entry lane queue and eight credits
       per lane at the top. After a marker the lane pops nothing until
       ``swap``.
     - Top ``test=directed`` (that beat), ``test=workload`` and
       ``test=random`` (traffic across every tile boundary, checked against
       the model)
   * - DR3
     - A +1 crossing at row 5 with end of tile set is copied to all four
       lanes, so rows 4, 6 and 7 gain a crossing and read as covered to the
       end of the row.
     - high
     - The crossing goes only to the lane that owns its row, and the other
       three lanes get a bare marker.
     - Top ``test=directed``, a crossing that closes the tile in each of the
       four slots
   * - DR4
     - Two output words complete in one cycle while a read of the same
       single-port macro wins that cycle. The next row overwrites the
       collection register and a word is lost.
     - high
     - Writes win over reads, and the reader fetches one word ahead, since it
       needs the port one cycle in four.
     - Top ``test=stalls`` (``bm_ready`` patterns that put the read in each
       phase of the write cycle) and ``test=random``, and the assertion in
       output assembly that no write is lost
   * - DR5
     - ``rst_n`` falls 200 ps after an edge with ``ev_valid`` high. A
       synchronously reset ``ev_ready`` stays high to the next edge, the
       sender counts the beat and the FIFO input register drops it.
       ``apb_pready`` has the same window.
     - high
     - ``ev_ready`` and ``apb_pready`` are gated by their domain's reset
       synchronizer output, which falls as soon as the reset is asserted.
     - Top ``test=rst_core``, ``test=rst_apb`` and ``test=rst_both`` (each
       reset alone in mid-traffic at several offsets within a cycle), and
       lane ``test=reset``
   * - DR6
     - With the macros' power and one feed point per 50 um bump, the top
       alone shows about 2.5% of drop, so a split of 1.9% at the top and 1.0%
       in the lane fails the 3% limit.
     - high
     - Each bump is given as several feed points on the M9 straps under its
       16 um pad, and the split is 0.5% in the lane and 2.4% at the top.
     - The sign-off's ``ir`` check at both levels and ``make check-ir-sum``.
       With the bumps as feed points the top reads 9.02% (run *top-signoff*),
       so the fix is not enough and the item is open.
   * - DR7
     - With ``swap_ready`` raised after the last clear and the lane link
       reopened only after ``swap``, a tile takes 133 to 138 cycles for 128
       cycles of pixels, which is 92.8% against the 95% goal.
     - medium
     - The lane raises ``swap_ready`` once it has popped the marker and issued
       its last scan read, and its queue already holds the next tile's events
       when ``swap`` arrives.
     - Top ``test=workload`` at 128 events per lane and tile, with the
       throughput goal in the sign-off, and lane ``test=workload``

Second round
------------

These cases were found later by reading the plan, and all three were upheld.
The plan carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The crossbar sends one event per lane a cycle straight from the beat,
       so a beat with two events for one lane takes two cycles. Beats that
       alternate lanes 0, 0, 1, 1 and 2, 2, 3, 3 run at half rate, and random
       rows give 1.88 events a cycle instead of nearly 4.
     - high
     - A queue per lane in the crossbar, ahead of the lane's ``ev_`` port,
       takes up to four entries a cycle in slot order. A beat is popped when
       all its target queues have room.
     - Top ``test=rate``
   * - R2-2
     - An APB reset alone can leave a mixed rule in the running core. The
       core-side controller has a synchronous reset from an asynchronous
       source, and the APB-side RULE changes at a ``pclk`` edge while the core
       captures it, so a change from 0x8000 to 0x0006 can arrive as 0x8006.
     - high
     - Each controller takes the other domain's reset through a plain
       two-flop synchronizer, for both assertion and release. The rule is
       sent from a holding register that changes only while the handshake is
       idle.
     - Top ``test=rst_apb`` and ``test=rst_both``, with the reset swept
       across each cycle of a RULE transfer and every tile checked to use one
       whole rule
   * - R2-3
     - The bus budgets leave out the top's clock delay T to the lanes, and
       the 20 ps allowed covers T and the wire together. Hold at the top's
       capture can then fail by up to T on all 256 bits.
     - high
     - Budgets count from the mean register arrival at each level, the top's
       tree balances its registers with the lanes' inner registers, and the
       lane keeps a hold margin on the bus, now at ``pt_out``.
     - ``make check-flat-timing``: ``pt_in`` to lane 0 +141.5 ps setup at SS
       and +16.2 ps hold at FF (run *top-signoff*)

Late change and power grid
--------------------------

A third round read the plan for the overflow change and the power grid after
the first full pass, with the measured figures. Both cases were upheld.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The ECO may touch 3% of the lane's placed cells, about 210. A flag for
       every pixel and layer, carried through the two scan stages after the
       read data, costs about 400 cells, because the raw nibbles are gone
       after the read data stage.
     - high
     - The form of the change is chosen by its cell count, measured on the
       synthesized patched lane against the frozen netlist before any ECO
       script is written. A miss after three forms stays listed with its
       best figure.
     - Run *eco-sizing*, and the touched-cell goal of the ECO sign-off
   * - R3-2
     - Fed at its bumps, the top read 9.02% of drop on VSS against 2.4%, and
       6.67 points of it arose in the M8/M9 mesh: each bump fed one 1.6 um
       M9 strap, and its current ran along that strap to the next M8
       crossing. Fed at every M9 strap instead, it read 2.35%, which hides
       the mesh.
     - high
     - Sign-off stays fed at the bumps. M8 and M9 carry only supply, as
       straps of the widest width the rules allow (2 um) at 6 um per net, so
       every pad covers two or three straps of its net. M7 is dense over the
       lanes and M5 to M7 over the memories, with a strap centred where the
       analysis feeds each macro's current.
     - ``ir`` in the top's whole sign-off run and ``make check-ir-sum``
       (run *top-ir*)

Release 1.0 review
------------------

The review of release 1.0 raised four findings against the hand-off, the run
records and the grid. Each has its run, check or correction.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The hand-off SDC sources the sign-off command's helper by a path on
       the build machine, so chip integration cannot read it.
     - high
     - ``make handoff`` writes a standalone SDC for each level and mode, with
       the budgets' reference written out as a register's clock pin. The
       flow and the sign-off keep the helper.
     - ``make handoff-timing``: every set timed from its own files within
       1.0 ps of the sign-off, failing on an SDC that sources the helper (run
       *handoff-timing*)
   * - R4-2
     - The ECO's flat setup (+24.2 ps) is 21 ps below the ECO lane's own
       run (+45.6 ps), with no cause found.
     - medium
     - None needed. The flat check reads the layout flow's SPEF, which gives
       the nets about 11% more capacitance than the sign-off's extraction.
       On the sign-off's SPEF the flat path gives +45.6 ps. Revision B's gap
       is a top path, with 5.6 ps of extraction and 4.4 ps of the budget's
       reference.
     - ``make flat-gap`` (run *flat-gap*)
   * - R4-3
     - The top's grid lines up with the points where the drop analysis feeds
       the lanes' and memories' current, so the drop at the bumps might
       depend on that alignment.
     - medium
     - None needed. With the lane and memory grids moved by half their pitch
       the probe read 1.57% on VDD and 1.74% on VSS, against 1.74% and 1.55%
       aligned, both under 2.4%.
     - ``make top-ir-probe REGRID=1 SHIFT=0.5`` (run *top-ir*)
   * - R4-4
     - A run record gives the cell limit as 44,000 x 1.5, where the locked
       limit is now 12,000.
     - low
     - The figure is marked as the limit of that run's lock.
     - Run *lane-signoff-2*

Revision C
----------

Working the memory clock gates of revision C through the top's long paths and
the clock tree gave two cases. The plan carries both fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR10
     - The event FIFO starts the next head's read in the cycle after a pop, so
       its read enable depends on the crossbar's pop, which ends the room
       check, one of the top's long paths. As the enable of the read gate,
       that path must also meet the gate's setup at the gate's clock pin,
       which the clock reaches a gate delay before the memory clock pin.
       However the tree is balanced, the path loses the gate delay and the
       gate's setup at SS.
     - high
     - A gate need only be open in each cycle in which its port is enabled.
       The FIFO's read gates take a registered signal that covers every read
       of the next cycle, the FIFO holding a written beat, and the pop stays
       off every gate enable. The macros' ``ren_in`` pins still select each
       read.
     - The top's pop-to-enable paths and every gate enable, timed after the
       clock tree and after routing beside revision B
       (``make top-c-memory-timing``, run *revision-c*), the assertion in
       ``rbc_ram_64x64``, and ``slack`` in the top's sign-off. The read
       gates' enables start at ``stored`` and keep +406.5 ps after routing,
       and the pop ends at the ``ren_in`` pins with +277.0 ps (revision B
       +275.3 ps).
   * - DR11
     - If the tree balances the gates' clock pins with the registers, each
       memory clock pin is reached a gate delay late. Every hold check at FF
       from a register into a macro input (write data, addresses, enables)
       then needs that much more, which hold repair pays in delay cells near
       the macro pins.
     - medium
     - The memory clock pins are balanced with the registers that drive them,
       as in revision B. Each gate stands beside its macro's clock pin and
       joins the tree after it is built, where the memory's clock pins come
       closest to the registers' mean arrival, so the gate enables pay the
       gate delay instead.
     - Hold at FF into the macro inputs and the clock arrival at the memory
       clock pins against the registers, after routing beside revision B
       (``make lane-c-memory-timing``, ``make top-c-memory-timing``, run
       *revision-c*), and ``slack`` in both levels' sign-off. The lane's
       memory inputs keep +31.8 ps or more against revision B's +33.8 ps,
       with its memory clock pins −10.9 to +15.3 ps from the registers'
       mean. The top's keep +17.4 ps (revision B +20.5 ps), with its memory
       clock pins 14.3 to 18.2 ps before the registers' mean.

Revision D
----------

Working the 800 ps grade through the lane's loop and the bus gave three
cases. The plan carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - At 800 ps the accumulate loop (+106.2 ps at 943 ps) falls to −36.8 ps
       and the read data paths to −52.1 ps. Revision C's clock construction
       cannot give an earlier read clock, since banks 0 to 2 already hang on
       the earliest net it may use, and a trial on the root net put every
       register 80 ps late.
     - medium
     - Close both on logic, by synthesis at 800 ps and SLVT on those paths.
       An early read clock, if needed, gets its own branch off the root.
     - ``make lane-d-memory-timing`` (loop and read data after the clock
       tree and after routing, beside revision C), ``slack`` in
       ``rbc_lane_d``'s sign-off, run *revision-d*
   * - DR13
     - With release 1.0's 20 ps for the top's wire, a lane ``pt_out`` path
       of 427 ps and the measured 29.9 ps from lane pin to top port make
       456.9 ps against the 447 ps that the top's budget leaves. A
       neighbour lane, with 10 ps of channel and 30 ps between the lanes'
       clocks, arrives at 467 ps against 462 ps.
     - low
     - A 35 ps allowance, ``pt_in`` 477 ps and ``pt_out`` 358 ps. The
       neighbour case is then 452 ps within 477 ps.
     - ``make check-flat-timing-d`` (flat timing of both levels at SS and
       FF), ``slack`` in both revision D sign-offs
   * - DR14
     - A register added to the lane's bus stage repeats in all four lanes,
       giving 8 cycles against the limit of 7.
     - low
     - The bus keeps one register per lane. A stage that a report calls for
       can only go at the top.
     - ``bench_pass_through_cycles`` in ``rbc_top_d``'s sign-off, against
       revision C's 4 cycles

Revision E
----------

Two reviews read the plan of revision E. The first read an area recovery into
a 300 x 136 um slot and showed that it broke the lane's 52% starting
utilization (DR17), so the plan became the 200 x 240 um slot with one column of
macro pairs a lane. The second read that plan. The plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR15
     - With a 50 um strip the output memories' tops leave 3 um below the
       lanes with no rows, and the dense M6 over each memory leaves no track
       across it, so about 100 nets of lanes 2 and 3 squeeze through the
       margins.
     - high
     - Keep release 1.0's strip height, with a corridor of rows between the
       output memories and the lanes, where the top registers the signals of
       the lanes over them.
     - ``make top-e-congestion`` (overflow by layer and region, the corridor
       on its own), ``make check-floorplan-e`` (placed utilization), run
       *revision-e*
   * - DR16
     - The die height rounds up to whole rows, which put the first plan's die
       over both the slot and the area goal.
     - medium
     - Derive the outline with the rounding of every step to sites, tracks
       and rows, and check the built die against the slot.
     - ``make check-slot-e``, ``goals`` (die area) in ``rbc_top_e``'s sign-off
   * - DR17
     - A 5,453 um2 lane starts its first synthesis at 60.6% of its core; at
       52% the core alone needs about 5,964 um2.
     - high
     - Keep 52%. The slot becomes at most 200 x 240 um, with one column of
       four macro pairs a lane.
     - ``make check-lane-start-e`` (52% of the first synthesized area, the
       fewest whole rows)
   * - DR18
     - The lane's bus budgets of 540 and 400 ps allow 20 ps of top wire. With
       the measured 30 ps, lane 0's input arrives at 550 ps, and the neighbour
       case is 553 ps, against 540 ps.
     - low
     - A 35 ps allowance: ``pt_in`` 555 ps and ``pt_out`` 415 ps, and the
       neighbour case 538 ps.
     - ``make check-flat-timing-e``, ``slack`` in both revision E sign-offs
   * - DR19
     - Sized from release 1.0's first synthesis, the lane is too short for
       revision C's netlist, and a 36.0 um lane is narrower than the 36.82 um
       that the bus strip, a pair, the halos and the margins need.
     - high
     - The lane is 36.864 um wide, and its height comes from
       ``rbc_lane_e``'s own first synthesis.
     - ``make check-outline-e``, ``check-lane-start-e``, ``check-slot-e``,
       ``goals`` (die area) in ``rbc_top_e``'s sign-off
   * - DR20
     - In the column the read pins spread over about 116 um. Placed at the
       middle of the column, the loop's shared cells are 61 to 70 um from
       bank 3's read pins.
     - low
     - Place the loop's shared cells and the scan's cells that take all four
       words at the midpoint of the read pins, in bank 2's channel.
     - ``make lane-d-path-classes LEVEL_BUILD=build/rbc_lane_e`` (loop and
       read data after placement, the tree and routing, beside revision C),
       ``slack`` in ``rbc_lane_e``'s sign-off, run *revision-e*

Revisions F and G
-----------------

One review read the plan of revision F (spare cells) and of revision G (a
metal-only change on them), with the requirements, the specification, the
RTL of the changed units and the measured figures. It found two medium and
two low faults, and the plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR21
     - Revision G is laid onto a rebuild of revision F from a clean checkout,
       and its frozen check and mask list compare with that same rebuild. A
       tool version or thread count that moved one cell of the rebuilt F by a
       site would pass both, and G's metal would go onto base masks that
       differ from F's release.
     - medium
     - The revf hand-off commits checksums of F's final DEF and of each GDS
       layer at both levels, and G's build and ``make signoff`` stop unless
       the rebuilt F matches them.
     - ``make check-revf-checksums`` in ``make signoff``, its case
       ``check-revf-checksums-case`` (a cell moved one site), run
       *release-1.5*; the same check ahead of revision G's ECO stage
       (flow/revg.mk), run *revision-g*
   * - DR22
     - Spares made dont_touch before the clock tree include the spare flops,
       and a dont_touch flop stops the tree builder. Left free, the flops can
       be resized or moved by repair.
     - medium
     - Spare gates and ties are dont_touch when placed, spare flops right
       after the tree and before any repair, and every spare is FIRM. The
       spare check confirms each spare's kind and place.
     - ``make check-spares-f`` on both final databases and its cases (a
       spare moved a site, an input untied, a group missing from the record),
       both revision F sign-offs
   * - DR23
     - A metal fix on the APB side that needs a state bit finds only ``clk``
       spare flops, and moving a flop's clock to a ``pclk`` leaf changes the
       tree's sinks, which G's frozen clock tree forbids, and leaves a
       ``pclk`` flop in a ``clk`` chain.
     - low
     - The three groups beside the APB registers carry a ``pclk`` flop on
       the ``pclk`` tree, stitched into chain 18.
     - ``make check-spares-f`` (each spare flop's clock and chain),
       ``make check-scan-shift-f`` on ``rbc_top_f``
   * - DR24
     - The plan held M5 and up and the base layers only by the project's own
       mask compare, which would repeat the sign-off command's frozen check.
     - low
     - Each G level's ``[frozen]`` keeps base layers and freezes the wiring
       of M5 and above with V4 up; the per-layer GDS compare only writes the
       hand-off's list of changed masks.
     - ``frozen`` in both revision G sign-offs (16 of 16 items at each
       level, run *revision-g*), and ``make check-revg-changed-masks``

Revision H
----------

One review read the plan of revision H (the output buffer in eight register
files) with only the requirements, the plan, the specification, the RTL of the
output units and the kit's views of both memories. It found one medium and
one low fault, and the plan carries both fixes. Slots, words and beats were
traced through the eight files (the lane from beat bits 2 to 1, the word from
bits 6 to 3 and bit 0). A tile is complete one cycle earlier than in revision
G, and a freed slot is written again at least about ten cycles after its last
read, so a read and a write never meet on one address. Reset, the first cycle
after it, a full buffer, ``bm_ready`` stalls and shift mode behave as in
revision G. The read path (about 240 ps of derated access and the multiplexer
against 913 ps) and the path from ``bm_ready`` to the read clock gates (about
+90 ps by revision C's report) close.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR25
     - The plan took revision G's die as 323.712 um wide, a placement trial
       from before the bus port buffer columns, where the signed-off die is
       327.168 x 147.960 um (48,408 um²). With G's lane row in a 323.712 um
       die, lane 3 ends 0.576 um from the east edge, inside the core margin,
       and the east buffer column has no room. With the real width, a lane
       origin on its 0.96 um step and a height in whole rows give 42,100 to
       42,400 um², within 100 to 400 um² of the 42,500 um² goal first
       planned. The row of eight files is also about 103 um wide and reaches
       under lane 2.
     - medium
     - The die keeps 327.168 um, and the lane origin and the height are
       derived on both grids. The goal is 43,000 um², 11.2% under revision
       G, which leaves two lane steps of room. Lanes 2 and 3 keep their port
       registers in the gap above the files or beside them.
     - The die area goal in ``rbc_top_h``'s sign-off (42,136 um², runs
       *revision-h* and *release-1.7*) and ``make check-floorplan-h`` on the
       built top (lane origin, channels, buffer columns, macro row and pins,
       PASS in both runs)
   * - DR26
     - The power estimate counted one edge for each memory clock cycle and
       left out the sign-off's fixed allowance per macro. The Liberty
       charges 1.345 pJ on each edge, the files take 256 clocked cycles a
       tile against revision G's 64, six more macros leak 0.77 mW, and the
       allowance grows by 1.2 mW, so the rise is about 5.4 mW and not 3 mW.
     - low
     - The plan gives about 5.4 mW more, about 200 mW at the top, as an
       estimate from the abstract memory views. The goal stays 225.56 mW.
     - ``rbc_top_h``'s power goal (199.87 mW, 4.95 mW above revision G, runs
       *revision-h* and *release-1.7*) and ``make power-tables-h``

Release 1.2
-----------

Revision C's top counts its port budgets from a reference register 1.31 ps
off the register nearest the mean, so the tolerance of ``make
handoff-timing`` was widened from 1.0 to 1.5 ps, which gives a real
difference more room to pass unseen. The fix is to choose each set's
reference register so that its largest offset over the three corners is as
small as possible, or to carry the offset in the standalone SDC, and to return
to 1.0 ps if every set then passes. ``make handoff-timing`` covers it.

The generator already chose that register: for every level its reference is
the one whose largest early or late offset over SS, TT and FF is smallest,
and a fixed number in the SDC cannot follow an offset that differs by corner.
Revision C's top keeps 1.31 ps, so the tolerance stays at 1.5 ps with that
reason beside it in flow/handoff.mk. All five sets pass within it, the
largest difference being 1.294 ps (revision C's top) and 0.517 ps in
revision D (run *release-1.3*). Revision D's ``pclk`` reference is 1.68 ps
off at SS, which no worst slack crosses today, and is listed as open.
