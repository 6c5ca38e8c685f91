Revision H: the output buffer in register files on a lower die
==============================================================

Revision H is revision G with the top's output buffer in eight
``fakeregfile_64x64``, two a lane, in place of the two ``fakeram7_64x256``
(*Cardston-RBC plan*, Revision H). The RTL patch is eco/revh/ on revision G's
tree. The level ``rbc_top_h`` is built by flow/revh.mk with the generic top
flow, its own floorplan script (flow/rbc_top/floorplan_h.tcl) and settings
(flow/rbc_top/revh.tcl), and takes revision G's signed-off lane through the
views that G's build writes.

The figures come from the working build at four threads at commit 1a6f8eb
(``make build/rbc_top_h/6_final.gds``), ``signoff run
signoff/rbc_top_h.toml --record`` (rows committed in 1a6f8eb), the own checks
of revision H and the analysis targets ``top-h-path-classes``,
``top-h-congestion`` and ``top-h-placement`` (flow/revh_analysis.mk).
Release 1.7's clean-clone run repeats the build and the sign-off (run
*release-1.7*).

Function
--------

Revision G's locked testbench runs unchanged on the patched tree.

.. list-table:: Function checks (sign-off command, --only lock,design,bench,coverage,mutants)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_top_g``
     - ``rbc_top_h``
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Workload cycles, pixels a cycle
     - 5,169, 62.119
     - 5,169, 62.119
   * - Lines and branches
     - 591/591, 274/274
     - 576/576, 261/261
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The sign-off's survivor is revision C's at both revisions (a memory gate's
enable stuck at 1). ``make check-revh-mutants`` runs 17 hand-made mutants of
the changed lines in scratch copies on all 12 runs. It kills 14, and three
survive on the locked bench (*Cardston-RBC verification*, Revision H):

- ``write_without_valid``: the lanes send a tile as one unbroken run of 128
  cycles, so ``px_valid`` is never low at a word's last chunk.
- ``tile_written_early``: announcing a tile a row early still leaves each word
  read at least 115 cycles after it is written, so the bench cannot see the
  rule that a tile is read only once it is complete.
- ``read_gate_open``: the file's read enable still carries the true enable, so
  an always-open read clock gate changes only clock power.

Floorplan and die
-----------------

.. list-table:: Derived against built (``check-floorplan-h``, build/checks/floorplan_h/floorplan.log)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan
     - Built
   * - Die
     - 327.168 x 128.79 um, 42,136 um²
     - 327.168 x 128.790 um, 42,136 um²
   * - Lane row
     - x 4.032 + 82.368 *i*, y 37.44 um
     - equal, channels 10.368 um
   * - Output files
     - x 215.172 to 326.052 um, y 1.104 um
     - equal, pairs MY and R0 facing 11 um channels
   * - Bus columns
     - 16 sites a side at the lanes' bus pins
     - 256 rows a side, 512 bus buffers in them
   * - Pins
     - bus pins level with the lanes, the others at revision G's places
     - 321 pins at G's places, 512 bus pins 19.2 um lower

The die is 12.96% under revision G's 48,408 um² and 864 um² under the goal
of 43,000 um². Sign-off measures 42,136 um².

Placement and congestion
------------------------

The strip below the lanes holds 9,526 cells at 19.1% of its rows (G's taller
strip 13.5%). The file row's four channels hold 2,372 cells at 33.9% of
their rows, lane 2's the fullest at 48.8%, and the gap above the files holds
101 cells at 2.8%. Global routing ends its passes with no overflow. Its
tightest area is at the south edge below file 0 of lane 1's pair (x 247.4 to
249.7 um), at 118% of what detailed routing can fill, and the detailed router
ends with 0 violations.

.. list-table:: Global-route usage from the clock-tree databases, H against F (whose cells and lower layers G keeps), %
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Area
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Strip
     - 42.3 / 38.6
     - 30.8 / 27.6
     - 37.0 / 32.5
     - 26.3 / 14.5
     - 38.8 / 36.0
     - 42.2 / 41.1
   * - Output memory row
     - 65.6 / 81.3
     - 59.6 / 75.1
     - 64.1 / 79.0
     - 46.8 / 19.0
     - 59.4 / 76.6
     - 64.5 / 76.9
   * - Channels of the row
     - 29.3 / 46.9
     - 28.3 / 29.5
     - 27.4 / 40.4
     - 29.8 / 27.9
     - 25.6 / 36.7
     - 40.0 / 38.2

Tracks over a macro count as used, so the row's figures include the memories.
The file row is less loaded than G's SRAM row on every layer but M5, which
carries the files' supply straps.

Spare groups: the cover placed 3 ``pclk`` groups beside the APB registers,
whose 178 ``pclk`` registers they cover at 14.5 um, then 15 ``clk`` groups at
17 um, 18 in all (F's top had 21). ``check-spares-h`` finds every register of
the routed top within 17.23 um of a complete group.

Timing
------

.. list-table:: Setup at SS by path class, worst slack in ps (build/rbc_top_h/path_classes_*.log)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - H placed
     - H routed
     - G routed (F's)
   * - FIFO count
     - +173.8
     - +97.2
     - +95.7
   * - Crossbar room check
     - +272.0
     - +206.6
     - +147.5
   * - Output reader gates (``bm_ready`` to the read and beat gates)
     - +161.0
     - +19.7
     - +97.9
   * - Read data (the files' outputs to the bitmap register)
     - +156.3
     - +141.3
     - n/a
   * - Lanes' pins
     - +73.9
     - +64.9
     - +65.9
   * - Port paths
     - +87.3
     - +76.7
     - +59.3
   * - Memory inputs
     - +372.1
     - +282.3
     - +174.4

The output reader's gates are H's tightest class, since ``bm_ready`` now
reaches the read clock gates and read enables of the files in the cycle it
arrives. Sign-off gives setup +21.3 ps and hold +8.4 ps, and
``check-flat-timing-h`` with revision G's lane gives +31.5 ps setup at SS and
+7.9 ps hold at FF in the functional mode, and passes in shift mode.

Power and drop
--------------

.. list-table:: Sign-off's figures on the workload (estimates for the memories)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_top_g``
     - ``rbc_top_h``
   * - Power
     - 194.92 mW
     - 199.87 mW
   * - Output buffer, Liberty and allowance
     - 1.41 + 6.00 = 7.41 mW
     - 5.62 + 7.20 = 12.82 mW
   * - Top's memories, share
     - 18.64 mW, 9.56%
     - 24.06 mW, 12.04%
   * - Drop VDD, VSS
     - 1.18%, 1.26%
     - 1.23%, 1.36%
   * - Drop with ``rbc_lane_g``
     - 1.54%
     - 1.65%

The rise of 4.95 mW is close to the plan's estimate of 5.4 mW
(*Cardston-RBC design review*, DR26). The files are clocked four times as
often as G's SRAMs, and sign-off counts a fixed 0.9 mW for each of them.

What failed and its fix
-----------------------

- The first placement put a spare group in the halo above a register file,
  where no row and no rail are, and the grid check stopped the stage. The
  spare slot search let a free interval run past its row's end when an
  obstacle lay beyond it. It now ends at the row's end (flow/spares.tcl), and
  revision F places its groups exactly as before.
- With the plan's first 9 um channels the spare check found 106 registers of
  the file row up to 30.05 um from a group, since a group (6.0 um with its
  gaps) did not fit between a channel's halos and end taps. The channels are
  11 um, the row 110.88 um wide, and the cover works at 17 um after an 18 um
  cover left two of lane 3's port registers 20.7 um from their group.
- The first routed build missed setup by 9.1 ps from ``bm_ready`` through the
  reader's tile count adder. The count now drops a cycle after a tile's last
  read, and the read issue counts that tile as gone in between.
- Hold delays inserted at the clock-tree stage on the nets shared by
  ``bm_ready`` and the reader's registers, up to 108 ps at SS, then cost up to
  11.6 ps of setup at the files' read enables, where the routed build showed
  50 to 60 ps of unused hold slack. The read issue is now an AND-OR of
  ``bm_ready`` with earlier terms, and hold repair leaves the nets from
  ``bm_ready`` to the read enables and gates alone (``hold_kept_enables`` with
  ``hold_kept_from``). Keeping the whole cones left a scan hop 0.5 ps short of
  hold, and keeping the input's own net left the flat check 5.7 ps short of
  hold at a read enable. Only the nets reached through a cell are kept now,
  and the shared delay goes on the port's net.

Not checked
-----------

The memories' power and the read path through them rest on the kit's abstract
views, which have a typical corner only. The bench cannot check that a tile
is read only once complete (above). The path-class and congestion areas are
written for this floorplan in flow/revh_analysis.mk.
