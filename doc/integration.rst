Cardston-RBC integration
========================

Cardston-RBC goes into the chip as one hardened block, ``rbc_top``, of
327.168 x 147.960 um in ASAP7. Its four lanes (``rbc_lane``, 72.000 x
89.100 um) are hardened blocks of their own, placed and routed inside it at
x = 4.032, 86.400, 168.768 and 251.136 um and y = 56.640 um, all unmirrored.
The chip places ``rbc_top`` alone, and needs the lane's views only to time the
block flat or to read its netlist. What each port does is specified in
*Cardston-RBC interface*, and the floorplan and budgets are derived in
*Cardston-RBC plan*. This note gives what chip integration needs beyond them.

The sets ``frozen``, ``eco``, ``revb``, ``revc``, ``reve``, ``revf``,
``revg`` and ``revh`` run ``clk`` at 943 ps (1.06 GHz), and ``revd`` at 800 ps
(1.25 GHz). All but ``reve`` and ``revh`` fit release 1.0's slot of
327.168 x 147.960 um. ``revh`` is revision G on a die 19.170 um lower,
327.168 x 128.790 um, with its output buffer in register files (see Revision
H).
``reve`` is revision C laid out again for a slot of at most 200.0 x 240.0 um,
with a die of 186.624 x 238.680 um and pins of its own (see Revision E).
``revf`` is revision C in release 1.0's floorplan with spare cells for a later
metal-only change, and ``revg`` is revision F with a functional change made in
its metal (see Revision F and Revision G). A chip clocked at 1.06 GHz takes
revision G's views (``revg``) in release 1.0's slot, or revision H's
(``revh``) in the lower one. Both hold the overflow change, the memory clock
gating and revision G's change. A chip clocked at 1.25 GHz takes revision D's
views (``revd``), and a chip with the 200 x 240 um slot revision E's
(``reve``).
Every setup and hold figure in this note rests on the memories' typical-only
views and is an estimate (*Cardston-RBC plan*, Memory views). For the chip's power
budget revision C draws 194.92 mW on the sustained workload and revision D
229.07 mW (run *release-1.9*). Of that, each lane draws 42.88 mW in C (run
*revision-c*) and 50.51 mW in D (run *revision-d*), as the sign-off counts
them (estimates, since they rest on the kit's abstract memory views).
Nothing differs from release 1.0 at the pins: the outline, every pin with its
layer and place, the lanes' and memories' placement and the supply pins are
the same, as ``make check-same-floorplan`` shows on revision B's and revision
C's placed DEFs and abstracts. What changes for the chip is listed under
Revision B, Revision C and Revision D below.

Unless a section names another run, the figures are those of the frozen set
of views. The lane's come from its layout as built since 62afd34
(*lane-signoff-2*), which has not changed. The top's come from release 1.9's
build, where release 1.0's top was laid out again from synthesis with the
STATUS mend (*Cardston-RBC plan*, STATUS mend) on the frozen top's outline and
pins (run *release-1.9*). Revision B's figures are in its own section.

Views
-----

``make handoff`` writes the views of both levels under build/handoff/, one
folder for each set of layouts. The set ``frozen`` is made from the layouts in
build/rbc_lane and build/rbc_top, ``eco`` from the overflow ECO's
(build/rbc_lane_eco, build/rbc_top_eco), ``revb`` from revision B's
(build/rbc_lane_b, build/rbc_top_b), ``revc`` from revision C's
(build/rbc_lane_c, build/rbc_top_c), ``revd`` from revision D's
(build/rbc_lane_d, build/rbc_top_d), ``reve`` from revision E's
(build/rbc_lane_e, build/rbc_top_e), ``revf`` from revision F's
(build/rbc_lane_f, build/rbc_top_f_mend), ``revg`` from revision G's
(build/rbc_lane_g, build/rbc_top_g) and ``revh`` from revision H's top
(build/rbc_top_h) with ``revg``'s lane files, each by a call of the same
rules. The
target reads what the layout flow has built and never starts the flow. A set
is written again only when one of its sources changes, and a set whose sources
are missing fails. ``SETS`` limits the target to some sets, for example
``make handoff SETS='frozen eco'`` while revision B's layouts are not built.

.. list-table:: Files of each level, for example build/handoff/frozen/rbc_top/
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - Routed layout with the kit's cells. The top's holds the lane's layout
       in each lane. The memories (``fakeregfile_*``, ``fakeram7_*``) are
       empty cells, because the kit has no layout for them.
   * - ``LEVEL.lef``
     - Abstract: outline, signal and supply pins, and every layer that the
       level uses blocked over the whole outline (lane M1 to M6, top M1 to
       M9)
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - Flat netlist without fill and tap cells. The memories, and in the top
       the lanes, are instances of their cells.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of every signal net
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the two modes, written for the set's layout so that
       they read no other file (see Constraints)

Every file of build/handoff is listed with its size and SHA-256 in
build/handoff/MANIFEST, which ``make handoff`` writes last. The target then
checks that every view of every set is present, not empty and as listed (``make
handoff-check`` repeats that check). ``make handoff-check-case`` runs the
check on a copy of the frozen set with one Liberty file removed and one
netlist emptied, where it must fail on both. Logs, the top's views SDC and
the key of each set lie in build/handoff/logs/.

The lane's abstract and Liberty files are the ones that the flow writes for
the top (build/rbc_lane/views/), copied unchanged. The top's are written by
flow/handoff/top_views.tcl in the same way. Each Liberty file comes from a
session that loads its corner alone, since with several corners loaded every
view takes the slow corner's clock-to-output. Each is written from the
functional SDC without its ``set_driving_cell`` line, because the timing
model would otherwise count the clock port's driver into every arc. The clock
pin of a view is therefore ideal, and the chip's own clock driver adds to the
insertion delays below.

The parasitics are extracted again from each level's final DEF as the
sign-off extracts them, with OpenROAD's extractor, the kit's rules and the
kit's via resistances (flow/handoff/extract.tcl). Sign-off times the slow
corner at maximum RC and the fast one at minimum RC, but ASAP7 has one set of
extraction rules, so the three SPEF files of a level are the same extraction.
On the frozen set the netlists and SPEF files are equal to the ones that the
whole sign-off runs timed (build/signoff/NAME/layout/final.v and
parasitics/SS.spef), but for the date line of the SPEF. To time the block
flat, read both netlists, link ``rbc_top``, read the top's SPEF, and read the
lane's SPEF once for each lane with ``read_spef -path u_lane0`` and so on.

Constraints
-----------

The SDC files of a set are in picoseconds and femtofarads, and the mode is set
by case analysis on ``scan_en``. They are the constraints of constraints/ with
one change. The port budgets count from the mean clock arrival at the level's
registers (see Timing budgets), and constraints/ get that reference from the
sign-off command's SDC helper, a file on the build machine that the layout
flow and the sign-off keep reading. ``make handoff`` therefore writes each SDC
again with the reference spelled out as a register's clock pin
(flow/handoff/standalone_sdc.tcl). The first line of the file says that it is
generated, and a comment above each reference gives the mean arrival at each
corner. In the frozen lane's functional SDC it reads::

   # clk counts from u_scan.g_prefix[15].g_layer[3].held[7]$_DFF_P_/CLK. Its early and late arrivals stay within 0.18 ps of those
   # of the register nearest the mean arrival at each corner (139.9, 102.9, 82.7 ps at SS, TT, FF over 1462 registers).
   set outside [list -clock clk -reference_pin [get_pins {u_scan.g_prefix[15].g_layer[3].held[7]$_DFF_P_/CLK}]]

A reference pin follows the corner and the chip's clock tree, where a number
would hold at one corner only. The generator times the set's final DEF with
the set's SPEF at SS, TT and FF in one session, and takes the clock arrival
midway between early and late at every register of the clock's rising edge,
macros and clock gates aside. The sign-off times each corner alone, and its
helper takes the register nearest the mean at that corner, which is a
different register at each corner. An SDC serves every corner, so it names the
register whose early and late arrivals stay closest to those of the three. The
largest gap is the offset below, and a path that starts or ends at a port
moves by at most that much against the sign-off. Both modes of a level take
the same register.

.. list-table:: Reference registers (runs *handoff-timing* for the lanes, *release-1.9* for the tops, *release-1.9.1* for revision C's top)
   :header-rows: 1
   :widths: 10 12 8 56 14

   * - Set
     - Level
     - Clock
     - Register
     - Offset (ps)
   * - frozen
     - ``rbc_lane``
     - ``clk``
     - ``u_scan.g_prefix[15].g_layer[3].held[7]$_DFF_P_``
     - 0.18
   * - frozen, eco
     - ``rbc_top``
     - ``clk``
     - ``u_xbar.g_lane[2].free[0]$_SDFF_PP0_``
     - 0.65
   * - frozen, eco
     - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.copy[31]$_DFF_P_``
     - 0.00
   * - eco
     - ``rbc_lane``
     - ``clk``
     - ``u_scan.g_prefix[2].g_layer[1].held[3]$_DFF_P_``
     - 0.40
   * - revb
     - ``rbc_lane``
     - ``clk``
     - ``u_scan.word_sum[215]$_DFF_P_``
     - 0.73
   * - revb
     - ``rbc_top``
     - ``clk``
     - ``u_xbar.head_position[26]$_DFF_P_``
     - 0.41
   * - revb
     - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.apb_prdata[17]$_DFFE_PP_``
     - 0.00
   * - revc
     - ``rbc_lane``
     - ``clk``
     - ``u_scan.word_sum[229]$_DFF_P_``
     - 0.44
   * - revc
     - ``rbc_top``
     - ``clk``
     - ``u_xbar.g_lane[2].g_bank[0].g_entry[0].stored[1]$_DFF_P_``
     - 0.76
   * - revc
     - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.copy[4]$_DFF_P_``
     - 0.00
   * - revd
     - ``rbc_lane``
     - ``clk``
     - ``u_scan.rule_active[15]$_DFFE_PP_``
     - 0.36
   * - revd
     - ``rbc_top``
     - ``clk``
     - ``u_out_asm.g_chunk[7].stored[58]$_DFF_P_``
     - 0.95
   * - revd
     - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.copy[85]$_DFF_P_``
     - 0.00

The block is timed as the sign-off times it, with clocks propagated and
on-chip variation. In OpenROAD the SPEF must be read again after the SDC,
because the SDC's output loads are timed only then. The kit's sequential
Liberty needs one change for OpenSTA, the timer inside OpenROAD. Each clock gate
(``ICGx*``) has a falling arc from ``CLK`` to ``GCLK`` under the condition
``(ENA) + (!ENA * SE)`` beside its unconditional arc. In shift mode
``scan_en`` holds ``SE`` at 1, the condition is true, and the timer then
drops the unconditional arc, so every register behind a gate is clocked by the
falling edge alone. flow/handoff/clock_gate_arcs.awk writes copies of the
``SEQ`` files without that condition into build/handoff_liberty/ (10 lines in
each file), which is how the sign-off reads the kit too. With the kit's files
unchanged, the frozen lane's shift setup slack at SS reads +9,156 ps instead
of +4,621 ps.

``make handoff-timing`` times every set from its own files. Each level, mode
and corner (SS, TT and FF) gets a fresh openroad session that reads the set's
netlist, SPEF and SDC, for the top also the set's lane LEF and Liberty, and
the kit's LEF and Liberty (the sequential files as above) with the memories'
views. The check compares the worst setup and hold slack with the figures of
each level's sign-off run in build/signoff/NAME/report.json, where NAME is
``rbc_lane`` and ``rbc_top`` for the frozen set, ``rbc_lane_eco`` and
``rbc_top_eco`` for the ECO set, ``rbc_lane_b`` and ``rbc_top_b`` for
revision B, ``rbc_lane_c`` and ``rbc_top_c`` for revision C and ``rbc_lane_d``
and ``rbc_top_d`` for revision D. It fails when a slack
differs by more than 1.5 ps, when a figure
or a session is missing, and when an SDC reads another file (``source``,
``read_sdc``, ``include``) or calls the helper, in which case that mode is not
timed. The tolerance is there for the reference offsets above and is kept
close to them, so that little else between the hand-off and the sign-off
(netlist, parasitics, constraints or Liberty) can hide under it. Each
register above already keeps the largest of its early and late offsets over
the three corners as small as any one register can, and an offset carried as
a number in the SDC would hold at one corner only. The tolerance stays at
1.5 ps. A register behind one of the crossbar's entry gates spreads about 5 ps
more from early to late arrival at SS than a register behind the head gate at
the same mean. The nets above the entry gates carry the gates' clock pins,
whose capacitance the kit gives as a range (3.5 to 5.7 fF on ICGx8DC), low
for the early and high for the late arrival. As routed, revision C's top has
the head gate's registers at the mean at SS and the entry gates' at TT and
FF, so that no one register follows the sign-off's at all three corners. Its
ECO on the routed database (flow/rbc_top/revc_eco.tcl) therefore sets the
head gate (``u_xbar.u_head_gate.u_icg``) in the LVT flavour and leaves every
wire as it is. The gate's 139 registers then arrive about 9 ps earlier at SS,
the register nearest the mean is behind an entry gate at every corner, and
the top's ``clk`` reference stays within 0.76 ps. ``make handoff-timing-revc`` passes within 0.600 ps (runs
*revc-reference* and *release-1.9.1*).
Revision D's top ``pclk`` reference is 0.00 ps off, and ``make
handoff-timing-revd`` passes within 0.874 ps (run *release-1.9*). ``make
handoff-timing-case`` runs the check on a copy of the frozen set whose lane
functional SDC is the one in constraints/, where it must fail on the line that
sources the helper and leave that mode untimed.

Revision H's ``pclk`` offset has a cause that ``make
handoff-references-revh`` measures from the set's own files, one session a
corner (run *release-1.7.1*). A session
with all three corners loaded gives the same arrivals to the last digit, so
the writer of the standalone SDC is not the cause. The ``pclk`` registers fall
into two groups: the 96 ``copy`` registers behind the snapshot copy gate
(``u_apb_regs.u_copy_gate``) and the others, which are ungated. The gated
branch has one more cell and smaller buffers, and its early and late arrivals
lie further apart (16.4 against 13.4 ps at TT in H). The gated group's early
arrival leads by 5.3 to 5.5 ps and its late arrival by only 1.4 to 3.9 ps.
The mean arrival falls between the groups, so the register nearest it is
gated at one corner and ungated at another, and no single register can stay
within 1.5 ps of it at all three. The chosen reference is already the best of
all the top's ``pclk`` registers, and closing the gap would need a new clock
tree in the signed-off top, one whose two groups agree on both edges at every
corner. The offset therefore stays, and the set passes only because no worst
slack of that top runs through a ``pclk`` port. Revision D's top, laid out
again in release 1.9, has a ``pclk`` register within 0.00 ps of the mean at
all three corners (run *release-1.9*).

.. list-table:: ``pclk`` arrival by group, mean early and late (ps, ``make handoff-references-revh``)
   :header-rows: 1
   :widths: 8 22 14 14 14 28

   * - Set
     - Group
     - SS
     - TT
     - FF
     - Register nearest the mean
   * - revh
     - gated, 96
     - 116.52, 139.32
     - 86.15, 102.26
     - 69.39, 81.70
     - SS (``copy[83]``)
   * - revh
     - ungated, 85
     - 122.05, 140.70
     - 91.48, 105.17
     - 74.74, 85.63
     - TT, FF (``apb_prdata[14]``)

.. list-table:: Hand-off timing against sign-off (ps, runs *handoff-timing* for the lanes, *release-1.9* for the tops)
   :header-rows: 1
   :widths: 10 12 20 20 38

   * - Set
     - Level
     - Setup, func SS: sign-off, hand-off
     - Hold, func FF: sign-off, hand-off
     - Largest difference of the 12 slacks (2 modes, 3 corners, setup and hold)
   * - frozen
     - ``rbc_lane``
     - +92.9, +93.0
     - +12.4, +12.2
     - 0.18
   * - frozen
     - ``rbc_top``
     - +50.8, +50.7
     - +12.2, +12.2
     - 0.65
   * - eco
     - ``rbc_lane``
     - +45.6, +45.6
     - +12.9, +12.8
     - 0.40
   * - eco
     - ``rbc_top``
     - +50.8, +50.7
     - +12.2, +12.2
     - 0.65
   * - revb
     - ``rbc_lane``
     - +85.7, +85.0
     - +14.6, +14.6
     - 0.73
   * - revb
     - ``rbc_top``
     - +54.3, +53.9
     - +13.2, +13.2
     - 0.41

The run *handoff-timing* is ``make handoff`` and then ``make handoff-timing``
and ``make handoff-timing-case`` on commit ebd4e00 with the standalone SDCs
added, on the layouts and sign-off runs in build/ at the time. Each set's
sources had the hashes that its sign-off runs record, and no layout was built.
The tops' rows come from the same targets in run *release-1.9*, on the tops
laid out again there.

Pins
----

Positions are pin centres in micrometres from the level's lower-left corner,
as the frozen set's LEF files give them. Each south pin is a 24 nm wide M5
shape at the edge, and each bus pin a 32 nm high M6 shape. The bus pins lie in
bit order, bit 0 lowest, and ``pt_out[i]`` is at the height of ``pt_in[i]``.
The top's bus pins are 56.640 um above the lane's, the lanes' own offset, so
every bit runs straight across the die on one track.

.. list-table:: Lane pins
   :header-rows: 1
   :widths: 46 18 36

   * - Pins
     - Edge, layer
     - Position
   * - ``clk``
     - south, M5
     - x = 36.012
   * - ``rst_n``, ``ev_valid``, ``ev_data[15:0]``, ``ev_credit``, ``swap``,
       ``swap_ready``, ``sat_event``, ``scan_en``
     - south, M5
     - x = 3.180 to 23.436
   * - ``rule[15:0]``
     - south, M5
     - x = 30.060 to 32.940
   * - ``px_valid``, ``px_data[15:0]``
     - south, M5
     - x = 38.028 to 40.908
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south, M5
     - x = 8.076 to 63.900
   * - ``pt_in[255:0]``
     - west, M6
     - y = 18.832 to 87.760
   * - ``pt_out[255:0]``
     - east, M6
     - as ``pt_in``
   * - ``VDD``, ``VSS``
     - M6 straps
     - 16 of VDD and 17 of VSS across x = 1.080 to 70.944, 0.288 um wide,
       every 5.4 um from y = 1.833 (VDD) and 1.449 (VSS) at their lower edges

.. list-table:: Top pins
   :header-rows: 1
   :widths: 46 18 36

   * - Pins
     - Edge, layer
     - Position
   * - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``
     - south, M5
     - x = 37.836 to 115.788
   * - ``rst_n``, ``apb_presetn``, ``apb_pclk`` and the other ``apb_`` pins
     - south, M5
     - x = 113.676 to 131.148
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - south, M5
     - x = 113.772 to 213.516
   * - ``clk``
     - south, M5
     - x = 163.596
   * - ``bm_valid``, ``bm_ready``, ``bm_last``, ``bm_data[63:0]``
     - south, M5
     - x = 276.684 to 292.236
   * - ``pt_in[255:0]``
     - west, M6
     - y = 75.472 to 144.400
   * - ``pt_out[255:0]``
     - east, M6
     - as ``pt_in``
   * - ``VDD``, ``VSS``
     - M9 straps
     - 54 of each, 2 um wide, from y = 1.071 to 146.889, every 6 um from
       x = 5.080 (VDD) and 2.080 (VSS) at their centres

Timing budgets
--------------

In every set but ``revd`` both levels run ``clk`` at 943 ps in functional
mode (revision D's budgets are under Revision D). Both clocks run at 10 ns in
shift mode, with 30 ps of setup and 8 ps of hold uncertainty. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. Each budget
below is an input or output delay counted from the mean clock arrival at the
registers of its own level, and the sign-off holds the SDC to the limits of
signoff/rbc_lane.toml and signoff/rbc_top.toml. The top's tree balances its
registers with the lanes' (see Clocks), so the lane's budgets are also what
the top sees at the lane pins.

.. list-table:: Lane, functional mode (ps, maximum and minimum)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``rst_n``, ``ev_valid``, ``ev_data``, ``swap``, ``rule``,
       ``scan_en``, ``scan_in``
     - 471.5, 0
     -
   * - ``ev_credit``, ``px_valid``, ``px_data``, ``swap_ready``,
       ``sat_event``, ``scan_out``
     -
     - 471.5, 0
   * - ``pt_in``
     - 540, 0
     -
   * - ``pt_out``
     -
     - 400, -30

.. list-table:: Top, functional mode (ps, maximum and minimum)
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ev_valid``, ``ev_data``
     - ``clk``
     - 425, 0
     -
   * - ``ev_ready``
     - ``clk``
     -
     - 425, 0
   * - ``bm_ready``
     - ``clk``
     - 470, 0
     -
   * - ``bm_valid``, ``bm_data``, ``bm_last``
     - ``clk``
     -
     - 470, 0
   * - ``pt_in``
     - ``clk``
     - 520, 0
     -
   * - ``pt_out``
     - ``clk``
     -
     - 380, 0
   * - ``scan_en``, ``scan_in[17:0]``
     - ``clk``
     - 471.5, 0
     -
   * - ``scan_out[17:0]``
     - ``clk``
     -
     - 471.5, 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``scan_in[18]``
     - ``pclk``
     - 5000, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[18]``
     - ``pclk``
     -
     - 5000, 0

In shift mode the data and scan ports of either level get half the 10 ns
period, 5000 ps as maximum and 0 as minimum, in the clock of their own group. At the top,
``rst_n`` and ``apb_presetn`` have no clocked budget in either mode. Each
reaches every reset synchronizer and gated ready output within 943 ps,
ignoring clock latency, with no hold check, and the crossings between ``clk``
and ``pclk`` have the same bound.

Clocks
------

Each lane has its own clock tree, and the top's tree drives the four lane
clock pins and the top's own registers. The top balances its registers with
the registers inside the lanes. It adds the insertion delay of the lane's
Liberty view, at the slew of each lane's clock pin, to that pin's arrival, and
a ``BUFx6f_ASAP7_75t_L`` at each lane clock pin delays the lanes towards the
top's mean arrival.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock, level
     - SS
     - TT
     - FF
   * - ``clk``, lane, ideal pin
     - 128.8
     - 95.9
     - 77.9
   * - ``clk``, lane, pin driven by ``BUFx4_ASAP7_75t_R``
     - 139.9
     - 102.9
     - 82.7
   * - ``clk``, top, ideal pin
     - 238.7
     - 183.2
     - 151.9
   * - ``clk``, top, pin driven by ``BUFx4_ASAP7_75t_R``
     - 257.5
     - 194.7
     - 159.7
   * - ``pclk``, top, ideal pin
     - 118.8
     - 89.9
     - 73.7
   * - ``pclk``, top, pin driven by ``BUFx4_ASAP7_75t_R``
     - 134.4
     - 99.6
     - 80.2

The ideal rows are those of the sessions that wrote the views, the lane's
(``make lane-views`` at 62afd34, logs in build/rbc_lane) and the top's
(``make handoff`` in run *release-1.9*, logs in build/handoff/logs/frozen).
The driven rows are the clock arrival figures of the whole sign-off runs, the
lane's at 65b1f82 and the top's in run *release-1.9*. Each Liberty view gives
its insertion delay as its minimum and maximum clock tree paths.

After routing, the lanes' registers arrive 259.5 to 265.6 ps after the clock
pin at SS, against 258.2 ps for the top's, and 156.6 to 163.1 ps at FF against
159.7 ps (run *release-1.9*, build/rbc_top/6_final.log). The lanes are
therefore 1.3 to 7.4 ps late at SS, and at FF between 3.1 ps early and 3.4 ps
late. The sign-off's clock check, which holds the registers on port paths near
the mean arrival at every corner, passed at both levels.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Assertion and release
     - Length
   * - ``rst_n``
     - Asserted asynchronously, ``ev_ready`` falls at once. Released through
       the core reset synchronizer in ``clk``.
     - At least 60 ns, with both clocks running
   * - ``apb_presetn``
     - Asserted asynchronously, ``apb_pready`` falls at once. Released
       through the APB reset synchronizer in ``apb_pclk``.
     - At least 60 ns, with both clocks running
   * - Lane ``rst_n``
     - Synchronous, from one top register for each lane, combined with the
       core synchronizer's output so that it asserts at once and releases a
       cycle after it
     - Inside the block

``apb_pclk`` must run for the core to leave reset, because the core fetches
its configuration from the APB domain. After ``rst_n`` is released the lanes
clear their memories for 128 cycles, and ``ev_ready`` rises within 400
``clk`` cycles. The two reset synchronizers are the only registers with an
asynchronous reset.

Scan chains
-----------

The block has 19 chains, numbered as in *Cardston-RBC interface*, Top ports.
Each lane chain comes straight out to a port pair of its own, so chain 4l + c
is chain c of lane l. The lengths are those of the stitch after the first
global placement (build/rbc_lane/3_place.log of the build of 65b1f82 and
build/rbc_top/3_place.log of release 1.9's build, run *release-1.9*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Flops each
     - Clock
     - Level
   * - 4l, 4l + 2, for lane l = 0 to 3
     - 366
     - ``clk``
     - lane
   * - 4l + 1, 4l + 3
     - 365
     - ``clk``
     - lane
   * - 16, 17
     - 1,309
     - ``clk``
     - top
   * - 18
     - 168
     - ``apb_pclk``
     - top

No chain inverts, and a bit shifted into ``scan_in[n]`` leaves ``scan_out[n]``
after as many shift edges as the chain has flops. The project's own scan check
(``make check-scan-shift``) shifts every chain of both netlists that way, and
passed on release 1.0's top as release 1.9 lays it out (run *release-1.9*).
Shift mode holds
``scan_en`` at 1 and runs ``clk`` and ``apb_pclk`` at 10 ns, and chain 18
shifts on ``apb_pclk`` alone. The 18 flops of the top's synchronizers, reset
and two-flop alike, stay out of the chains.

Power
-----

Sign-off counts each memory at its Liberty power on the workload, at TT in
functional mode, plus the figure that the limits add to it (``macro_mw``). Each
hardened lane counts at the total of its own sign-off run. The requirement
gives the memories' power instead, as 1.4 mW for each ``fakeregfile_128x64``,
0.9 mW for each ``fakeregfile_64x64`` and 3.0 mW for each
``fakeram7_64x256``. Counted with those figures a lane draws about a quarter
of what the sign-off counts, while its logic is the same in both counts.

``python3 flow/power_table.py signoff/NAME.toml`` prints a level's table from
its whole sign-off run (report.json and power/instances.tsv under
build/signoff/NAME). It fails when its memories and lanes do not add up to the
report's macro power. The lane's table below was printed from the lane's whole
sign-off run at 65b1f82 (``signoff run signoff/rbc_lane.toml``), whose
figures are those of *lane-signoff-2*.

.. list-table::
   :header-rows: 1
   :widths: 32 8 15 15 15 15

   * - Item
     - Count
     - Liberty (mW)
     - Added (mW)
     - Sign-off (mW)
     - Stated (mW)
   * - Logic: cells, clock tree and wires
     -
     - 4.97
     - 0.00
     - 4.97
     - 4.97
   * - ``fakeregfile_128x64``
     - 8
     - 46.72
     - 11.20
     - 57.92
     - 11.20
   * - Total
     -
     - 51.68
     - 11.20
     - 62.88
     - 16.17

The script prints no table for the top, because signoff/rbc_top.toml names
no sign-off report of the lane's own, so the top's table below is read from
report.json and power/instances.tsv of its whole sign-off run in run
*release-1.9*.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Sign-off (mW)
     - Memories as specified (mW)
   * - Top logic: cells, clock tree and wires
     - 4.77
     - 4.77
   * - ``fakeram7_64x256``, 2
     - 11.98
     - 6.00
   * - ``fakeregfile_64x64``, 2
     - 13.50
     - 1.80
   * - ``rbc_lane``, 4
     - 251.54
     - 64.66
   * - Total
     - 281.78
     - 77.23

Static IR drop
--------------

The sign-off feeds the top's mesh from the chip's bumps as we assume them,
and chip integration must confirm that pattern. Each net has a bump every
50 um in x and in y. The VDD bumps stand at x = 25 + 50i and y = 25 + 50j um
from the die's lower-left corner, and the VSS bumps 25 um east of them, at
x = 50 + 50i. On this die that gives 21 VDD bumps in 7 columns and 18 VSS
bumps in 6 columns, each in 3 rows. A bump is a 16 um pad. Every M9 strap of
its net that passes under the pad is fed at three points, at the pad's centre
height and 6 um above and below it, because a single point per bump would
carry a bump's current in one strap and overstate the drop.
flow/bump_sources.py writes those points from the top's final DEF into
signoff/rbc_top.bumps.toml (``make bump-sources``).

The sign-off computes the static drop from each instance's power on the
workload, counted as in the table above, with the kit's resistances. The lane
is fed over its M6 supply pins and the top at the bump points. The limits are
0.5% of the supply for the lane and 2.4% for the top, 3% in all (*Cardston-RBC
plan*, Power grid and IR drop). The drop of each level is the figure
``ir_drop_pct`` of its whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - VDD
     - VSS
     - Run
   * - ``rbc_lane``, fed at its M6 pins
     - 0.34%
     - 0.23%
     - lane sign-off at 62afd34 (*lane-signoff-2*)
   * - ``rbc_top``, fed at the bumps
     - 1.73% (12.1 mV at lane 2)
     - 1.54% (10.8 mV at the event FIFO)
     - top sign-off in run *release-1.9*
   * - Sum (``make check-ir-sum``)
     - 2.07%
     - 1.78%
     - both runs above, against 3% (run *release-1.9*)

The top's M8 and M9 carry only supply, as 2 um straps at 6 um per net, so
each 16 um pad covers two or three straps of its net. Over the lanes M7 is a
dense mesh (0.544 um straps at 1.28 um per net), and over each memory M5, M6
and M7 are dense too. A bump origin other than the one assumed moves the drop.
On release 1.0's earlier top (run *top-ir*) the lanes read 4 to 6 mV on a net
whose bump stands near their midline, and 12 mV where the nearest bump of the
net is 20 to 30 um away.

After the overflow ECO
----------------------

The ECO set (build/handoff/eco/) holds the same files from the ECO lane
(``make lane-eco``, build/rbc_lane_eco) and the ECO top (``make top-eco``,
build/rbc_top_eco). The lane keeps its outline, pins, pin order and macro
placement, so its abstract equals the frozen one, and the top's DEF, netlist
and SPEF equal the frozen top's. What chip integration must take again is the
lane's Liberty, netlist, SPEF and GDS, and the top's GDS, which merges the ECO
lane.

.. list-table:: Frozen and ECO design (runs *closure-signoff* and *lane-eco* for the lane, *release-1.9* for flat timing and IR drop)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - After the ECO
   * - Lane setup, hold at SS and FF
     - +92.9 ps, +12.4 ps
     - +45.6 ps, +12.9 ps
   * - Flat timing, func SS setup
     - +44.2 ps
     - +24.2 ps (inside a lane)
   * - Flat timing, func FF hold
     - +12.0 ps
     - +12.8 ps
   * - Lane power on its workload
     - 62.88 mW
     - 62.99 mW
   * - IR drop, lane plus top (VDD)
     - 2.067%
     - 2.070%
   * - Lane scan chains 0 to 3, flops each
     - 366, 365, 366, 365
     - 366, 375, 398, 383 (60 new flops stitched in, ``make check-scan-shift-eco``)

Revision B
----------

Revision B's set (build/handoff/revb/) is made from build/rbc_lane_b and
build/rbc_top_b, both rebuilt from synthesis with the overflow change in
release 1.0's floorplan. The abstracts of both levels equal release 1.0's in
size and pins, so the chip's floorplan and routing to the block stay as they
are. Every other view is new: the GDS, Liberty, netlists and SPEF of both
levels, and the SDCs, whose reference registers are in the table under
Constraints. The chains keep their ports and order but not their lengths.
Revision B's lane figures come from its whole sign-off run on the build of
87c92b1 (run *revision-b*). The top figures of both columns, the flat timing
and the IR sums come from run *release-1.9*, where both tops were laid out
again with the STATUS mend.

.. list-table:: Release 1.0 and revision B
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Revision B
   * - Lane setup at SS, hold
     - +92.9 ps, +12.4 ps
     - +85.7 ps, +14.6 ps
   * - Top setup at SS, hold
     - +50.8 ps, +12.2 ps
     - +54.3 ps, +13.2 ps
   * - Flat timing, func SS setup, FF hold
     - +44.2 ps, +12.0 ps
     - +47.0 ps, +13.4 ps
   * - Mean clock arrival at the registers, lane (SS, TT, FF)
     - 139.9, 102.9, 82.7 ps
     - 140.0, 101.6, 80.6 ps
   * - Mean clock arrival at the registers, top ``clk`` (SS, TT, FF)
     - 257.5, 194.7, 159.7 ps
     - 243.1, 182.4, 148.7 ps
   * - Lane scan chains 0 to 3, flops each
     - 366, 365, 366, 365
     - 381, 380, 381, 380
   * - Power on the workload, lane and top as sign-off counts it
     - 62.88 mW, 281.78 mW
     - 62.99 mW, 281.94 mW
   * - IR drop, lane and top (VDD), sum
     - 0.34%, 1.73%, 2.07%
     - 0.24%, 1.73%, 1.97%

Revision C
----------

Revision C's set (build/handoff/revc/) is made from build/rbc_lane_c and
build/rbc_top_c, rebuilt from synthesis with a clock gate in front of every
memory clock pin, in release 1.0's floorplan. The abstracts of both levels
equal release 1.0's in size and pins. Every other view is new. The memory
gates are inside the lanes and the top, so the chip sees no new pin and no new
clock. Their SE is on ``scan_en``, so every memory is clocked in shift mode as
before. Revision C's lane figures come from its whole sign-off run in run
*revision-c*. The tops of both columns were laid out again with the STATUS
mend. Revision C's top has its head gate in LVT, set by an ECO on the routed
database so that its ``clk`` reference follows the sign-off's at every corner
(see Constraints). Revision B's figures, flat timing and IR sums come from
run *release-1.9*, and revision C's top's from run *release-1.9.1*.

.. list-table:: Revision B and revision C
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision B
     - Revision C
   * - Lane setup at SS, hold
     - +85.7 ps, +14.6 ps
     - +86.3 ps, +10.1 ps
   * - Top setup at SS, hold
     - +54.3 ps, +13.2 ps
     - +81.3 ps, +13.0 ps
   * - Flat timing, func SS setup, FF hold
     - +47.0 ps, +13.4 ps
     - +68.8 ps, +13.0 ps
   * - Mean clock arrival at the registers, lane (SS, TT, FF)
     - 140.0, 101.6, 80.6 ps
     - 136.8, 100.6, 81.2 ps
   * - Mean clock arrival at the registers, top ``clk`` (SS, TT, FF)
     - 243.1, 182.4, 148.7 ps
     - 252.3, 188.8, 153.9 ps
   * - Lane scan chains 0 to 3, flops each
     - 381, 380, 381, 380
     - 381, 380, 381, 380
   * - Power on the workload, lane and top as sign-off counts it
     - 62.99 mW, 281.94 mW
     - 42.88 mW, 194.92 mW
   * - IR drop, lane and top (worst rail), sum
     - 0.24%, 1.73%, 1.97%
     - 0.24%, 1.25%, 1.46%

Revision D
----------

Revision D's set (build/handoff/revd/) is made from build/rbc_lane_d and
build/rbc_top_d, rebuilt from synthesis with revision C's sources at 800 ps
in release 1.0's floorplan. Nothing differs at the pins between ``revc`` and
``revd``: the LEF pins, the ports, the function and the workload's cycle
counts are the same. Only the period of ``clk`` and the budgets change, and
the uncertainties and ``apb_pclk`` stay as they are.

.. list-table:: Top budgets of revision D (ps, maximum, every minimum 0)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - func
     - shift
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - 361
     - 5000
   * - ``bm_ready``, ``bm_valid``, ``bm_data``, ``bm_last``
     - 399
     - 5000
   * - ``pt_in``, ``pt_out``
     - 442, 323
     - 5000
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 400
     - 5000
   * - ``apb_`` ports, ``scan_in[18]``, ``scan_out[18]``, in ``pclk``
     - 5000
     - 5000

In functional mode the lane gives its ports to the top 400 ps, ``pt_in``
477 ps and ``pt_out`` 358 ps (minimum −30 ps), and the top bounds its resets
and the crossings between ``clk`` and ``pclk`` by 800 ps.

Revision E
----------

Revision E's set (build/handoff/reve/) is made from build/rbc_lane_e and
build/rbc_top_e: revision C's sources, constraints and function at 943 ps, in
a floorplan of its own for a slot of at most 200.0 x 240.0 um. A chip with
release 1.0's sector floorplan keeps ``revc``, and a chip with the new slot
takes ``reve``. The ports, their function, the clocks, the modes and the top's
budgets are revision C's. The outline, pin places, supply pins and bumps
differ.

.. list-table:: Outlines of revision E (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``rbc_lane``
     - ``rbc_top``
   * - Size
     - 36.864 x 179.820
     - 186.624 x 238.680 (44,543.4 um2)
   * - Lanes in the top
     -
     - x = 4.032, 51.264, 98.496 and 145.728, y = 56.640, unmirrored,
       channels of 10.368
   * - Memories in the top
     -
     - event FIFO at x 1.08 and 27.44, output buffer at x 101.044 and
       152.294, all at y 1.104

.. list-table:: Pins of revision E (centres in um from the level's lower-left corner)
   :header-rows: 1
   :widths: 26 14 60

   * - Pins
     - Layer
     - Place
   * - Lane ``pt_in``, ``pt_out``
     - M6
     - west and east edges, bit i of both at the same y, 38.352 to
       178.704 um
   * - Lane south pins
     - M5
     - ``ev_*`` 2.8 to 16.3, ``rule``, ``swap``, ``swap_ready``, ``rst_n``,
       ``scan_en`` 11.8 to 16.7, ``clk`` 18.444, ``px_*`` 20.5 to 22.1,
       ``sat_event`` 23.4, scan chain c in the c-th quarter (4.5 to 32.3)
   * - Top ``pt_in``, ``pt_out``
     - M6
     - west and east edges, level with lane 0's ``pt_in`` and lane 3's
       ``pt_out``, 94.992 to 235.344 um
   * - Top ``ev_*``
     - M5
     - south edge, 37.8 to 115.8
   * - Top ``apb_*``, ``rst_n``, ``scan_*``, ``clk``
     - M5
     - south edge, 45.2 to 143.2, ``clk`` at 93.324
   * - Top ``bm_*``
     - M5
     - south edge, 136.1 to 151.9

The lane's supply pins are its M6 straps, 33 pairs at a 5.4 um pitch across
its core (1.08 to 35.748 um). The top's supply pins are its M9 straps of 2 um
at 6 um per net over the whole die. The drop was judged with the chip's bumps
at release 1.0's pattern and origin, a 16 um pad of each net every 50 um, VDD
from (25, 25) um and VSS from (50, 25) um: 20 VDD and 15 VSS bumps on this die
(signoff/rbc_top_e.bumps.toml, written by ``make bump-sources-e``). Chip
integration must confirm that pattern on the new slot, since lane 0 has no
VSS bump over it.

In functional mode the lane gives its ports to the top 471.5 ps, ``pt_in``
555 ps and ``pt_out`` 415 ps (minimum −30 ps), an allowance of 35 ps over the
top's 520 and 380 ps. The top's budgets are revision C's (see Timing budgets).

Revision F
----------

Revision F's set (build/handoff/revf/) is made from build/rbc_lane_f and
build/rbc_top_f_mend. It is revision C with groups of spare cells placed in
both levels, so that a later functional fix can be made in the metal layers
alone. Its top is release 1.5's layout with the STATUS mend (*Cardston-RBC
plan*, STATUS mend) made in metal on two of those spares.
The constraints, function, clocks and budgets are revision C's, and
so are the outline, every pin with its layer and place, the lanes' and
memories' placement and the supply mesh. One sector floorplan therefore takes
``revc`` or ``revf`` alike. The abstracts of both levels in ``revf`` are
byte for byte those of ``revc`` and ``frozen``, and the comparison of
``make check-same-floorplan`` finds every item of release 1.0's placed DEFs
unchanged in F's (593 in the lane, 849 in the top), and likewise for the
abstracts (580 and 836). The set holds the files listed under Views and the
spare map, 23 files in all. Its netlists, parasitics, Liberty files and GDS
are new. ``make handoff-timing-revf`` timed the set within 1.048 ps of the
sign-off runs of ``rbc_lane_f`` and ``rbc_top_f`` (24 slacks, tolerance
1.5 ps), with the reference registers below.

.. list-table:: Reference registers of ``revf`` (``make handoff``)
   :header-rows: 1
   :widths: 15 10 61 14

   * - Level
     - Clock
     - Register
     - Offset (ps)
   * - ``rbc_lane``
     - ``clk``
     - ``u_scan.word_sum[84]$_DFF_P_``
     - 1.23
   * - ``rbc_top``
     - ``clk``
     - ``u_xbar.head_valid$_SDFFE_PP0P_``
     - 0.89
   * - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.copy[54]$_DFF_P_``
     - 0.91

Each group of spares is one row of 12 cells, 5.400 um long in the lane and
5.994 um at the top. The groups are inserted after global placement and
before the clock tree, and legalization places the other cells round them.
From west to east a group holds the following cells.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 30 35 35

   * - Kind
     - Master
     - Pins at hand-off
   * - Tie-low
     - ``TIELOx1_ASAP7_75t_L``
     - drives every gate input and the flop's D of its group
   * - Inverter (two), buffer
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - input on tie-low, output open
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - inputs on tie-low, output open
   * - AOI22, OAI22, XOR2
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``
     - inputs on tie-low, output open
   * - Hold delay
     - ``HB1xp67_ASAP7_75t_R``
     - input on tie-low, output open
   * - Tie-high
     - ``TIEHIx1_ASAP7_75t_L``
     - drives nothing, kept for a later change
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - D on tie-low, clocked by its domain's tree, in its domain's scan chain

Every spare is fixed and dont_touch in the final layout, and is named
``spare_gNN_i_kind`` (for example ``spare_g03_11_sdfhx1``). The tie nets of a
group are ``spare_gNN_lo`` and ``spare_gNN_hi``. The spare flops are ordinary
scan flops of their domain, so a fix that uses one needs no new clock or scan
wiring. At the top the three groups beside the APB registers carry an
``apb_pclk`` flop in chain 18, and the others a ``clk`` flop. The groups are
placed by a cover of each level's own registers, so that every register lies
within 20 um (Manhattan) of a group's centre.

.. list-table:: Spare groups of revision F (``make revf-spare-map``, ``make check-spares-f``)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``rbc_lane``
     - ``rbc_top``
   * - Groups, cells
     - 12, 144
     - 21, 252
   * - Flops by domain
     - 12 ``clk``
     - 3 ``apb_pclk``, 18 ``clk``
   * - Flops by chain
     - 4 in chain 0, 3 in 1, 2 in 2, 3 in 3
     - 8 in chain 16, 10 in 17, 3 in 18 (``apb_pclk``)
   * - Farthest register from a group's centre
     - 19.63 um (of 1,522 registers)
     - 18.85 um (of 2,804 registers)
   * - Rows of the groups (y, um)
     - 1.350 to 86.940
     - 1.620 to 54.000, south of the lanes

.. list-table:: West end of each group (x, y in um from the level's lower-left corner, ``make revf-spare-map``)
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - ``rbc_lane``
     - ``rbc_top``
   * - g00
     - 47.952, 11.880
     - 130.356, 14.580 (``apb_pclk``)
   * - g01
     - 19.764, 31.590
     - 111.564, 21.330 (``apb_pclk``)
   * - g02
     - 2.484, 42.930
     - 117.558, 1.620 (``apb_pclk``)
   * - g03
     - 2.214, 86.940
     - 81.756, 32.940
   * - g04
     - 2.052, 19.170
     - 54.972, 37.530
   * - g05
     - 47.412, 48.060
     - 284.580, 29.160
   * - g06
     - 34.020, 1.350
     - 277.020, 3.780
   * - g07
     - 65.340, 15.930
     - 17.118, 9.180
   * - g08
     - 64.260, 52.110
     - 66.312, 20.250
   * - g09
     - 19.764, 57.510
     - 116.802, 51.300
   * - g10
     - 16.092, 7.830
     - 68.310, 50.490
   * - g11
     - 2.484, 65.340
     - 30.564, 34.020
   * - g12
     -
     - 184.842, 52.110
   * - g13
     -
     - 249.480, 53.460
   * - g14
     -
     - 41.634, 17.010
   * - g15
     -
     - 92.232, 53.730
   * - g16
     -
     - 46.548, 54.000
   * - g17
     -
     - 213.030, 53.460
   * - g18
     -
     - 277.992, 52.110
   * - g19
     -
     - 233.334, 28.080
   * - g20
     -
     - 22.788, 53.730

The spare map lists every spare of both levels in one file,
handoff/revf/spare_map.csv in the repository, and ``make handoff`` copies it
into the set as build/handoff/revf/spare_map.csv, where the MANIFEST covers
it. ``make revf-spare-map`` writes it from each level's final DEF (the top's
with the STATUS mend, build/rbc_top_f_mend/6_final.def), the record that the
spare insertion wrote (build/rbc_lane_f/spares.csv and
build/rbc_top_f/spares.csv), the record of the spares that the mend's ECO
stage took (build/rbc_top_f_mend/eco/spares_used.csv, and an empty one for
the lane) and the LEF files of the kit's cells, the memories and the lane for
the pin directions. It fails on a spare of the record that the DEF lacks, on a
DEF line that it cannot read, and unless the spares that it finds used are
exactly those of the ECO records. The first line of the map names the target,
and each row gives one spare.

.. list-table:: Columns of the spare map
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``level``
     - ``rbc_lane_f`` or ``rbc_top_f``
   * - ``group``
     - ``g00`` and up, numbered in each level
   * - ``instance``
     - Instance name in the level's netlist
   * - ``kind``
     - Master
   * - ``domain``
     - Clock port of a flop, traced through the clock tree in the DEF (``clk`` or
       ``apb_pclk``), empty for the other cells
   * - ``x_um``, ``y_um``, ``orient``
     - Placed origin and orientation, as in the DEF
   * - ``state``
     - ``free`` or ``used``
   * - ``gate``
     - The patch gate that a used spare implements (for example ``p0``),
       empty for a free spare
   * - ``net``
     - The net that a used spare's output drives, empty for a free spare

A gate is used when its output drives any pin or when any of its inputs is off
its group's tie-low net. A flop is used when its D is off the tie-low net, and
a tie cell when it drives any pin outside its own group. Release 1.5's layouts
left all 396 spares free. The STATUS mend takes two at the top, the OAI22
``spare_g01_7_oai22x1`` (gate ``p0``) and the inverter ``spare_g00_1_invx1``
(gate ``p1``), which drives ``rule_flight``'s D, so 394 stay free.
``make revf-spare-map-case`` gives the generator a copy of
the lane's DEF in which one spare NAND2 drives a net, where the map must show
that gate used, and a copy with one spare removed, where the generator must
fail.

A metal revision is made on F's layout as follows. The change is written in
the spare kinds, and the nearest free spares to the logic that it touches are
picked by the map. Their inputs are moved from the tie-low net to the signals,
their outputs are connected to the loads, and a constant input that the change
needs is taken from the group's own tie-high or tie-low cell. No cell is added,
removed, moved or resized, and a gate that the change leaves unused stays in
place. Only M1 to M4 and V1 to V3 change. M5 and above, where the lane's bus
and supply straps lie, and every base layer stay as F has them, so the lane
keeps its abstract and the top takes it without a placement change. The map
written from the revised layout then shows the spares that the change took as
used.

A metal revision is laid onto release 1.5's layout of F, rebuilt from its
sources (revision C's, without the STATUS mend), and its masks must fit the
base masks of F's release. The STATUS mend of ``revf`` is such a change too. The set therefore comes with checksums of
F's final DEF and of each GDS layer at both levels, committed in
handoff/revf/checksums.txt and written by ``make revf-checksums``. A rebuilt F
must match them before any metal revision is laid on it (design review, DR21).

Revision G
----------

Revision G's set (build/handoff/revg/) is made from build/rbc_lane_g and
build/rbc_top_g. It is release 1.5's layout of revision F with the change of
*Cardston-RBC interface*, Revision G, made in the metal alone. The lane's
SATURATIONS count
also counts a crossing that meets a count already at -8, and the top answers a
write to a read-only register with ``apb_pslverr`` and reads ID as
0x5242_4302. Every cell and fill cell, the outline, the pins and the wiring
from M5 and V4 up are F's, so a floorplan that takes ``revf`` takes ``revg``
unchanged. The set holds the files listed under Views, the spare map after
the change and the list of changed masks, 24 files in all.

``make revg-changed-masks`` compares release 1.5's GDS of F with G's GDS,
each level layer by layer (the compare mode of flow/layout_checksums.py), and
writes
handoff/revg/changed_masks.txt, which ``make handoff`` copies into the set.
Each line gives a level, a layer and its shape count in F and in G, and each
level closes with the number of layers that differ. The top's GDS holds the
lane's layout, so the lane's change shows in the top's list as well. Only M1
to M4 and V1 to V3 may be listed. ``make check-revg-changed-masks`` writes the
list again from the built layouts and fails on any other layer (V0 and every
base layer, M5 and V4 and up) and on any difference from the committed list.

The spare map after the change, handoff/revg/spare_map.csv, is written by
``make revg-spare-map`` as F's is, from G's final DEFs and F's spare records,
and also reads the record of the spares that the ECO stage took
(build/rbc_lane_g/eco/spares_used.csv and build/rbc_top_g/eco/spares_used.csv).
It has F's columns and two more, ``gate`` (the patch gate that a used spare
implements, for example ``t1``) and ``net`` (the net that its output drives
now), both empty for a free spare. The generator fails unless the spares that
it finds used are exactly those of the ECO records, and
``make check-revg-spare-map`` compares the committed map with one written
afresh from the layouts.

A later metal revision is made on G's layout with this map, as G was made on
F's:

#. Find the patch. The changed RTL is synthesized and compared with G's final
   netlist register by register, with ``scan_en`` at 0. For each register or
   output whose next state differs, the new function is written in the spare
   kinds over existing nets, and the patched netlist is proved equal to the
   new synthesis.
#. Pick the spares. Each patch gate takes the free spare of its kind nearest
   the registers that it feeds and the drivers that it reads. A spare flop
   must come from the clock domain of the registers beside it.
#. Rewire. The spares' inputs move from the tie-low net to their signals,
   their outputs go to the loads, and a constant input comes from the group's
   own tie cell. The changed nets are routed on M2 to M4, with pin access on
   M1, and every other net keeps its wiring. No cell is added, removed, moved
   or resized, and the fill stays.
#. Check the masks. The changed-mask list against the previous revision must
   name M1 to M4 and V1 to V3 alone, and the new spare map must show as used
   exactly the spares that the patch took.

Revision H
----------

Revision H's set (build/handoff/revh/) is made from build/rbc_top_h with
revision G's lane. It is revision G with the top's output buffer in eight
``fakeregfile_64x64`` register files, two a lane, in place of the two
``fakeram7_64x256`` (*Cardston-RBC plan*, Revision H). The ports, their
function, the registers (ID 0x5242_4302), the clocks, the modes and the top's
budgets are revision G's, and so is the workload's cycle count. The output
memories no longer set the height of the south strip, so the die is
327.168 x 128.790 um (42,136 um2) against revision G's 327.168 x 147.960 um
(48,408 um2), 6,272 um2 or 13.0% smaller. The width, the lanes' columns
(x = 4.032, 86.400, 168.768 and 251.136 um), the channels and the south pins
are revision G's. The lane row stands at y = 37.440 um instead of 56.640 um,
20 of the lanes' 0.96 um steps lower, and the die is 71 rows of 0.27 um
lower.

The lane is revision G's signed-off layout, byte for byte, so the set does not
copy it again. Its list of files names the lane files of ``revg``
(build/handoff/revg/rbc_lane/), so ``make handoff SETS=revh`` writes and checks
them with the top's and the MANIFEST lists one copy for both sets, and
build/handoff/revh/rbc_lane is a relative link to that folder. A second copy
could only equal the first, and a chip library that holds both revisions
keeps one lane. A tool that reads a set's folder, such as ``make
handoff-timing``, finds the lane through the link. Copy the set with the link
followed (``cp -rL``) or together with ``revg``. The set holds the top's eleven files under
Views, the spare map and the pin table, 13 files of its own and G's 11 lane
files.

.. list-table:: Sets for each slot
   :header-rows: 1
   :widths: 40 12 48

   * - Slot
     - Set
     - Notes
   * - Release 1.0's slot, 327.168 x 147.960 um (the sector floorplan)
     - ``revg``
     - Outline, pins, supply straps and bumps as release 1.0's
   * - A slot of at least 327.168 x 128.790 um, with the bus pins as below
     - ``revh``
     - South pins as ``revg``'s, the bus pins 19.200 um lower, shorter supply
       straps

``revh`` also fits release 1.0's slot, with its south edge on the slot's, but
the chip's bus wiring to ``pt_in`` and ``pt_out`` must then follow the pins
19.200 um down, and 19.170 um of the slot stay empty at the north edge.

The table below gives each top pin of ``revh`` and how far it moved from
``revg``. Positions are pin centres in micrometres from the die's lower-left
corner. The bus pins still lie 37.440 um above the lane's, the lanes' own
offset, so every bit runs straight across the die on one track.

.. list-table:: Top pins of ``revh`` against ``revg`` (``make revh-pins``)
   :header-rows: 1
   :widths: 40 14 28 18

   * - Pins
     - Edge, layer
     - Position in ``revh``
     - Move
   * - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``, the ``apb_`` and
       ``bm_`` pins (321 pins)
     - south, M5
     - x = 37.836 to 292.236, as in ``revg``
     - none
   * - ``pt_in[255:0]``
     - west, M6
     - y = 56.272 to 125.200
     - y -19.200
   * - ``pt_out[255:0]``
     - east, M6
     - as ``pt_in``
     - y -19.200
   * - ``VDD``, ``VSS``
     - M9 straps
     - 54 of each, 2 um wide, at ``revg``'s x, from y = 1.071 to 127.719
     - 19.170 shorter

handoff/revh/pins.csv gives every signal pin, 833 in all, with its direction,
layer and edge, its centre in G and in H, the move and whether it moved.
``make revh-pins`` writes it from both final DEFs with
flow/handoff/pin_table.py, and its first line names the generator and the
DEFs. The generator fails when a pin is in one DEF only, or changes its
direction, layer, shape or edge. ``make check-revh-pins`` writes the table
again from the built layouts and compares it with the committed one, and
``make check-revh-pins-case`` gives the check a copy in which ``pt_in[0]`` is
still where G has it, where it must fail on that pin.

The M9 supply straps keep revision G's places and width, and the bumps their
pattern and origin (see Static IR drop), 21 VDD and 18 VSS bumps in three rows
at y = 25, 75 and 125 um. The pads of the third row now reach 4.2 um past the
north edge, so each strap under them is fed at two points, at y = 119 and
125 um (signoff/rbc_top_h.bumps.toml). Chip integration must confirm that
pattern on the lower die.

``make handoff-timing-revh`` timed the set, with the lane through the link,
within 1.231 ps of the sign-off runs of ``rbc_lane_g`` and ``rbc_top_h``
(24 slacks, tolerance 1.5 ps, run *revision-h*). The lane's SDC files and
reference registers are ``revg``'s, and the top's are below. The top's
``pclk`` reference is 4.19 ps off at TT and FF, over the tolerance, and the set
passes only because no worst slack of the top runs through a ``pclk`` port.
The cause is measured under Constraints: the snapshot copy
registers' gated branch against the ungated ``pclk`` registers. The top's worst functional setup slack at SS is +19.3 ps at
sign-off, from ``bm_ready`` to the enable of a read clock gate (lane 0's
first file), against revision G's +64.4 ps, so ``bm_ready`` has less room
beyond its budget under Timing budgets than in G.

.. list-table:: Reference registers of the ``revh`` top (``make handoff``)
   :header-rows: 1
   :widths: 15 10 61 14

   * - Level
     - Clock
     - Register
     - Offset (ps)
   * - ``rbc_top``
     - ``clk``
     - ``u_xbar.g_lane[0].g_bank[0].g_entry[0].stored[13]$_DFF_P_``
     - 1.22
   * - ``rbc_top``
     - ``pclk``
     - ``u_apb_regs.copy[83]$_DFF_P_``
     - 4.19

For the chip's power budget revision H draws 199.87 mW on the workload
against revision G's 194.92 mW, as the sign-off counts it (estimates, from the
kit's abstract memory views, run *revision-h*, ``make power-tables-h``). The
lanes are G's and draw the same. The output buffer rises by 5.41 mW, and the
top's clock tree draws 0.44 mW less. The Liberty
charges 1.345 pJ on each edge of a memory clock, and the eight files are
clocked 256 times a tile where the two SRAMs were clocked 64 times, so their
internal power rises by 3.41 mW. They leak 0.77 mW more, and the limits' fixed
allowance of 0.9 mW a file adds 1.20 mW over G's two SRAMs at 3.0 mW. The
event FIFO's two files draw about 9.4 mW in both.

.. list-table:: Output buffer power on the workload (mW, estimates, run *revision-h*)
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ``revg``, two ``fakeram7_64x256``
     - ``revh``, eight ``fakeregfile_64x64``
   * - Liberty, internal (clock pins, mostly)
     - 1.14
     - 4.55
   * - Liberty, leakage
     - 0.26
     - 1.03
   * - Liberty, switching
     - 0.01
     - 0.03
   * - Allowance of the limits (``macro_mw``)
     - 6.00
     - 7.20
   * - Output buffer
     - 7.41 (3.8% of the top)
     - 12.82 (6.4% of the top)
   * - All memories of the top, with the event FIFO
     - 18.64 (9.6%)
     - 24.06 (12.0%)

The top's spare groups are placed afresh as in revision F, 18 groups with 216
spares, of which 15 flops are on ``clk`` and 3 on ``apb_pclk``, all free. Their map,
handoff/revh/spare_map.csv, is written by ``make revh-spare-map`` as F's is,
from H's final DEF and the record of the spare insertion
(build/rbc_top_h/spares.csv), and has F's columns. The lane's spares are
revision G's, in the rows ``rbc_lane_g`` of handoff/revg/spare_map.csv.
``make check-revh-spare-map`` compares the committed map with one written
afresh from the layout, and ``make check-revh-spare-map-case`` gives it a copy
with the first spare marked used, where it must fail.

Not checked
-----------

- The bump pattern, its origin on the die and the pad size, which chip
  integration has not yet confirmed.
- Current density and electromigration. The ASAP7 technology LEF has no
  current limits, and the sign-off does not judge them.
- Dynamic drop.
- SDF. None is written, and the block is timed from Liberty or from the
  netlists with their SPEF.
- The standalone SDCs in a timer other than OpenROAD's, and at chip level,
  where the chip's clock tree drives the block's clock pins.
- Timing in shift mode through the views. The Liberty files are of
  functional mode only.
- The Liberty files against flat timing of the block at chip level. The timing
  model leaves out the SDC's exceptions that are given with ``-to``, such as
  the crossing bounds, as the place-and-route tool warns, so it can be tighter
  than the block.
- The lane's Liberty files against the SPEF handed over. They were written
  from the layout flow's own extraction, which gives the lane about 6% more wire capacitance than the SPEF handed
  over (13.38 pF against 12.59 pF). Written again from the SPEF handed over,
  in a session of its own on the frozen lane, the SS view's arcs moved by at
  most 8.8 ps (clock to ``pt_out[132]``), its setup checks by at most 4.0 ps
  and its hold checks by at most 3.0 ps.
- The memories' layouts, which the kit does not have, and their timing
  beyond the kit's typical view. DRC ran on the windows that the sign-off
  samples (*top-signoff*).
