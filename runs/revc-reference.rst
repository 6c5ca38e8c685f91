Revision C's top: the clock reference of hand-off set revc
==========================================================

Release 1.9 laid revision C's top out again for the STATUS mend, and
``make handoff-timing-revc`` then failed: the top's functional FF setup was
1.661 ps from the sign-off against the 1.5 ps tolerance (run *release-1.9*).
This run found the cause in the new clock tree and chose an ECO on the routed
database that removes it. The hand-off SDC names one register for every
corner, and the sign-off counts the port budgets from each corner's register
nearest the mean (*Cardston-RBC integration*, Constraints).

Cause
-----

``make handoff-references-revc`` on release 1.9's set (working build of
b9df5f1, whose layouts equal the clean clone's) gave the reference
``u_out_asm.g_chunk[2].stored[17]`` 1.661 ps off, and it was the only register
of the 2,626 under 2.1 ps (the next was 2.096 ps). The registers nearest the
mean at each corner came from different branches of the tree:

.. list-table:: Early-to-late spread of the 25 registers nearest the mean (ps, release 1.9's layout)
   :header-rows: 1
   :widths: 10 30 60

   * - Corner
     - Spread
     - Branch of the nearest
   * - SS
     - 37.9 to 38.4 (one at 40.5)
     - head gate's leaf ``clknet_leaf_1__04295_``, 26 registers
   * - TT
     - 29.8 to 31.9
     - entry gates and ungated leaves
   * - FF
     - 21.7 to 25.4
     - entry gates (25.3) and ungated leaves (22.0)

The nearest register at SS was ``u_xbar.head_payload[11]`` (spread 37.9 ps),
at TT and FF entry-gate registers (31.9 and 25.3 ps). Near the SS mean the
entry-gate registers spread 42.6 to 43.0 ps and ``u_out_asm.g_chunk[2]``'s
40.5 to 40.9 ps. The clock paths, reported stage by stage at SS, show where
the spread comes from: the nets above the entry gates carry the gates' clock
pins, whose capacitance the kit gives as a range (3.5 to 5.7 fF on
ICGx8DC_ASAP7_75t_L), so ``clkbuf_leaf_6_clk`` drives 24.9 fF early and
32.1 fF late, and its stage and the next take 1.23 and 1.32 times longer late
than early, against 1.18 to 1.19 for the head gate and the two buffers below
it (``u_xbar.g_lane[0].g_bank[3].g_entry[2].stored[3]`` against
``u_xbar.head_payload[11]``). A
register with the head gate's spread at SS has it at TT and FF too, so no
register could follow the head-gate register at SS and the entry-gate
registers at TT and FF together.

Candidates
----------

Each candidate was timed before any layout run: sessions of this run read
the set's netlist and SPEF at one corner each, as
flow/handoff/reference_arrivals.tcl does, replaced the cell in the timer
(``replace_cell``) before the constraints, wrote every register's early and
late arrival and took the best reference as the standalone SDC's generator
does. The scripts were not kept in the repository. With no cell replaced they
gave 1.661 ps, the generator's figure. Hold was read with the same sessions
for the registers behind the changed cell, in both modes.

.. list-table:: Candidates (best single reference over the three corners)
   :header-rows: 1
   :widths: 38 12 16 34

   * - Change
     - Offset
     - Worst hold, FF
     - Notes
   * - none
     - 1.661 ps
     - +13.04 ps
     - as release 1.9
   * - ``clkbuf_leaf_1__04295_``, BUFx12f L to R
     - 1.001 ps
     - +10.21 ps
     - its 26 registers 7.5 to 9.1 ps later at SS; the hold is scan-in to
       ``u_xbar.head_payload[23]``
   * - ``clkbuf_0__04295_``, BUFx12f L to R
     - 1.114 ps
     - not timed
     - every head-gate register later
   * - ``u_xbar.u_head_gate.u_icg``, ICGx4 R to L
     - 0.757 ps
     - +12.97 ps
     - its 139 registers 8.3 to 9.9 ps earlier at SS and 3.3 to 3.9 ps at
       FF; the nearest register is behind an entry gate at all three corners

The head gate in LVT was taken. It moves the whole low-spread branch off the
mean rather than one leaf, it leaves the nearest registers in one kind of
branch at every corner, its registers gain hold rather than lose it, and the
setup at SS stayed at +81.3 ps in these sessions. The two flavours of ICGx4
have the same LEF size and pin shapes and differ only in the threshold
implant, so no wire changes.

Result
------

flow/rbc_top/revc_eco.tcl is the ECO stage (``build/rbc_top_c/5_eco.odb``),
and the final stage of revision C's top reads it. The run was ``make
build/rbc_top_c/6_final.gds`` in the working build with commit c755cb3's
files, then the sign-off, the hand-off set and the checks below, at four
threads.

- The stage swapped the one cell, and ``check_placement`` passed. The final
  stage's own timing read +63.8 ps setup (release 1.9: +66.3 ps), whose worst
  path is the output ``scan_out[15]`` against the flow's reference, and +13.0
  ps hold.
- ``signoff run signoff/rbc_top_c.toml --record``: SIGNOFF PASS, 29 passed,
  setup +81.314 ps (release 1.9: +81.267), hold +12.974 ps (+13.041), power
  194.92 mW, static drop 1.25%.
- ``make handoff-timing-revc``: PASS, 24 slacks within 0.600 ps. The
  reference is ``u_xbar.g_lane[2].g_bank[0].g_entry[0].stored[1]``, 0.757 ps
  off (``make handoff-references-revc``), with the register nearest the mean
  behind an entry gate at SS, TT and FF.
- ``make check-flat-timing-c``: setup at SS +68.8 ps (+64.7), hold at FF
  +13.0 ps (+13.2). ``check-scan-shift-c``, ``check-slvt-c``,
  ``check-ir-sum-c``, ``check-outline-c`` and ``check-floorplan-c`` passed.
- ``make memory-derate-rbc_top_c``: no miss. The read data into
  ``u_xbar.head_count[10]``, behind the head gate, keeps +76.1 ps at the kit's
  ratio (+84.5 ps).
- The final stage's script changed for every top, and the rebuilt revision F
  still matched its release checksums (80 items).

Run *release-1.9.1* repeats these in a clean clone.
