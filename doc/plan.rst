Cardston-RBC plan
=================

Cardston-RBC turns the edge crossings of up to four mask layers into one
exposure bit per pixel, one tile of 64 rows by 128 columns at a time.
Rasterizers send the crossings as 32-bit events, four to a beat, and the block
sends the finished bitmap to the blanker path as 64-pixel beats. It also
carries the dose-correction block's 256-bit bus from its west edge to its east
edge. The block is built at two levels in ASAP7 at 1.06 GHz (943 ps), and
revision D runs the same design at 1.25 GHz (800 ps). Four identical hardened
lanes (``rbc_lane``) each own a quarter of the rows of every tile, and the top
(``rbc_top``) holds the event FIFO, the crossbar, tile control, the output
buffer and the APB registers.

What is seen at the ports and registers, the event formats and what each reset
does are specified in *Cardston-RBC interface*, and this plan does not repeat
them. Figures marked *estimate* are plan figures made before the first
synthesis. Measured figures come from the runs and are recorded in runs/.

Data flow
---------

A beat that the block takes is written into the event FIFO, which holds 64
beats of 128 bits in two ``fakeregfile_64x64`` macros side by side. The
crossbar reads one beat a cycle and splits it into lane events. Row *r* belongs
to lane *r* mod 4 as local row *r* div 4, so each lane holds 16 rows of every
tile. A crossing goes only to the lane that owns its row. An end-of-tile slot
sends its crossing, if it has one, to the owning lane and a bare marker to the
other three, so every lane closes the tile at the same point of the stream.

The crossbar keeps a queue for each lane ahead of the lane's ``ev_`` port. A
beat is popped from the FIFO when every queue that it targets has room for its
entries, and its events enter their queues in slot order, up to four in one
cycle. A beat with two events for one lane therefore costs no extra cycle. Each
queue sends at most one event a cycle to its lane, and only while the top's
credit counter for that lane is above zero.

Each lane applies one event a cycle to its accumulate set by a saturating
read-modify-write. When it takes an end-of-tile event it stops popping and
raises ``swap_ready``. Once all four lanes are ready and the output buffer has
a free slot, tile control sends ``swap`` to all four in the same cycle, and
each lane exchanges its two sets. The closed tile is scanned row by row, and
each word is cleared behind the read, while the next tile accumulates in the
other set. The four lanes scan in lockstep, each giving P = 16 pixels a cycle,
so output assembly receives rows 4k to 4k+3 side by side and writes them at
fixed addresses of the output buffer. The output reader sends each tile as 128
beats in raster order.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``rbc_lane_ingress``
     - 8-entry event queue at the south pins, one ``ev_credit`` per entry
       freed, and the decode of bank, address and nibble
   * - ``rbc_accum``
     - Read-modify-write of the accumulate set, with the hazard tracker
   * - ``rbc_scan``
     - Scan of the other set: prefix sum, nonzero test, rule lookup and the
       clear behind the read
   * - ``rbc_bank_port``
     - One per bank. Selects which set each pipeline uses, and flips only at
       ``swap``
   * - ``rbc_lane_ctrl``
     - Clear of all eight macros after reset, tile close and ``swap_ready``
   * - ``rbc_passthru``
     - The lane's stage of the 256-bit bus, one register per bit, no reset
   * - ``rbc_ram_128x64``
     - Wrapper of the macro

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``rbc_event_fifo``
     - 64 beats in two ``fakeregfile_64x64``, with a registered input and a
       registered ``ev_ready``
   * - ``rbc_xbar``
     - Lane queues, beat pop, event steering and marker copies, and a credit
       counter of 8 for each lane
   * - ``rbc_tile_ctrl``
     - Swap of all four lanes in one cycle, and the output slot of each tile
   * - ``rbc_out_asm``
     - Collects 4·P bits a cycle into 256-bit words and writes them to two
       ``fakeram7_64x256``
   * - ``rbc_out_read``
     - Reads the words, sends the ``bm_`` beats and frees a slot after its
       last beat
   * - ``rbc_apb_regs``
     - APB3 registers and the handshakes with the core domain
   * - ``rbc_reset_sync``, ``rbc_sync``, ``rbc_clock_gate``
     - Wrappers of the reset synchronizer, the two-flop synchronizer and the
       clock gate cell

Lane
----

Memory organisation
~~~~~~~~~~~~~~~~~~~

A lane holds 16 local rows of 128 pixels, which is 2048 pixels. Each pixel
carries a signed 4-bit count for each of the four layers, so a pixel is 16 bits
and a 64-bit word holds four pixels. A tile therefore takes 512 words, and each
set is four banks of 128 words. A bank is one ``fakeregfile_128x64`` with one
read and one write port, a bit write mask, and read data valid within the
cycle of the read edge. The lane has eight of them, sets A and B.

The banks are interleaved by column:

* bank = column[3:2]
* bank address = {local row, column[6:4]}
* pixel column[1:0] sits at bits 16p+15 to 16p, and the count of layer *l* at
  bits 16p+4l+3 to 16p+4l.

For example, a crossing on layer 2 at row 22 and column 45 goes to lane 2 as
local row 5. Column 45 is 0101101 in binary, so it lands in bank 3 at address
{0101, 010} = 42, in pixel 1, and its count is bits 27 to 24 of that word.

With this mapping one address read in all four banks gives 16 neighbouring
columns of a row, which is what the scan needs each cycle. The accumulate
pipeline touches one bank per event.

Accumulate loop and hazard tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event is read at edge E, and the read data is valid 218 ps later in the
macro's typical-only view. Within the same cycle the bank mux picks the
event's bank, the forward mux may replace the word, the nibble select takes the
count, and the saturating add updates it, so the new word is in the write
register W at E+1. The macro writes W at E+2. The loop is fixed at one cycle
so that a column struck by many edges still takes one event per cycle.

A read at E+2 of the same word returns the old data, because the write happens
at the same edge. The tracker therefore compares each read's bank and address
with W and with W2, a copy of W one cycle later that holds the write in flight,
and forwards the newer of the two that match. The compares start from the
event's address at the read edge, so they settle during the read and stay off
the loop.

.. list-table:: Three events on one word
   :header-rows: 1
   :widths: 12 29 29 30

   * - Edge
     - Event i
     - Event i+1
     - Event i+2
   * - E
     - read
     -
     -
   * - E+1
     - result in W
     - read, forwarded from W
     -
   * - E+2
     - written, result in W2
     - result in W
     - read, forwarded from W (newer) over W2
   * - E+3
     - in the macro
     - written
     - result in W

The tracker never needs a third source, because at E+3 the macro already holds
event i. The loop's cells are placed against the macro read pins, in the
channel of each bank pair.

Scan pipeline
~~~~~~~~~~~~~

The scan reads one address in all four banks each cycle, which gives P = 16
pixels (``PIXELS_PER_CYCLE``). At P = 8 it reads two banks a cycle and a tile
takes twice as long. The write port of the scanned set writes zero to each
address one cycle after its read, so the set is clean when it becomes the
accumulate set again.

.. list-table:: Scan stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Read the same address in every bank
   * - 2
     - Unpack the counts and form the 16-pixel block sum of each layer
   * - 3
     - Prefix sums inside the block
   * - 4
     - Add the row carry of each layer, which is the only loop, and test
       each winding count for nonzero
   * - 5
     - Look up the rule with the four coverage bits into ``px_data``

Winding counts are 11 bits signed, because 128 pixels of at most 7 reach 896. A
block sum of 16 pixels stays within 112. The row carry restarts at column 0 of
each row. ``rule`` is captured at ``swap`` and travels with the tile through
the pipeline, so a tile never mixes two rules.

Tile close and swap
~~~~~~~~~~~~~~~~~~~

After the lane pops an end-of-tile event it pops nothing more until ``swap``,
so the next tile's events wait in its queue. It raises ``swap_ready`` once it
has popped the marker and the scan of the previous tile has issued its last
read. The last writes and clears retire within two cycles, and a swap takes at
least four cycles to come back, so both sets are settled when it arrives. The
lane ignores ``swap`` while ``swap_ready`` is low. Accumulation of the next
tile starts in the cycle of the swap, from a queue that is already full.

After reset the lane clears all eight macros in 128 cycles, one address a
cycle through every write port at once, and then returns its eight credits.

Pass-through bus
~~~~~~~~~~~~~~~~

Each lane has one register per bus bit, and the top chains ``pt_out`` of one
lane to ``pt_in`` of the next. The bus therefore takes 4 cycles from pin to
pin, against the specification's limit of 7. The registers ignore ``rst_n``,
because the bus belongs to another datapath.

Top
---

Event FIFO and crossbar
~~~~~~~~~~~~~~~~~~~~~~~

The FIFO has a registered input and a registered ``ev_ready``, which is high
when there is room for one more beat beyond the one in the input register and
the core is ready. The crossbar's room check, which pops the FIFO, is one of
the long paths of the top.

The lane link is credit based. The top holds a counter of eight credits for
each lane, spends one on each event and gets one back with each ``ev_credit``
pulse. A credit returns after about five cycles *(estimate)*: the top's output
register, the lane's queue and pop, the ``ev_credit`` register and the top's
input register. Eight credits cover that loop, so a lane that pops every cycle
never waits for credit.

Tile control
~~~~~~~~~~~~

Tile control sends ``swap`` to all lanes in one cycle when it sees all four
``swap_ready`` high and an output slot is free. The slot is allocated to the
tile that the lanes are about to scan. Because ``swap_ready`` is registered in
the lane and again in the top, the top still sees the lanes ready for some
cycles after a swap, so tile control waits until it has seen all four
``swap_ready`` low before it can swap again.

Output buffer
~~~~~~~~~~~~~

The buffer holds four tiles in two single-port ``fakeram7_64x256``. Slot *s*
is in macro *s* div 2 at addresses 32(*s* mod 2) to 32(*s* mod 2)+31, and word
*w* of a tile holds rows 2w and 2w+1.

At P = 16 the lanes finish local row k together every 8 cycles, which gives
rows 4k to 4k+3 and so two words. The reader sends one 64-bit beat a cycle and
needs one word every 4 cycles, so it makes two reads in those 8 cycles. Even
when the write and the read go to the same macro, the port is busy 4 cycles in
8. Writes win over reads. The reader fetches one word ahead, so a read that
loses up to two cycles to writes is still in time for a word that takes four
cycles to send. Output assembly copies each finished pair of words into a
write register, so the collection register can take the next row at once and
no word is lost when two complete together. A swap waits for a free slot, so a
scan never stalls.

APB registers
~~~~~~~~~~~~~

The registers live in the ``pclk`` domain and are reset only by
``apb_presetn``. RULE and CTRL.CLEAR reach the core by a handshake, and the
counters come back as one snapshot by another, taken continuously.

Clocks, resets and modes
------------------------

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk``
     - ``pclk`` (``apb_pclk``)
     - ``scan_en``
   * - func
     - 943 ps
     - 10 ns, asynchronous to ``clk``
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

Both clocks have 30 ps of setup uncertainty and 8 ps of hold uncertainty.
Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on cells
and nets and 10% on the typical-only macro views. That 10% has no basis in the
kit, so every setup and hold figure of either level is an estimate (Memory
views, below).

Clock crossings
~~~~~~~~~~~~~~~

Every crossing between ``clk`` and ``pclk`` is a request/acknowledge handshake
whose request and acknowledge each pass a two-flop synchronizer
(``rbc_sync``). The data crosses from a holding register that is loaded only
while the handshake is idle and stays unchanged while a transfer is in flight,
so the receiving side always captures one whole value. The holding registers
are not reset, because a reset that changed them in mid-transfer could let the
receiver capture a mix of two values.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Transfer
     - Direction
     - Use
   * - Configuration (RULE, CLEAR)
     - ``pclk`` to ``clk``
     - After each write, and fetched by the core after a core reset
   * - Counter snapshot
     - ``clk`` to ``pclk``
     - TILES, EVENTS and SATURATIONS as one value, repeated continuously

The handshake controller on each side is reset by both resets. Its own
domain's reset comes from that domain's reset synchronizer, and the other
domain's reset passes through a plain two-flop synchronizer in its own clock,
so both the assertion and the release reach it synchronously. A reset of
either side alone then restarts the transfer instead of leaving it half done.
In the timing constraints each crossing has a maximum delay that ignores clock
latency and no hold check, and no crossing is covered by clock groups.

Resets
~~~~~~

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released through
``rbc_reset_sync`` in their own clock. These synchronizers are the only
registers with an asynchronous reset (``DFFASRHQNx1``), because ASAP7 has no
scan flop with one, and they stay out of the scan chains. Every other register
has a synchronous reset, or none where none is needed. The top drives each
lane's ``rst_n`` from its core reset synchronizer through one register per
lane.

``ev_ready`` and ``apb_pready`` are gated by their domain's synchronizer
output, which falls as soon as the reset is asserted, so neither port accepts a
transfer in the cycle in which its reset arrives. After a core reset the core
fetches the configuration from the APB side and the lanes clear their memories
and return their credits, which takes about 150 cycles *(estimate)* against
the specification's 400. ``apb_pclk`` must therefore run for the core to leave
reset. An APB reset alone restores the default rule, which reaches the lanes
at the next swap after its transfer, and it does not stop the core.

The other domain's reset reaches a controller in at most three edges of its
clock, which is 30 ns in ``pclk``. The minimum reset length of 60 ns is twice
that, so the far side sees the reset for at least five ``pclk`` edges.

Scan chains and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops become ``SDFHx*`` after the floorplan, and the chains are stitched by
location after the first global placement. Each lane has four chains. The top
has two chains for its own ``clk`` registers and one for its ``pclk``
registers, so no chain crosses a clock, and it brings each lane chain out to a
port pair of its own. That gives 19 chains in all, numbered as in
*Cardston-RBC interface*, Top ports.

Clock gates are ``ICGx*`` cells behind ``rbc_clock_gate``, with SE on
``scan_en`` so that every gated clock runs in shift mode. They gate register
groups of 32 bits or more that share one enable, such as the scan pipeline,
the queue storage and the output assembly words. Revision C adds one gate for
each memory clock pin, inside the memory's wrapper (see Revision C). Their SE
is on ``scan_en`` too, so in shift mode the memories are clocked in each cycle,
as in revision B.

Clock trees
~~~~~~~~~~~

Each lane builds its own tree, and the top's tree drives the four lane clock
pins and the top's registers. The top's tree balances its registers with the
registers inside the lanes, using the lane's insertion delay from its timing
view, so the mean clock arrival is the same at both levels. All port budgets
below count from that mean arrival. The top's delay to the lane clock pins and
the lane's insertion delay come from the first clock trees and are recorded in
runs/.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is a rectangle sized for 52% utilization at the first synthesis and
fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Area (um²)
     - Basis
   * - Standard cells, about 22,000
     - 2,950
     - estimate
   * - Macros, 8 x 8.36 x 33.6 um (8 x 280.9)
     - 2,247
     - kit
   * - Sum
     - 5,197
     -
   * - Outline at 52%, 5,197 / 0.52
     - 9,994
     -
   * - Starting outline, 72 x 140 um
     - 10,080
     - 51.6%

The final outline is computed from the cell area of the first synthesis and is
recorded in runs/. The first synthesis gave about 6,000 cells and 900 um² of
cell area, far below the estimate, so the lane keeps the 72 um width that the
top's lane pitch assumes and takes 89.1 um of height: 72.000 x 89.100 um at
51.8% (run *lane-place*). The two macro rows then take 67.2 um of the height,
and the logic below them about 20 um.

The eight macros fill the north half in two rows of two facing pairs. Each pair
is bank k of set A, mirrored with its pins east, and bank k of set B with its
pins west, and a 9 um channel between them holds that bank's
``rbc_bank_port`` and the loop cells next to the read pins. The macro pins are
on M4 along one vertical edge, so the macros are never rotated. A pair is 2 x
8.36 + 9 = 25.7 um wide, so the two pairs of a row take 51.4 um of the 72 um,
and the two rows take 67.2 um of the height.

The logic and the pins to the top sit in the south half, with the ``ev_`` pins
west of the centre and the ``px_`` pins east of it.

::

   west                  north edge                   east
   +-----+-----------------------------------------------+
   |     | A k | 9 | B k         A k | 9 | B k           |  macro row
   | bus | A k | 9 | B k         A k | 9 | B k           |  macro row
   | reg |                                               |
   | 6um | ingress, accumulate, scan, control            |
   +-----+-----------------------------------------------+
             ev_ pins              px_ pins              south edge

Bus tracks
~~~~~~~~~~

The bus crosses the lane on M6 over the macro rows, with ``pt_in`` on the west
edge and ``pt_out`` on the east edge at the same offsets, so bit *i* runs
straight across on one track in every instance. Its registers sit in a 6 um
strip along the west edge. A ``SDFHx1`` is 1.35 x 0.27 um, so four fit side by
side in the strip and the 256 registers take 64 rows, or 17.3 um of height.

M6 is horizontal with a pitch of 64 nm, so the 140 um height offers 2,187
tracks. The M6 supply straps are planned to take no more than a fifth of them
*(estimate)*. A pair of 0.288 um straps every 4.32 um blocks about 12 of each
67 tracks, or 18%. That leaves about 1,800 tracks for 256 bus bits. Even the
1,050 tracks over the two macro rows alone, less the straps, give more than
three times what the bus needs. The macros block M1 to M4 only, so over the
rows M5 and M6 are shared between the bus, the straps and the wiring to the
macro pins.

Top and die
~~~~~~~~~~~

The top places the four lanes in a row along the north edge, lane 0 in the
west, with 10 um channels and about 2 um to the west and east die edges. The
channels carry the bus straight across, because the pins of neighbouring lanes
sit at the same offsets, and the 10 um leave 2 um against the specification's
limit of 12 um.

The die is 2 + 4 x 72 + 3 x 10 + 2 = 322 um wide. The south strip is about
50 um tall, which the 46.8 um height of ``fakeram7_64x256`` sets. With the
140 um lanes and about 10 um of margins the die is about 322 x 200 um. With
the measured lane outline, and channels and margins rounded to the placement
grid, the die is 323.712 x 147.960 um, with 10.368 um channels and 2.304 um at
the west and east edges (run *top-place-2*).

.. list-table:: South strip, west to east
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - West
     - Event FIFO macros (8.36 x 28 um each) and the ``ev_`` pins
   * - Middle
     - Crossbar, tile control and APB registers
   * - East
     - Output macros (33.25 x 46.8 um each) and the ``bm_`` pins

The top's macros take 2 x 234.1 + 2 x 1,556.1 = 3,580 um² and its 11,000 cells
about 1,475 um² *(estimate)*, about 31% of the 322 x 50 um strip, so the die
is set by the lanes. Each lane's ``ev_`` and ``px_`` signals are registered at
the top within about 30 um of its south edge.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Lanes route on M1 to M6 and the top on M1 to M7. The lane grid has M1 and M2
rails, M5 straps that reach the macros' M4 supply pins, and M6 straps that are
the lane's supply pins. The top has the same lower grid in its strip and an
M8/M9 mesh over the whole die that drops to M6 through M7.

The chip feeds the mesh from bumps at a 50 um pitch for each net, about two
dozen per net over the die *(estimate)*. Each bump is a 16 um pad, and we give
it to the sign-off as several feed points on the M9 straps under it, because a
single point per bump concentrates the current in one strap and overstates
the drop.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Macro load
     - Static drop limit
   * - Lane
     - 8 x 1.4 mW = 11.2 mW
     - 0.5%
   * - Top
     - 2 x 0.9 + 2 x 3.0 mW = 7.8 mW, and the four lanes
     - 2.4%
   * - Sum
     - 52.6 mW of macros
     - 2.9%, against 3%

The two levels' drops add, so the 3% is split between them. The lane's own
drop, from its M6 pins down to the rails, is small, and most of the budget
goes to the top's mesh.

Timing budgets
--------------

All budgets count from the mean clock arrival at the registers of the level
concerned. Because the top's tree balances its registers with the lanes' inner
registers, the two references coincide, and the top's clock delay to the lane
pins is common to both ends of every lane-to-top path. It is therefore already
in the budgets below, and what is added on the bus covers only the top's wire
and port buffer. Leaving that delay out was a review case (*Cardston-RBC
design review*, R2-3).

Lane ports
~~~~~~~~~~

Every signal between a lane and the top is registered on both sides, so each
side gets half the period.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Inner path (ps)
     - Derivation
   * - ``ev_``, ``px_``, ``swap_ready``, ``swap``, ``rule``,
       ``sat_event``, ``rst_n``
     - 471.5
     - 471.5
     - 441.5
     - 943 / 2, less 30 of uncertainty
   * - ``pt_in``
     - 540
     -
     - 373
     - top 520 + 20 of top wire
   * - ``pt_out``
     -
     - 400, min −30
     - 513
     - top 380 + 20 of top wire

The 540 ps also covers a neighbouring lane. Its ``pt_out`` path may take 943 −
30 − 400 = 513 ps, and 10 ps of channel brings that to 523 ps, 17 ps inside
540. At the east die edge, lane 3's path plus the top's wire must fit in the
943 − 30 − 380 = 533 ps that the top's own budget allows, which the bus
allowance below checks.

The bus paths between neighbours are short, so they are the hold risk. The
sender keeps the margin for the imbalance that the top's tree leaves between
the lanes' clocks: ``pt_out`` has a minimum output delay of −30 ps, which its
flop and output buffer meet with about 75 ps at FF. With the margin on
``pt_in`` instead, repair had put about 1,500 delay cells on the 256 receiving
bits.

Scan ports in shift mode get half of the 10 ns period.

Bus allowance
~~~~~~~~~~~~~

The 20 ps of top wire assumed a bare wire from the die edge to the lane pin.
Sign-off wants a buffer at every port that switches, so each bus port of the
top drives an LVT ``BUFx3`` in a column beside the outer lane, and that buffer
alone takes more than 20 ps at SS. We therefore take the allowance from the
routed top. The lane is not reopened, so its slack at the budgets it was
closed with must cover the difference.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Item
     - ``pt_in`` (ps)
     - ``pt_out`` (ps)
     - Basis
   * - Top port to lane pin at SS with 5% OCV, worst of 256 bits
     - 25.9
     - 29.9
     - run *top-signoff*
   * - Allowance, rounded up, with 5 ps kept for later top layouts
     - 35
     - 35
     -
   * - Lane budget that the allowance gives, 520 + 35 and 380 + 35
     - 555
     - 415
     -
   * - Lane's worst setup slack at SS, at the 540 and 400 it was closed with
     - +155.1
     - +220.1
     - lane sign-off at 65b1f82
   * - The same against the allowance, 15 ps less
     - +140.1
     - +205.1
     -
   * - Lane's worst hold slack at FF
     - +17.5
     - +48.3
     - lane sign-off at 65b1f82
   * - Top port to lane pin at FF, least of 256 bits
     - 10.5
     - 13.3
     - run *top-signoff*

At the east die edge, lane 3's worst ``pt_out`` path takes 513 − 220.1 = 292.9
ps, and with 35 ps of top wire it arrives at 327.9 ps of the 533 ps. Hold
gains from the buffer, because its delay only adds to the arrival on the far
side, so the minimum budgets stay at 0 and −30 ps. The lane-to-lane bits cross
the channels without a buffer and keep the 10 ps above.

The top figures were measured with the timer on the routed top of run
*top-signoff* (build of commit 6d5b4de), from the arrival at each bus port to
the arrival at the lane pin, with the top's functional constraints and
parasitics. The lane figures are the bus paths of the lane's whole sign-off
run at commit 65b1f82, whose layout that top contains (``pt_in[240]`` and
``pt_out[102]`` at SS, ``pt_in[153]`` and ``pt_out[163]`` at FF).

Accumulate loop
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - ps
     - Basis
   * - Period at SS
     - 943
     - specification
   * - Setup uncertainty
     - −30
     - specification
   * - Read data after the read edge, 218 ps in the typical-only view,
       240 ps with its 10% derate, rounded up for the slew of the read pins
     - −243
     - kit, derated
   * - Kept for the overflow change
     - −50
     - plan
   * - Left for bank mux, forward mux, nibble select, saturating add, wire
       and the setup of W
     - 620
     -

With the 5% OCV on those cells the logic must come to about 590 ps before
derate, for about a dozen gate levels *(estimate)*. The loop uses LVT cells,
and SLVT where a path needs it.

Row carry and the scan
~~~~~~~~~~~~~~~~~~~~~~

The row carry is one 11-bit add per layer and the select that restarts it at
column 0, in 913 ps after uncertainty. That leaves a wide margin, and the
nonzero test and rule lookup in the following stage keep 50 ps of slack for
the overflow change as well. The other long paths to watch are the crossbar's
room check that pops the FIFO and the output word write. At the first
placement, slack at SS must be within about 5% of the period, which is 47 ps.

Memory views
~~~~~~~~~~~~

The three memories have one Liberty view each, at TT (0.7 V, 25 C), and the
flow loads it at every corner. The constraints derate it by 1.10 late and 0.90
early, which no data of the kit supports, so every setup and hold figure that
sign-off gives rests on a guessed memory delay and is an estimate. The kit's
own flip-flops give a better basis, since a memory read is a clocked access
too. Their clock-to-output tables run 1.40 to 1.59 times slower at SS than at
TT, and 0.67 to 0.74 times as long at FF. ``make memory-derate`` times every
routed level again with the memories derated by the worst of these ratios,
with the 5% OCV on top: 1.664 late for setup at SS and 0.640 early for hold at
FF. The memories' setup checks scale with their delay, and their hold checks
keep the typical values. The 218 ps read of a bank then takes 363 ps at SS
against the 240 ps of the budget above.

With that derate every top keeps its memory paths, revision H's by 1.9 ps at
least. Revision D's top times the memories at this ratio in its setup repair,
and the event FIFO's read data keeps +79.7 ps at 800 ps (run *release-1.9*).
Every lane misses at SS on the paths from the bank read pins: revision
G's lane by 42.1 ps into the scan sums and 38.1 ps in the accumulate loop,
revision D's at 800 ps by 88.7 ps. The levels' figures are in run
*memory-derate*, and each lane level's miss stands in signoff/pending.
Closing them needs a lane timed with the new derate from placement on, which
revision G, changed in metal alone, can't take.

Vt
~~

Logic uses RVT and LVT cells, and SLVT only where a path needs it. At most 25%
of cells may be SLVT, which is the specification's limit from the chip's
leakage budget. The share at each level is recorded in runs/.

Throughput and buffer sizes
---------------------------

.. list-table:: One tile at P = 16, sustained workload
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - Cycles
     - Basis
   * - Lane pops, 128 crossings and a marker
     - 129
     - workload
   * - Scan of the previous tile, 2048 / 16
     - 128
     - design
   * - Swap round trip, ``swap_ready`` to ``swap`` at the lane
     - 4
     - estimate
   * - Tile period, 129 + 4
     - 133
     -
   * - Share of 4·P, 128 / 133
     - 96.2%
     - goal at least 95%

The scan overlaps the accumulation of the next tile, so the tile period is
the accumulate time plus the swap's round trip. The goal holds while the round
trip stays at 5 cycles or less (128 / 134 = 95.5%, and 128 / 135 = 94.8%).
It needs the next tile's events to be waiting in the lane and crossbar queues
when the swap arrives, and a crossbar that keeps every lane fed. With rows
spread at random, a beat often holds two events for one lane, and the
crossbar's lane queues, which take up to four entries a cycle, keep the rate
near four events a cycle.

The bitmap link carries exactly 4·P = 64 pixels a cycle, so it sends each tile
in 128 of the 133 cycles.

The event FIFO needs only a few beats beyond the registered ``ev_ready`` and
the pause at each tile boundary, which the lane and crossbar queues mostly
absorb. Two ``fakeregfile_64x64`` give the 128 bits, and we use their full
depth of 64 beats, which smooths a sender's bursts.

The output buffer needs two slots for steady flow, one being written and one
being read. The two macros give four, so the lanes can finish two more tiles
while ``bm_ready`` is held low before the swap waits and the event link fills.
At P = 8 the same buffer is busy at most a quarter of the time.

Late change
-----------

The overflow change adds a sticky -8 code in the accumulate adder and, in the
scan, a flag for each layer that forces coverage to the end of the row. It must
touch at most 3% of the lane's instances. We keep 50 ps of setup slack on the
accumulate loop and on the scan's nonzero and rule stage, and we keep the lane
at 52% utilization, so the new cells fit beside that logic without moving the
macros or pins.

We count the touched instances the way sign-off's frozen check counts them,
from the final DEF of the signed-off lane and that of the ECO lane. Every cell
that is added, removed, given another master or moved to another place
counts once, whatever caused it, so the cells of the change, the
buffers and delay cells of repair and any neighbour that legalization pushes
aside all count. Fill and taps do not. The share is taken of the signed-off
lane's 7,654 placed cells (the eight macros aside), and the goal
``touched_pct`` of the ECO lane's sign-off bounds it at 3%. Before any layout,
the count script gives the share of the logic alone from the two netlists, so
a form of the change can be sized from its RTL.

Revision B
----------

The ECO cannot meet the 3% share, so revision B takes the overflow change in
a full implementation. Its sources are the frozen RTL, model and benches with
the patches of eco/ applied, so the change keeps one source. The levels
``rbc_lane_b`` and ``rbc_top_b`` have the same limits as ``rbc_lane`` and
``rbc_top`` and are built by the same layout scripts from synthesis on.

We keep the sector floorplan. Each revision B floorplan takes its outline and
signal pins from the floorplan DEF of release 1.0's frozen top
(``rbc_top_frozen``) instead of the pin placer, whose choice follows the
netlist, and the scripts place the macros and build the
supply grid as before. Cells, scan chains, clock trees and routes are new. The
top is timed flat with the revision B lanes, and chip integration takes
revision B's views once it is signed off. Nothing changes at the pins.

Revision C
----------

Revision C recovers power by clocking each memory port only when it is used.
Its sources are revision B's with the patch of eco/revc applied
(``make revc-tree``), and the levels ``rbc_lane_c`` and ``rbc_top_c`` are
built by the same layout scripts. The floorplan is release 1.0's, as revision
B keeps it: outline, pins, macros, the top's lane and macro placement and the
supply mesh. Nothing changes at the ports of either level.

Cause
~~~~~

On the sustained workload (bench run ``test=workload``) the signed-off
revision B lane draws 62.99 mW and the top 281.96 mW (run *release-1.1*). The
lane's power report shows where it goes.

.. list-table:: Revision B lane on the workload
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - mW
     - Basis
   * - Eight ``fakeregfile_128x64`` by their Liberty view, 8 x 5.84
     - 46.72
     - run *release-1.1*
   * - Memory power that the sign-off adds, 8 x 1.4 mW as the specification
       gives it
     - 11.20
     - specification
   * - Logic, clock tree and wires
     - 5.07
     - run *release-1.1*
   * - Lane
     - 62.99
     - run *release-1.1*

Almost all of the 46.72 mW is clock. The kit's abstract view of
``fakeregfile_128x64`` charges 1.345 pJ at each rising and each falling edge
of ``rclk`` and of ``wclk``, whether or not the port is enabled. At 1.06 GHz
that is 2 x 1.345 pJ x 1.0604 GHz = 2.85 mW for each clock pin and 5.71 mW
for the macro, which is the internal power that the report gives each macro.
The rest of its 5.84 mW is 0.13 mW of leakage. The wrappers tie both clocks to
``clk``, so every memory is clocked in every cycle. In the accumulate set an
event reads one bank and writes it back a cycle later, so three of the four
macros are clocked for nothing, and the scan set is idle once its tile has
been scanned. The top's own memories are clocked the same way.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory port's clock passes through an ``rbc_clock_gate`` inside its
wrapper, with SE on ``scan_en``. The lane has 16 gates and the top 6.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Wrapper
     - Clock pin
     - Gate enable
   * - ``rbc_ram_128x64`` (lane banks)
     - ``rclk``
     - Read enable
   * -
     - ``wclk``
     - Write enable
   * - ``rbc_ram_64x64`` (event FIFO)
     - ``rclk``
     - ``read_clock_enable``, the FIFO holds a written beat
   * -
     - ``wclk``
     - Write enable
   * - ``rbc_ram_64x256`` (output buffer)
     - ``clk``
     - Chip enable

The macros' enable pins stay connected as before, so they still select every
read and write. A gate therefore only has to be open in every cycle in which
its port is enabled, and may be open in others. A port that is not clocked
keeps its read data, because the macro's output register is not clocked. Each
pipeline already masks read data by the select that it registered with its
own read, so that word is never used. In shift mode ``scan_en`` opens every
gate, and the memories are clocked in each cycle as in revision B.

The lane banks' enables and the output buffer's enable come early from
registers, so each of those gates takes its port's own enable. The FIFO's read
enable comes late. The next head's read must start in the cycle after a pop,
so ``read_issue`` depends on the crossbar's pop, which is decided at the end
of the room check, one of the top's long paths. As a gate enable that path
would also have to meet the gate's setup at the gate's clock pin, which the
clock reaches a gate delay before the memory's (*Cardston-RBC design review*,
DR10). The FIFO's read gates therefore take
``read_clock_enable = stored != 0``, decoded from the stored-beat count
register. It is high whenever the FIFO holds a written beat, which covers every
read of the next cycle. The pop stays
off every gate enable and selects the read only at the macros' ``ren_in``
pins. An assertion in ``rbc_ram_64x64`` states that ``read_enable`` implies
``read_clock_enable``. The price is a read clock that also runs while beats
wait behind a head that is held, which the estimate below does not count on.

Power estimate
~~~~~~~~~~~~~~

Each lane applies at most one event a cycle, so the accumulate set clocks at
most one read port and one write port a cycle, which is one macro's worth. The
scan reads all four banks of its set and clears each word a cycle later, so
the scan set clocks at most four macros' worth. Every other figure is revision
B's.

.. list-table:: Revision C lane on the workload, upper bound
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - mW
     - Basis
   * - Accumulate set, one read and one write port, one macro's worth
     - 5.71
     - *estimate*
   * - Scan set, four read and four write ports, 4 x 5.71
     - 22.82
     - *estimate*
   * - Leakage of the eight macros, 8 x 0.13
     - 1.03
     - run *release-1.1*
   * - Memories by their Liberty view
     - 29.56
     - *estimate*
   * - Memory power that the sign-off adds, 8 x 1.4
     - 11.20
     - specification
   * - Logic, clock tree and wires
     - 5.07
     - run *release-1.1*
   * - Lane, at most
     - 45.83
     - *estimate*, 27% under 62.99

The gates' own power is left out. Each puts its own clock pin on the tree in
place of a 25 fF macro clock pin, so the tree's load falls. Each lane saves at
least 62.99 − 45.83 = 17.16 mW, so the top saves at least 4 x 17.16 = 68.6 mW
and reaches 281.96 − 68.6 = 213.3 mW or less *(estimate)*. The top's own
memories (17.7 mW by their Liberty view in revision B) save more, which the
estimate does not count. These figures rest on the kit's abstract memory views
and are estimates.

The specification limits revision C's power to 20% under revision B on the
workload run of the unchanged testbench, with the workload's cycle count and
pixel rate kept at revision B's.

.. list-table:: Limits of revision C on the workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_lane_c``
     - ``rbc_top_c``
   * - Power, 80% of revision B's
     - at most 50.39 mW
     - at most 225.56 mW
   * - Cycles
     - at most 2,389
     - at most 5,169
   * - Pixels a cycle
     - at least 15.769
     - at least 62.119
   * - Pass-through latency
     -
     - at most 7 cycles

Clock tree
~~~~~~~~~~

A gate adds its delay between the tree and the memory clock pin. If the tree
balanced the gates' clock pins with the registers, every memory clock pin
would be a gate delay late, and every hold check at FF from a register into a
memory input would need that much more (*Cardston-RBC design review*, DR11).
We balance the memory clock pins with the registers that drive them instead,
as in revision B.

The flow places each gate beside its memory's clock pin, outside the macro's
edge. In the lane that is the bank channel, and at the top it is 2 um from the
FIFO and output macros. The gates leave the clock net while the tree is
built. Each memory's gates are then joined to one of the nets that feed the
leaf buffer nearest to them, up to the first level below the root, so the
root and port nets stay unloaded. Each candidate is tried in place, and the
one at which the memory's clock pins come closest to the registers' mean
arrival at SS is kept (flow/memory_clock.tcl). The gate enables then pay the
gate delay and the gate's setup, which is why no gate may take its enable from
a long path.

The memory gates are ``ICGx5`` LVT. In the kit's SS LVT tables an ICG that
drives a macro's 25 fF clock pin from a 20 ps clock slew takes about 78 ps as
``ICGx1``, 63 ps as ``ICGx3`` and 51 ps as ``ICGx5``.

``make lane-c-memory-timing`` times the memories of revision B's and revision
C's lanes after the clock tree and after routing. The routed lanes compare as
follows (run *revision-c*).

.. list-table:: Lane memory timing after routing
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Revision B
     - Revision C
   * - Memory clock pins against the mean arrival of the registers that feed
       or take the memory, at SS
     - −1.7 to +5.7 ps
     - −10.9 to +15.3 ps
   * - Accumulate loop, setup at SS
     - +118.7 ps
     - +106.2 ps
   * - Read data, setup at SS
     - +90.5 ps
     - +90.9 ps
   * - Gate enables, setup at SS
     -
     - +285.4 ps or more
   * - Memory inputs, hold at FF
     - +33.8 ps or more
     - +31.8 ps or more

At the top (run *revision-c*) the four memory clock pins come 14.3 to 18.2 ps
before the registers around them, against -47.4 to +21.2 ps in revision B,
whose output memories had a leaf buffer of their own. The FIFO's read gates
keep +406.5 ps from ``stored``, the pop reaches the read enable pins with
+277.0 ps (revision B +275.3 ps), and the memory inputs keep +17.4 ps of hold
at FF (revision B +20.5 ps).

Revision D
----------

Revision D is a faster speed grade of revision C. ``clk`` runs at 800 ps
(1.25 GHz) in place of 943 ps, so the block carries 80 Gpixel/s, and the
function stays revision C's cycle for cycle. The levels ``rbc_lane_d`` and
``rbc_top_d`` are built from revision C's sources by the same layout scripts,
on release 1.0's floorplan, and the testbench and model stay locked. An RTL
change is made only where a report shows that synthesis and repair cannot
close a path, as a patch in eco/revd/ with that report named in its run
record. Revision C kept about 86 ps in the lane and 53 ps at the top (flat)
with RVT and LVT cells only, so we synthesize and repair at 800 ps. SLVT cells
are placed only by setup repair on failing paths, never by a blanket swap, and
stay at most 25% of each level's cells.

Budgets
~~~~~~~

Each top port budget keeps its share of the period. It is the
specification's budget times 800/943, rounded up to the ps, which is the
stricter side for the block. The APB ports keep half of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Budget
     - Derivation (ps)
     - At 800 ps
   * - Top events, in and out
     - 425 x 800/943 = 360.6
     - 361
   * - Top bitmap, in and out
     - 470 x 800/943 = 398.7
     - 399
   * - Top ``pt_in``, ``pt_out``
     - 520 and 380 x 800/943 = 441.1 and 322.4
     - 442, 323
   * - Lane-to-top signals, top scan ports
     - half the period
     - 400
   * - Lane ``pt_in``, ``pt_out``
     - 442 + 35 and 323 + 35
     - 477, 358

The lane's bus budgets add an allowance to the top's, and release 1.0's 20 ps
is too small here. The routed top measured 29.9 ps from a lane's ``pt_out``
pin to the top port and 25.9 ps from the ``pt_in`` port to the lane pin (see
Bus allowance), and the top's tree may reach neighbour lanes up to 30 ps
apart. With 20 ps the lane's ``pt_out`` budget is 343 ps, so its path may take
800 − 30 − 343 = 427 ps, and 427 + 29.9 = 456.9 ps misses the 447 ps that the
top's 323 ps leaves (*Cardston-RBC design review*, DR13). With 35 ps, and the
minimum on ``pt_out`` kept at −30 ps, the bus paths work out as follows:

- Lane 3 to the top's ``pt_out`` port: 412 ps in the lane (800 − 30 − 358)
  and 29.9 ps of wire, 441.9 ps within 447 ps.
- Lane to lane: 412 ps in the sender, 10 ps of channel and 30 ps between the
  lanes' clocks, 452 ps within 477 ps.

The bus keeps one register per lane, since a second one would repeat in all
four lanes and give 8 cycles against 7 (DR14). A bus stage that a report
calls for can only go at the top.

Accumulate loop and memory clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 800 ps the loop has 800 − 30 − 243 = 527 ps for its logic, where revision
C's took about 564 ps, so it would miss by about 37 ps and the read data by
about 52 ps (DR12). Both are closed on logic first, by synthesis at 800 ps
and SLVT on those paths. A full adder at SS takes 61.5 ps in RVT, 47.4 ps in
LVT and 38.3 ps in SLVT.

The memory clocks are built as in revision C. An earlier read clock would
need its own branch off the root, with its load on the registers' mean arrival
measured, and is built only if logic does not close the loop. ``make
lane-d-memory-timing`` reports the loop, the read data, the memory inputs and
the gate enables after the clock tree and after routing, beside revision C.

Revision C's worst top path ends at an output reader gate enable, through a
hold delay cell on ``bm_ready`` that six registers need. That hold repair now
goes on the six registers' branches, so the gate enable keeps its setup.

Power
~~~~~

Revision C's signed-off 42.88 mW a lane and 194.57 mW at the top (run
*release-1.2*) scale with the clock to about 50.6 mW and 229.4 mW at
1.25 GHz. With 10% added for the larger and faster cells, the targets on the
workload are a lane at most 55.62 mW and the top at most 252.38 mW. For the
drop, the specification's memory power is scaled the same way and rounded up,
to 1.66 mW per ``fakeregfile_128x64``, 1.07 mW per ``fakeregfile_64x64`` and
3.54 mW per ``fakeram7_64x256``, and the drop limits stay at 0.5% in the lane
and 2.4% at the top. These figures rest on the kit's abstract memory views and
are estimates.

Revision E
----------

Revision E is revision C laid out again for a chip whose sector floorplan
gives each block a slot at most 200.0 um wide and 240.0 um tall. Function,
sources, clocks, modes, the chip's port budgets and the memory clock
construction are revision C's, at 943 ps. Only the floorplan changes, at both
levels, and the levels are ``rbc_lane_e`` and ``rbc_top_e``. Every floorplan
rule of the specification holds: the lane is a rectangle at 52% starting
utilization of its own first synthesis, the lanes stand in a row along the
north edge with channels of at most 12 um, the top's logic and memories stand
in the south strip, lane-to-top pins are on each lane's south edge, and the
bus pins are on the west and east edges at the same offsets in every
instance. Revision C's views stay for release 1.0's slot.

Four lanes, three channels of about 10 um and margins of about 4 um leave a
lane at most about 40 um wide in 200 um, and two macro pairs side by side
need about 64.5 um. So each lane holds its eight macros in one column of four
facing pairs, with the bus register strip on the west edge and a band of logic
under the column.

Lane outline
~~~~~~~~~~~~

The outline is derived from ``rbc_lane_e``'s first synthesis and was fixed
before the first layout. Areas are the cells' and macros' outlines in the
LEF, as the floorplan counts them, and every step is rounded to the kit's
grids (sites of 0.054 um, rows of 0.27 um, and the top's lane step of
0.576 um, a common multiple of the vertical track pitches).

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Item
     - Derivation
     - Result
   * - First synthesis
     - 6,390 cells of 951.5 um2, eight macros of 8.36 x 33.6 um
     - 3,198.7 um2
   * - Core at 52%
     - 3,198.7 / 0.52
     - 6,151.3 um2
   * - Width needed
     - 1.08 margin + 6 bus strip + 2 x 1 halo + 25.66 pair + 1 halo + 1.08
       margin
     - 36.82 um
   * - Lane width
     - up to the 0.576 um step: 64 steps
     - 36.864 um
   * - Core width
     - (36.864 − 2 x 1.08) / 0.054, down to whole sites: 642
     - 34.668 um
   * - Core height
     - 6,151.3 / 34.668 = 177.43, up to whole rows: 658
     - 177.66 um
   * - Lane height
     - 177.66 + 2 x 1.08 (666 rows)
     - 179.82 um
   * - Starting utilization
     - 3,198.7 / (34.668 x 177.66)
     - 51.9%

The fewest whole rows that hold the first synthesis at no more than 52% give
the height, so the lane starts at 51.9%, and one row fewer would start above
52%. The settings keep the outline as numbers (flow/rbc_lane/reve.tcl), and
``make check-lane-start-e`` derives it again from the synthesized netlist.

Column of pairs
~~~~~~~~~~~~~~~

Each pair is bank k of set A (mirrored, pins east) and bank k of set B (pins
west) across an 8.94 um channel, as in release 1.0, and the pairs stand from
the north, bank 0 first, with 2 um between pairs (two 1 um halos). Set A starts
at x 9.072 um, next to the 6 um bus strip and its halo. Each macro's y is
rounded down to the M4 pitch, so that the pins of both sets meet M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pair
     - Set A (MY)
     - Set B (R0)
   * - Bank 0
     - (9.072, 145.104)
     - (26.372, 145.104)
   * - Bank 1
     - (9.072, 109.536)
     - (26.372, 109.536)
   * - Bank 2
     - (9.072, 73.920)
     - (26.372, 73.920)
   * - Bank 3
     - (9.072, 38.304)
     - (26.372, 38.304)

The column takes 140.4 um of the core's height, from 38.304 um to 178.704 um,
so the band under it is 36.2 um tall (1.08 um to bank 3's halo at 37.304 um)
and holds the ingress, the scan pipeline, control and the south pins. The bank
channels hold the bank ports and the memory clock gates, as before.

The read pins lie in the lowest 9.12 um of each macro, so in the column they
spread from y 38.4 um (bank 3) to 154.2 um (bank 0). The bank mux and adder of
the accumulate loop and the scan's cells that take all four words are held at
the midpoint of the read pins, y 96.3 um, which falls in bank 2's channel, at
most about 58 um from any pair (*Cardston-RBC design review*, DR20). The
placement finds those cells by their cones: in the fan-out of every bank's
read pins of their set and in the fan-in of the loop's write register or of
the scan's word sums (156 cells, 21.9 um2 at the first synthesis). They go into
a region of the channel filled to 15%, about 21 um of whole rows around the
midpoint. Filled to 50% or 30%, the region left the router with violations in
the channel around it (run *revision-e*).

Lane pins and supply
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Interface
     - Edge, layer
     - Place
   * - ``pt_in``, ``pt_out``
     - west, east, M6
     - bit i of both on one M6 track, spread over the column's height between
       the M6 supply straps (1,856 free tracks for 256 bits, from y 38.352 to
       178.704 um)
   * - ``clk``
     - south, M5
     - the middle of the edge
   * - ``scan_in``, ``scan_out``
     - south, M5
     - chain c in the c-th quarter of the edge
   * - ``ev_*``
     - south, M5
     - west of the middle
   * - ``px_*``
     - south, M5
     - east of the middle
   * - ``rst_n``, ``swap``, ``rule``, ``swap_ready``, ``sat_event``,
       ``scan_en``
     - south, M5
     - anywhere on the edge

The lane's grid is release 1.0's: M1 and M2 rails, M5 straps at 2.7 um, dense
M5 over each macro to its M4 supply pins, and M6 straps at 5.4 um across the
whole core, which are the lane's supply pins. Over the taller lane they are 33
pairs of straps, each 34.668 um long. The drop analysis feeds a lane's current
into the middle of each M6 strap, 18.414 um into the lane.

Top floorplan
~~~~~~~~~~~~~

The top's floorplan script derives the die from the lane's abstract, as for
release 1.0, with the strip height kept (*Cardston-RBC design review*, DR15
and DR16).

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Item
     - Derivation
     - Result
   * - West and east margin
     - 1.08 core margin + 16 sites of bus column + 2 halo = 3.944, up to the
       0.576 um step
     - 4.032 um
   * - Lane pitch
     - 36.864 + 10 channel, up to the 0.576 um step
     - 47.232 um
   * - Channel
     - 47.232 − 36.864
     - 10.368 um
   * - Die width
     - 2 x 4.032 + 3 x 47.232 + 36.864
     - 186.624 um
   * - Lanes' south edge
     - 56 um strip, up to the 0.96 um step
     - 56.640 um
   * - Die height
     - 56.64 + 179.82 + 2 north margin = 238.46, up to whole rows
     - 238.680 um
   * - Die area
     - 186.624 x 238.68
     - 44,543.4 um2

The die uses 186.624 of the slot's 200 um and 238.68 of its 240 um, and its
area is 8.0% under release 1.0's 48,407.8 um2 and within the 46,000 um2 of the
specification. The event FIFO pair stands in the south-west corner and the
output memory pair in the south-east, as in release 1.0. The output memories
reach y 47.904 um, under lanes 2 and 3, so the strip keeps 17 rows (4.6 um)
between their halo and the lanes' halo. That corridor holds the top's registers
for the lanes over the memories, and the south pins of those lanes route
through it (DR15). The bus columns beside lane 0's ``pt_in`` and lane 3's
``pt_out`` pins grow to 521 rows a side, since the bus pins now spread over
140 um.

The top's pins keep release 1.0's sides: bus pins on the west and east edges
level with lane 0's ``pt_in`` and lane 3's ``pt_out``, events on the south edge
east of the FIFO, bitmap pins over the output memories, and clocks, resets,
APB and scan in the middle. The grid is release 1.0's: rails and M5/M6 straps
in the strip, M7 dense over the lanes with a VSS strap at each lane's feed
line, dense M5 to M7 over each memory, and the M8/M9 mesh of 2 um straps at
6 um per net over the whole die.

Bumps
~~~~~

The chip's bumps keep their pattern and origin: a bump of each net every 50 um
in x and y, VDD from (25, 25) um and VSS from (50, 25) um, each a 16 um pad fed
on every M9 strap of its net under it. The die holds 20 VDD bumps (x 25 to 175
um, y 25 to 225 um) and 15 VSS bumps (x 50 to 150 um), against 21 and 18 on
release 1.0's die. ``make bump-sources-e`` writes them from the routed top to
signoff/rbc_top_e.bumps.toml. Lane 0 has no VSS bump over it, and the drop is
estimated near 1.6% at the top against 2.4%.

Lane budgets
~~~~~~~~~~~~

The lane's bus budgets take the top's 520 ps and 380 ps plus an allowance of
35 ps, for the measured 30 ps of top wire between a lane pin and its port and
the clock offset of up to 30 ps between lanes (DR18):

- Lane ``pt_in`` 555 ps and ``pt_out`` 415 ps.
- Lane to lane: 943 − 30 − 415 = 498 ps in the sender, 10 ps of channel and
  30 ps between the lanes' clocks, 538 ps within 555 ps.

The other lane-to-top signals keep half the period, 471.5 ps.

Scan enable
~~~~~~~~~~~

Sign-off holds ``scan_en`` constant in both modes, so only the layout flow
times its tree. Revisions up to D timed it as a functional input with half a
core period, and at 800 ps repair spent 26 SLVT buffers on it. ``scan_en``
changes only under the scan protocol: the tester changes it with the clocks at
the shift period of 10 ns, and in functional operation the chip ties it low.
So in revision E the flow gives its paths 10 ``clk`` cycles for setup
(9.43 ns, within one shift period) and keeps the hold check of one cycle, and
repair builds the tree for the kit's slew, capacitance and fanout limits
alone. The final stage of each level reports the worst ``scan_en`` path against
those 10 cycles and stops if it misses.

Expected paths
~~~~~~~~~~~~~~

The column moves the lane's paths. Revision C's loop keeps 106.2 ps and its
read data 90.9 ps after routing. The loop's shared cells at the read-pin
midpoint cost about 5 ps of wire, and read data carried 115 to 130 um down to
the band costs 22 to 30 ps. The writes to the northern pairs run the length of
the column, and the lane's tree is taller. At the top the crossbar reaches the
four lanes within about 140 um instead of 320 um. Each of these is measured at
placement and global route (slack by path class beside revision C, overflow
by layer and region, the drop with the new bumps) before detailed routing:
``make lane-d-path-classes`` and ``top-d-path-classes`` with
``LEVEL_BUILD=build/rbc_lane_e`` or ``build/rbc_top_e``, ``make
lane-e-congestion``, ``top-e-congestion``, ``lane-e-memory-timing`` and
``top-e-memory-timing``.

The limits are revision C's, with the lane at most 50.39 mW and the top at
most 225.56 mW on the workload, revision C's cycle counts and pixel rates, and
the top's die at most 46,000 um2.

Revision F
----------

Revision F is revision C with spare cells designed in, so that a later
functional change can be made in metal alone (revision G). Sources,
testbench, model, constraints, limits and clock (943 ps) are revision C's,
and so are release 1.0's outline, pins, macro places and supply mesh, so one
sector floorplan takes either. The levels are ``rbc_lane_f`` and
``rbc_top_f``, and the signed-off top is release 1.5's layout with the STATUS
mend in metal (see STATUS mend). The spares come from the layout flow, not the
RTL: groups of cells that a script places after global placement and before
the clock tree.

Spare group
~~~~~~~~~~~

A group holds what a change of up to four inputs needs: any function of four
inputs can be built from two-input NAND and NOR with inverters, and the
common ones (a mux, an enable, a compare, a toggle) take one or two of the
complex cells. Each kind is the size that the level's netlists use most
(revision C's final netlists of the release 1.4 build, run *release-1.4*;
lane and top counts of that kind, all sizes):

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Lane / top in revision C
     - Use in a change
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 1,757 / 1,201 inverters, 1,419 / 1,114 of this size
     - polarity, with NAND and NOR any function
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 533 / 578 of this size (the top's 611 LVT BUFx3 are 512 bus port
       buffers and repair's)
     - drive a rewired net that runs far
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 135 / 50
     - AND terms, decodes
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 76 / 157
     - OR terms, decodes
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 25 / 1
     - a 2:1 mux or two AND terms in one stage
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0 / 225
     - the dual, as the top's decodes use it
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 224 / 5 (197 of this size in the lane)
     - compare, parity, a counter bit
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - 257 / 744
     - hold on a new short path, which repair can't mend in metal
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1,522 / 2,786 scan flops, 1,350 / 2,710 of this size
     - a state bit
   * - ``TIEHIx1_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 0 and 1 / 131 and 64, LVT as synthesis maps them
     - constants beside the group, for inputs that a change frees

The kit's ``xp`` sizes stay barred as at every level; the delay cell is the
one that hold repair already uses. A group is one row of twelve cells,
4.806 um wide with 1.30 um2 of cells, and takes 5.40 um in the lane (a site
between cells, for the delay cell's placement padding) and 6.00 um at the top
(two sites, for the top's padding of a site on each side).

Every gate input and the flop's D are tied to the group's tie-low cell, every
gate output is open, and the tie-high's net waits unloaded. The spare flop is
clocked from its domain's port before the tree is built, so the tree makes it
a sink like any register, its scan enable is on ``scan_en``, and the stitch
by location takes it into its domain's chain: one of the lane's four, or the
top's ``clk`` chains 16 and 17 or ``pclk`` chain 18. A change that uses it
needs no new clock or scan wiring.

Group count and places
~~~~~~~~~~~~~~~~~~~~~~

The target is that every register of the level's own logic lies within 20 um
(Manhattan) of the centre of a complete group. The script reads the level's
registers and their clocks from the database after global placement, and for
each domain in turn places groups at registers of that domain by a greedy
cover: each next group covers the most registers still out of reach, a group
whose registers all lie in reach of the others is dropped, and each group then
moves to the register farthest from the other groups among those that still
reach every register it alone covers. The cover works at 19 um, keeping 1 um
for legalisation, which moves registers after global placement and puts the
group's centre on the nearest free row place. The groups therefore follow the
registers, and with them the data flow:

- lane: the south band with the ingress and control, the two bank channels
  beside the accumulate loop's and the scan's cells, the bus register strip on
  the west edge and the east margin;
- top: the crossbar, tile control, the output reader, the APB registers, the
  corridor rows between the lanes' south edges and the strip, and beside the
  event FIFO.

The APB registers come first. The plan's revision G patch at the top needs
about 13 gates in the ``pclk`` domain, so three groups with ``pclk`` flops
stand beside them (DR23): the cover of the 178 ``pclk`` registers at 19 um
needs one group, so its radius shrinks by 0.5 um until it needs three. The
``clk`` groups then cover the registers still out of reach.

On revision C's placed registers (1,522 in a lane, 2,626 ``clk`` and 178
``pclk`` at the top, run *release-1.4*'s build), the cover needs 11 groups in
a lane, and 3 ``pclk`` groups at 15.0 um and 15 ``clk`` groups at the top: 18.
The flow's count comes from revision F's own global placement and is given
in run *revision-f*. Twelve groups add about 16 um2 of cells to a lane (1.30%
of its 1,252 um2), which leaves its outline and starting utilization as they
are, and about 12 sinks to its tree.

Keeping the spares
~~~~~~~~~~~~~~~~~~

Each spare is placed FIRM where the script puts it, so legalisation and the
placer work round it and never move it. Gates and ties are dont_touch from
insertion, with their tie nets. The flops stay free until the tree is built,
since the tree builder can't connect a dont_touch sink, and are made
dont_touch right after it, before any repair (DR22). Repair and the placer
therefore never use, resize or remove a spare. The insertion writes a record
of each spare's kind and place (``spares.csv`` in the level's build), and the
spare check (``make check-spares-f``) compares the final database with it and
checks the ties, the open outputs, each spare flop's clock, scan enable and
chain, and the worst register-to-group distance against 20 um.

Judging revision F
~~~~~~~~~~~~~~~~~~

At placement: setup by path class beside revision C (``make
lane-d-path-classes`` and ``top-d-path-classes`` with
``LEVEL_BUILD=build/rbc_lane_f`` or ``build/rbc_top_f``), placed utilization
and the spare coverage. After routing: timing by class and power beside
revision C. Revision F's limits, benches and workload are revision C's.
``make check-same-floorplan`` holds release 1.0's floorplan in F's placed
DEFs. The release commits checksums of F's final DEF and of each GDS layer at
both levels, and revision G's build and ``make signoff`` stop unless a
rebuilt F matches them (DR21).

Revision G
----------

Revision G is the architects' change for the next metal revision, made on
revision F's routed databases by metal alone (interface, Revision G). The
lane counts every crossing that meets -8 in SATURATIONS, and the top answers
a write to a read-only register with ``apb_pslverr`` and reads ID as
0x5242_4302. The STATUS mend (see STATUS mend) is part of revision G's
sources as well. The change is ``eco/revg/`` on revision C's tree for the RTL, the
model and the testbench, as the overflow change was, and ``make revg-tree``
lays it in ``build/revg/tree``. The levels are ``rbc_lane_g`` and
``rbc_top_g``, with revision F's limits.

Metal-only rules
~~~~~~~~~~~~~~~~

G starts from F's final database and keeps every cell of it. No cell is
added, removed, moved, resized or swapped, fill stays, and so every base
layer (V0 and below) is F's. A gate that the change leaves dead stays where
it is, on its own inputs. Only free spares and the pins of existing cells
are rewired, and an input that a spare gate does not need goes to its group's
own tie cell. The changed nets are routed on M2 to M4, with pin access on M1,
and every other net keeps its wiring. M5 and up with V4 and up, which hold the
lane's bus, its south pins and the supply straps, are untouched. A timing
failure on a rewired net is mended only with spares or another spare choice.

Sign-off keeps these rules with each G level's ``[frozen]`` table against F's
final DEF: base layers, ports, pins, pin order, outline and the clock tree,
and the wiring of M5 to M9 with V4 to V8 as frozen layers (DR24). A per-layer
compare of F's and G's GDS writes the hand-off's list of changed masks.

Finding the patch
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized (``make lane-g-synth``, ``top-g-synth``), and
that netlist is G's reference for sign-off's equivalence check. A script
compares it with F's final netlist register by register, with ``scan_en`` at
0, and lists the registers and outputs whose next state differs. For each
one it finds existing nets of F that equal nets of the patched logic, writes
the new function over them in the spare kinds, and proves the patched F
netlist equal to the patched synthesis. Its report and the patch
(``build/rbc_{lane,top}_g/patch``) are kept in the run record.

The ECO stage
~~~~~~~~~~~~~

The stage runs on F's final database, the lane first and then the top with
the G lane's views. It finds the free spares by query (a spare gate whose
output is on no net), takes for each patch gate the nearest free spare of
its kind to the registers that the patch feeds and the drivers that it
reads, and moves the pins. Spares and their tie nets are dont_touch, so the
flag is lifted for the move alone.

A changed net keeps its wiring except the branches that no longer reach a
pin, and new pins are routed to the old pin nearest them. The routing runs in
a scratch design made from the patched DEF, in which every other net and the
kept part of each changed net are special wiring, so the router can move
nothing else. The new routes are then spliced into the patched DEF, which is
read back as G's final database and extracted. Wires and vias on the frozen
layers are never cut back, with their neighbours, so a frozen via keeps a pad
above minimum area. The splice step fails if a changed net's wiring on a
frozen layer differs from F's, if a new route leaves M1 to M4, or if the
router left any violation other than the touch between a new branch and its
own net's held wiring.

G's build starts only when F's rebuilt DEF and GDS layers match the
checksums of the revf hand-off (DR21).

Revision H
----------

Revision H is revision G with the top's output buffer in register files, on a
lower die. Revision G's two ``fakeram7_64x256`` are 46.8 um tall, and that
height alone sets the south strip, whose logic fills about a third of it.
Eight ``fakeregfile_64x64``, the 28.0 um tall macro of the event FIFO, hold
the same four tiles (8 x 64 words of 64 bits = 4 tiles of 64 x 128 pixels),
each with a read port and a write port on clocks of their own. The strip and
the die therefore get about 19 um lower, and the output macros take
8 x 234.1 = 1,873 um² of outline in place of 2 x 1,556.1 = 3,112 um².

The level is ``rbc_top_h`` and its hand-off set is ``revh``. The lane is not
laid out again. The top takes revision G's signed-off lane, ``rbc_lane_g``, as
a hard macro through the views that G's build writes, so the lane's outline,
pins, budgets and sign-off are revision G's, and ``make signoff`` builds H
after G.

Ports, registers and function are revision G's, ID included (*Cardston-RBC
interface*, Revision H). The RTL is revision C's tree with revision G's patch
and the patch of ``eco/revh/``, which changes the output assembly, the output
reader and the top module alone. ``make revh-tree`` lays it in
``build/revh/tree``. Revision G's model and testbench run unchanged, because
the testbench is locked for H as revision G's bench patch on revision C's
locked bench, and the workload must take no more than revision G's 5,169
cycles.

Buffer organization
~~~~~~~~~~~~~~~~~~~

Each lane owns two files, file 0 for slots 0 and 1 and file 1 for slots 2 and
3. Slot *s* of lane *l* lies in file (*l*, *s* div 2) at addresses
32(*s* mod 2) to 32(*s* mod 2) + 31, and word 2\ *r* + *c* of the slot holds
the lane's local row *r* (tile row 4\ *r* + *l*) at columns 64\ *c* to
64\ *c* + 63. A word is exactly one bitmap beat. Beat *b* of a tile is word
2(*b* div 8) + (*b* mod 2) of lane (*b* div 2) mod 4, so beat bits 2 to 1
give the lane, and bits 6 to 3 with bit 0 give the word. File (*l*, *f*) is
the wrapper ``rbc_ram_64x64`` at ``u_out_asm.g_lane[l].g_file[f].u_file``,
with the macro inside it as ``u_macro``.

.. list-table:: Beat 77 of the tile in slot 3
   :header-rows: 1
   :widths: 22 44 34

   * - Item
     - Rule
     - Beat 77, slot 3
   * - Tile row and half
     - *b* div 2, *b* mod 2
     - row 38, columns 64 to 127
   * - Lane
     - (*b* div 2) mod 4, beat bits 2 to 1
     - 2
   * - Local row
     - *b* div 8, beat bits 6 to 3
     - 9
   * - Word
     - 2(*b* div 8) + (*b* mod 2)
     - 19
   * - File
     - (*l*, *s* div 2)
     - (2, 1), ``u_out_asm.g_lane[2].g_file[1].u_file``
   * - Address
     - 32(*s* mod 2) + word
     - 51

Lane 2 writes that word in cycle 79 of the tile's scan (counting from 0 at
P = 16), when the last chunk of its local row 9 arrives, and the reader reads
address 51 of file (2, 1) for beat 77.

Output assembly
~~~~~~~~~~~~~~~

Each lane's stream is registered near its south edge as before (``px_valid``,
``px_data``). At P = 16 a word is four chunks. The first three go into 16-bit
registers of the lane, each group behind a clock gate of its own, and the
fourth comes straight from the pixel register, as revision G takes its last
chunk. A word is therefore written whole in the cycle of its last chunk, once
every 4 cycles a lane, with chunk *j* in bits 16\ *j* to 16\ *j* + 15. The four
lanes write in the same cycle, each to one of its own files, at the address
32(*s* mod 2) + 2\ *r* + *c* that the slot, row and chunk counters give. The
write masks are tied high in the wrapper, which already writes whole words
for the event FIFO.

Every lane writes its last word of a tile in the cycle of its last chunk, and
``tile_written`` follows a cycle later. A tile is thus complete one cycle
earlier than in revision G, which wrote the second word of a row group a cycle
after the last chunk. The assembly keeps 4 x 3 x 16 = 192 bits of collection
registers where revision G kept 512 for four whole rows.

Output reader
~~~~~~~~~~~~~

The reader makes one read a beat, at word 2(*b* div 8) + (*b* mod 2) of the
file of lane (*b* div 2) mod 4 that holds the slot. It issues a read while a
complete tile waits and the files' output holds no beat, or holds one that
moves into the bitmap register in the same cycle. With ``bm_ready`` high a
beat goes out every cycle. While a beat waits on ``bm_ready`` no read is
issued, and the fetched beat stays at the file's output, whose read clock is
stopped. Two registers (``fetched_lane``, ``fetched_file``) remember which
file was read, and select its output through a 64-bit 8:1 multiplexer into
the bitmap register. Revision G's 256-bit holding register and its fetch ahead
go.

The count of complete tiles drops a cycle after a tile's last read, so that
``bm_ready`` stays off its adder, and in that cycle a tile whose last read
has just gone out no longer counts as waiting. The read issue is written as an
AND-OR of ``bm_ready`` with terms formed before it, and hold repair leaves the
nets from ``bm_ready`` to the read enables alone. A hold delay that a register
in the same cone needs then goes on the register's own branch, where revision
H's first builds put up to 108 ps of hold delay on the late path and missed
setup by 9 ps.

Reads and writes use separate ports, so neither waits for the other. As
before, the reader starts a tile only once all its words are written, and a
slot is written again only after its last beat has been taken, so a read and
a write never meet on one address. A file can see a read and a write in the
same cycle, on its two slots, which the 1R1W macro allows.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each file's read and write clocks pass through gates of their own in the
wrapper, with SE on ``scan_en``, as in revision C. The top then has 20 memory
clock gates, 16 at the output files and the FIFO's 4, against revision G's 6.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Clock pin
     - Gate enable
     - Source
   * - ``wclk``
     - Write enable: the lane's pixel valid at a word's last chunk, in the
       file of the slot's half
     - registers
   * - ``rclk``
     - Read enable: the read issue, for the beat's lane and the slot's half,
       given to the wrapper as both read enable and read clock enable
     - ``bm_ready`` through the bitmap register's load

The write enables come early from registers. The read enable does not,
because the read issue depends on ``bm_ready``, and the gate needs its setup
a gate delay before the file's clock pin. The review worked that path at
about +90 ps on revision C's report (*Cardston-RBC design review*, Revision
H), so the read gate takes the read enable itself and not a wider enable as
the FIFO's read gates do. The flow places each gate outside its file's pin
edge, in the pair's channel, and joins it to the tree as in revision C.

Floorplan
~~~~~~~~~

The die keeps revision G's width, lane columns, channels, bus port buffer
columns and lane pins, and the pattern of its supply mesh. The strip keeps its
order from west to east.

.. list-table:: South strip, west to east
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - West
     - Event FIFO pair (8.36 x 28 um each) and the ``ev_`` pins, as before
   * - Middle
     - Crossbar, tile control and APB registers
   * - East
     - Eight output files in one row and the ``bm_`` pins

The files stand on the core's south edge, lane 0's pair westmost. In each
pair file 0 is mirrored (MY) in the west and file 1 unmirrored (R0) in the
east, so both pin edges face the 11.0 um channel between them. The channel
holds the lane's word registers, the files' clock gates and the read
multiplexer. The pairs stand back to back, so the row is 4 x (2 x 8.36 + 11.0)
= 110.88 um wide and runs from x 215.172 um to the core's east edge at
326.052 um, where revision G's SRAMs took 84.5 um. The review's first plan
took 9 um channels. A channel is 11 um because its rows, 7 um wide between the
2 um halos, must hold a spare group of 6.0 um with its end taps and gaps:
with 9 um channels the first build left 106 registers of the channels up to
30 um from a group.

.. list-table:: Output row
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pair
     - File 0, MY, x (um)
     - File 1, R0, x (um)
     - Under
   * - Lane 0
     - 215.172
     - 234.532
     - lane 2 and the channel east of it
   * - Lane 1
     - 242.892
     - 262.252
     - the channel west of lane 3, and lane 3
   * - Lane 2
     - 270.612
     - 289.972
     - lane 3
   * - Lane 3
     - 298.332
     - 317.692
     - lane 3 and the east margin

The row reaches 25.6 um under lane 2, which spans x 168.768 to 240.768 um,
where revision G's SRAMs stayed under lane 3 and the channel. Each lane's
write stream (16 pixels and a valid) crosses the strip to its pair, and the
wide read data (64 bits a file) stays in the row. The port registers of lanes
2 and 3 go into the gap between the files' halo, at about 31.1 um, and the
lanes' halo at 35.44 um, or beside the files. The bus pins move down with the
lanes to stay level with lane 0's ``pt_in`` and lane 3's ``pt_out``, and the
top's other pins keep revision G's places.

Die
~~~

We derive the die on both grids, the lanes' 0.96 um step in y and the
0.27 um rows (*Cardston-RBC design review*, DR25). The width is revision G's,
and the floorplan script derives the same figures from the lane's abstract and
the file's LEF and stops if the lane row does not fill revision G's width.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - Derivation
     - Result
   * - West and east margin
     - 1.08 core margin + 16 sites of bus column + 2 halo = 3.944, up to
       the 0.576 um step
     - 4.032 um
   * - Lane pitch
     - 72 + 10 channel, up to the 0.576 um step
     - 82.368 um
   * - Die width
     - 2 x 4.032 + 3 x 82.368 + 72, revision G's
     - 327.168 um
   * - Strip
     - 1.08 core margin + 28.0 file + 2.0 halo + 4.0 port gap + 2.0 lane
       halo
     - 37.08 um
   * - Lanes' south edge
     - up to the 0.96 um step, 39 steps
     - 37.44 um
   * - Die height
     - (37.44 + 89.1 + 2.0 north margin) / 0.27 = 476.07, up to 477 rows
     - 128.79 um
   * - Die area
     - 327.168 x 128.79
     - 42,136 um²

Revision G's lane row stands at 56.64 um (run *revision-g*), so the row
moves down by 19.20 um (20 lane steps) and the die loses
147.96 − 128.79 = 19.17 um of height. The area is 12.96% under revision G's
327.168 x 147.960 = 48,408 um² and within the goal of 43,000 um². The goal
leaves room to raise the lane row by two steps, to 39.36 um with a die
130.68 um tall and 42,754 um², if the gap above the files needs more height
for the port registers or their routing. A third step would give
43,019 um².

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps revision G's pattern on the new die. The strip has rails and
M5 and M6 straps, M7 is dense over the lanes, dense M5 to M7 over each of the
ten files reaches its M4 supply pins as revision G's grid reaches its four
macros, and the M8/M9 mesh of 2 um straps at 6 um per net covers the die.

The chip's bumps keep their pattern and origin, a bump of each net every
50 um in x and y, VDD from (25, 25) um and VSS from (50, 25) um, each a 16 um
pad fed on every M9 strap of its net under it. The rows stay at y 25, 75 and
125 um, so the die holds 21 VDD and 18 VSS bumps as revision G's does. The
top row's pads reach y 133 um, past the die's north edge at 128.79 um, and
feed only at the straps' points at y 119 and 125 um. That leaves 272 feed
points against revision G's 306. ``make bump-sources-h`` writes them from the
floorplan to signoff/rbc_top_h.bumps.toml.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Macro load
     - Static drop limit
   * - Lane, ``rbc_lane_g``
     - 8 x 1.4 mW = 11.2 mW
     - 0.5%
   * - Top
     - 10 x 0.9 mW = 9.0 mW, and the four lanes
     - 2.4%
   * - Sum
     -
     - under 3%

Spare groups
~~~~~~~~~~~~

Spare groups are placed as in revision F after global placement. Three groups
with ``pclk`` flops go beside the APB registers first, and ``clk`` groups are
added until every register of the top's own logic lies within 20 um of a
complete group, with the cover at 17 um. A group goes to the nearest free
row place, which beside the files can lie some microns from the planned
centre, and at an 18 um cover two of lane 3's port registers ended 20.7 um
from their group. The word registers in the file row's channels and the port
registers above it take their groups from the same cover. The count comes from H's own placement, and a spare map goes into the
hand-off, as in revision G's.

Power estimate
~~~~~~~~~~~~~~

The kit's Liberty view of ``fakeregfile_64x64`` charges 1.345 pJ on each
rising and each falling edge of ``rclk`` and of ``wclk``, the same at both
tabulated input slews (9 and 227 ps), and 128.9 uW of leakage.
``fakeram7_64x256`` charges the same on its one ``clk`` and leaks the same.
Revision G's SRAMs are clocked 64 cycles a tile, 32 word writes and 32 word
reads on one port. The files are clocked 256 cycles a tile, 128 writes on
``wclk`` and 128 reads on ``rclk``. The workload sends 32 tiles in 5,169
cycles of 943 ps, which is 4,874 ns.

.. list-table:: Revision H top on the workload
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - mW
     - Basis
   * - Revision G's top
     - 194.92
     - run *release-1.6*
   * - Memory clocks, 192 more clocked cycles a tile,
       32 x 192 x 2 x 1.345 pJ / 4,874 ns
     - +3.39
     - *estimate*
   * - Leakage of six more macros, 6 x 0.1289
     - +0.77
     - Liberty
   * - Memory power that the sign-off adds, 10 x 0.9 in place of
       2 x 0.9 + 2 x 3.0
     - +1.20
     - specification
   * - Revision H's top
     - 200.28
     - *estimate*, 5.36 more

The same count gives revision G's two SRAMs 32 x 64 x 2 x 1.345 pJ / 4,874 ns
= 1.13 mW of clock power. Their 1.41 mW by the Liberty view in revision G's
power table (run *revision-g*), less 2 x 0.129 mW of leakage, is 1.15 mW, so
the count holds. The logic is left out. The assembly and the reader keep 192
bits of collection registers where revision G kept 768 with the holding
register, so its share should fall rather than rise. These figures rest on the
kit's abstract memory views and are estimates (*Cardston-RBC design review*,
DR26). We expect about 5.4 mW more, about 200 mW at the top, and report it
beside revision G's 194.92 mW. The goal stays revision C's 225.56 mW.

Limits
~~~~~~

The limits are revision G's top limits with the output SRAM's power taken out
of the macro list and a die area of at most 43,000 um², 11.2% under revision
G. The workload keeps at most 5,169 cycles and at least 62.119 pixels a cycle,
and the top at most 225.56 mW. The top's drop stays at most 2.4%, and its sum
with ``rbc_lane_g``'s under 3%.

STATUS mend
-----------

STATUS.RULE_PENDING tells software that a RULE value has not reached the core
yet (interface, APB registers). A CTRL write alone carries no RULE value, but
it starts a transfer too. The register that covers a transfer in flight
(``rule_flight``) takes ``rule_dirty`` when a transfer starts. It therefore
covers only a transfer that carries a new RULE value, and a CTRL write alone
leaves RULE_PENDING at 0. Every top level holds this change.

The frozen sources, revision B's tree and revision C's tree stay as they are.
``eco/mend/`` holds the change against the frozen APB register file, ``make
mend-tree`` lays it in ``build/mend/tree``, and the design descriptions of
release 1.0's top, the ECO top and the tops of revisions B to F take the
mended file from there. Revision G's tree carries the same change in
``eco/revg/``, and revision H inherits it.

.. list-table:: How each top takes the change
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layout
   * - ``rbc_top``
     - Laid out again from synthesis on the frozen top's outline and pins.
       The frozen top (``rbc_top_frozen``) is still synthesized from the
       frozen sources and floorplanned, because the pin placer follows the
       netlist: on the mended netlist it moved 214 of the top's pins. Every
       top in release 1.0's floorplan takes its pins from that floorplan.
   * - ``rbc_top_eco``
     - Release 1.0's top with the ECO lane's views. The ECO stage changes no
       cell, as before.
   * - ``rbc_top_b`` to ``rbc_top_e``
     - Laid out again from synthesis. Revision D's setup repair times the
       memories at the kit's ratio (see Memory views).
   * - ``rbc_top_f``
     - Release 1.5's layout with the change in metal, made as revision G's
       change is (Revision G): an OAI22 of group g01 and an INV of group g00
       rebuild ``rule_flight``'s next state, and seven nets are routed on M1
       to M4. Release 1.5's layout stays revision G's start and must still
       match its checksums.
   * - ``rbc_top_g``
     - In metal with the rest of revision G's change.
   * - ``rbc_top_h``
     - Synthesized from revision G's tree.

``tests/status_pending_tb.sv`` runs on the RTL of every top. It reads STATUS
around CLEARs alone, RULE writes, both together and both resets, and holds
each read to the interface's rules. On the sources of each mended top as
they were before the change it must fail on the RULE_PENDING rule alone.
