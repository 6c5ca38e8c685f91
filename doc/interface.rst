Cardston-RBC interface
======================

Cardston-RBC takes edge crossings for up to four mask layers and returns one
exposure bit per pixel for each 64-row by 128-column tile. This document gives
what is seen at the ports and registers of the top (``rbc_top``) and of the
hardened lane (``rbc_lane``), in enough detail to verify the block from it.
Bit 0 is the least significant bit of every bus. All core-domain ports are
sampled and driven on the rising edge of ``clk``, and all APB ports on the
rising edge of ``apb_pclk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 943 ps (1.06 GHz), or 800 ps (1.25 GHz) in revision D
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer in ``clk``
   * - ``ev_valid``
     - in
     - An event beat is offered
   * - ``ev_ready``
     - out
     - The block takes the beat at this edge if ``ev_valid`` is high
   * - ``ev_data[127:0]``
     - in
     - Four event slots, slot *i* in bits 32i+31 to 32i
   * - ``bm_valid``
     - out
     - A bitmap beat is offered
   * - ``bm_ready``
     - in
     - The receiver takes the beat at this edge if ``bm_valid`` is high
   * - ``bm_data[63:0]``
     - out
     - 64 exposure bits
   * - ``bm_last``
     - out
     - The beat is the last of its tile
   * - ``pt_in[255:0]``
     - in
     - Pass-through bus from the dose-correction block (west edge)
   * - ``pt_out[255:0]``
     - out
     - Pass-through bus to the blanker serializer (east edge)
   * - ``apb_pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer in ``apb_pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - Read data
   * - ``apb_pready``
     - out
     - Access complete
   * - ``apb_pslverr``
     - out
     - Access to an address outside the register map
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[18:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[18:0]``
     - out
     - Scan chain outputs

Scan chain *4l+c* (0 to 15) is chain *c* of lane *l*. Chains 16 and 17 hold
the top's own ``clk`` registers and chain 18 its ``apb_pclk`` registers. The
chains are stitched after placement. In the RTL ``scan_out`` is held at 0 and
``scan_in`` is not read, and the hardened lane's own scan ports are wired
through to the top's.

Event link
----------

A beat moves when ``ev_valid`` and ``ev_ready`` are both high at a rising edge
of ``clk``. ``ev_ready`` does not depend on ``ev_valid``. The sender may change
or drop an offered beat that has not been taken. Each beat holds four slots,
and slot 0 is applied first.

.. list-table:: Event slot
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - The slot holds an event. A slot with this bit at 0 is skipped whole,
       whatever its other bits hold.
   * - 30
     - end of tile
     - The tile closes after this slot
   * - 29
     - crossing
     - A crossing is present (0 for a bare end-of-tile marker)
   * - 28
     - sign
     - 0 adds +1, 1 adds -1
   * - 27:26
     - layer
     - 0 to 3
   * - 25:20
     - row
     - 0 to 63
   * - 19:13
     - column
     - 0 to 127
   * - 12:0
     - reserved
     - Ignored

A tile is every crossing that arrives after the previous end-of-tile slot, up
to and including the next one. A valid slot with neither crossing nor end of
tile does nothing. A tile may be empty, and a beat may close several tiles.

Each pixel holds a signed 4-bit count for each layer, starting at 0 in every
tile. A crossing adds its sign to the count of its layer at its pixel. Counts
run from -7 to +7, and the code -8 marks a count that has overflowed. A
crossing that would take a count past +7 or -7 is a saturating update. It
writes -8 and is counted in SATURATIONS. A count at -8 keeps that value under
every later crossing of either sign, and those crossings are not counted.

.. list-table:: Count update
   :header-rows: 1
   :widths: 22 18 30 30

   * - Count before
     - Crossing
     - Count after
     - SATURATIONS
   * - -7 to +6
     - +1
     - one higher
     - unchanged
   * - -6 to +7
     - -1
     - one lower
     - unchanged
   * - +7
     - +1
     - -8
     - one more
   * - -7
     - -1
     - -8
     - one more
   * - -8
     - +1 or -1
     - -8
     - unchanged

Before the overflow change, a saturating update leaves the count at +7 or -7
and is counted in the same way, so -8 never arises.

Example: nine crossings of +1 and then one of -1 arrive on one pixel and
layer. The first seven take the count to +7, and the eighth writes -8 and adds
one to SATURATIONS. The last two leave the count at -8 and add nothing.

The winding count of layer *l* at column *c* of a row is the sum of that
layer's counts at columns 0 to *c* of the same row, inclusive, in which -8
counts as -8. Layer *l* covers the pixel when its winding count is not zero,
or when its count is -8 at any of those columns. An overflow thus covers its
layer from its own column to column 127 of its row, whatever the winding
count, and leaves the columns before it, the other rows and the other tiles
as they were. The four coverage bits, including those that an overflow sets,
form the index *n* = 8·cover3 + 4·cover2 + 2·cover1 + cover0, and the pixel is
exposed when bit *n* of the tile's rule is 1 (see RULE).

Example: a row with +1 on layer 0 at column 10 and -1 on layer 0 at column 20
has layer 0 covering columns 10 to 19. Under the default rule 0xFFFE those ten
pixels are exposed and the rest of the row is not.

Example: in one tile, row 5 takes eight crossings of +1 on layer 2 at column
40, then seven of +1 at column 45 and one at column 50. Row 6 takes +1 on
layer 2 at column 10 and -1 at column 20. Row 5 of the next tile has no
crossing on layer 2. Under rule 0xF0F0, which exposes where layer 2 covers,
the rows show the following.

.. list-table:: Overflow on layer 2
   :header-rows: 1
   :widths: 22 48 30

   * - Row
     - Winding count of layer 2
     - Exposed columns
   * - 5
     - 0 up to column 39, -8 from 40, -1 from 45, 0 from 50
     - 40 to 127
   * - 6
     - 1 from column 10 to 19, 0 elsewhere
     - 10 to 19
   * - 5 of the next tile
     - 0
     - none

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several crossings on one pixel and layer, in one beat or in many
     - Applied one by one in arrival order (beat order, then slot order), so
       +7 followed by +1 and then -1 gives -8 (+6 before the overflow change).
   * - Crossings behind an end-of-tile slot in the same beat
     - They belong to the next tile.
   * - A slot with both crossing and end of tile
     - Its crossing is applied to the tile that it closes, at its own row only.
   * - Two end-of-tile slots in one beat
     - Two tiles close. The second holds only the crossings between them and
       is empty if there are none.
   * - ``ev_valid`` high while the block is in reset
     - ``ev_ready`` is low, and no beat is taken.

Bitmap link
-----------

A beat moves when ``bm_valid`` and ``bm_ready`` are both high at a rising edge
of ``clk``. Once ``bm_valid`` is high, it stays high and ``bm_data`` and
``bm_last`` stay unchanged until the beat is taken. ``bm_valid`` does not
depend on ``bm_ready``.

Tiles leave in the order in which they were closed. Each tile is 128 beats in
raster order: beat *b* holds row *b* div 2 and columns 64·(*b* mod 2) to
64·(*b* mod 2) + 63, with column 64·(*b* mod 2) + *i* in ``bm_data[i]``.
``bm_last`` is high on beat 127 alone.

The output buffer holds four tiles. A closed tile starts its scan only
when a slot is free, so while the buffer is full the next scan starts after
the last beat of the oldest tile has been taken. While ``bm_ready`` is held
low, the block keeps accepting events until four tiles wait in the buffer, a
fifth has closed in the lanes, and the lane queues and the event FIFO are
full, and then lowers ``ev_ready``. No beat is lost, repeated or reordered,
whatever the pattern of ``bm_ready``.

Throughput
~~~~~~~~~~

Each lane resolves P pixels per cycle (``PIXELS_PER_CYCLE``, 8 or 16, a
parameter of the RTL), so the block resolves 4·P pixels per cycle. With
``bm_ready`` held high and tiles of 128 crossings per lane sent back to back,
each beat holding one crossing for each lane, and spread evenly over the rows,
the bitmap link carries at least 95% of 4·P pixels per cycle, measured from
the first bitmap beat of the run to the last.

The crossbar keeps a queue for each lane, so a beat that holds several events
for one lane does not hold up the others. With the bitmap link not limiting,
the block takes one beat per cycle when every beat holds events for two lanes
only, two each (lanes 0, 0, 1, 1 then 2, 2, 3, 3), and at least 0.85 beats per
cycle when rows are drawn at random. Both rates are measured within one tile
of at least 512 beats, from its first beat taken to its last.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` delayed by exactly four rising edges of ``clk``. The
bus has no reset and keeps running while either reset is asserted. Its value
in the first four cycles after power-up is undefined.

APB registers
-------------

The APB3 slave has no wait states: ``apb_pready`` is high whenever the APB
domain is out of reset. It rises at the second rising edge of ``apb_pclk``
after ``apb_presetn`` is released. Registers are 32 bits at word addresses,
and ``apb_paddr[1:0]`` is ignored. An access to any other address returns 0,
writes nothing and completes with ``apb_pslverr`` high. A write to a read-only
register is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x5242_4301
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 CLEAR: writing 1 clears TILES, EVENTS and SATURATIONS in the core
       domain. The bit reads 1 until the clear has reached the core. Other
       bits read 0.
   * - 0x008
     - RULE
     - RW
     - 0x0000_FFFE
     - Bits 15:0, the exposure rule indexed by the coverage bits. Bits 31:16
       read 0.
   * - 0x00C
     - STATUS
     - RO
     - see function
     - Bit 0 CORE_READY: the core domain is out of reset, holds its
       configuration and has cleared its memories. Bit 1 RULE_PENDING: a RULE
       value has not yet reached the core. It is 1 after either reset until
       the core holds the rule, so a tile whose scan starts after
       RULE_PENDING reads 0 uses the new value. It falls when the core's
       acknowledgement has come back through the synchronizers. Bit 2
       CLEAR_PENDING, as CTRL bit 0. Other bits read 0.

       After ``rst_n`` falls, CORE_READY falls and RULE_PENDING rises within
       three ``apb_pclk`` cycles, the time that the APB domain takes to see
       the core reset, so a STATUS read that completes five or more cycles
       after the fall, up to the release, returns CORE_READY 0 and
       RULE_PENDING 1. After a RULE write that follows a read of RULE_PENDING
       and CLEAR_PENDING as 0, with no reset and no other write of RULE or
       CTRL in between, a read that completes within five ``apb_pclk`` cycles
       of the write returns RULE_PENDING as 1, and a read that completes six
       or more cycles after it returns 0, both counted from the rising edge of
       ``apb_pclk`` at which the write completes to the one at which the read
       completes. RULE_PENDING and CLEAR_PENDING read 0 within 16
       ``apb_pclk`` cycles of whichever comes last: a write of RULE or CTRL,
       or the release of a reset.
   * - 0x010
     - TILES
     - RO
     - 0
     - Tiles whose last beat has left on the bitmap link
   * - 0x014
     - EVENTS
     - RO
     - 0
     - Slots with valid and crossing set that the crossbar has taken
   * - 0x018
     - SATURATIONS
     - RO
     - 0
     - Saturating updates in all four lanes, each of which wrote -8 into a
       count that did not hold it

The counters are 32 bits wide and wrap. An event is counted in EVENTS and
SATURATIONS before the last beat of its tile leaves. The counters live in the
core domain and are copied to the APB domain as one snapshot, so the three
values read together after the traffic stops come from one moment. A snapshot
is taken continuously, and the APB copy lags the core by at most 16
``apb_pclk`` cycles. During a core reset the copies keep their last snapshot,
and from 16 ``apb_pclk`` cycles after the release they lag the core as in
normal running. A read that meets a snapshot update returns either the old or
the new value of that register, never a mix of the two.

.. list-table:: Example rules
   :header-rows: 1
   :widths: 20 80

   * - RULE
     - Exposed where
   * - 0xFFFE
     - any layer covers the pixel (union)
   * - 0xAAAA
     - layer 0 covers it, whatever the others do
   * - 0x0A0A
     - layer 0 covers it and layer 2 does not (difference)
   * - 0x8000
     - all four layers cover it (intersection)

RULE while tiles run
~~~~~~~~~~~~~~~~~~~~

The core takes each tile's rule when the tile's scan starts, which is after
the tile's last event has been taken. Every tile uses one whole rule value,
never a mix of two. A tile whose last event is taken after STATUS.RULE_PENDING
has been read as 0 following a RULE write uses the written value, or a later
one. A tile that is already being scanned when the write arrives keeps its
rule.

Resets
------

Both resets are active low and are asserted asynchronously. Each must stay low
for at least 60 ns with both clocks running, which covers every reset
synchronizer and the synchronizers of the handshakes on both sides of each
crossing. ``apb_pclk`` must run for the core to leave reset, because the core
fetches its configuration from the APB domain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``ev_ready`` falls as soon as ``rst_n`` falls, so no beat is taken in
       that cycle. ``bm_valid`` is low from the next rising edge of ``clk``,
       and a beat offered at that edge is taken if ``bm_ready`` is high.
       The event FIFO, the lanes, the output buffer and the core counters are
       cleared, and every tile not yet fully sent is lost, with any count at
       -8 that it holds. A tile whose beats were partly sent ends without
       ``bm_last``, so the receiver must drop a partial tile when it sees a
       core reset. STATUS.CORE_READY falls. The APB registers keep their
       values, and a CLEAR written before or during a core reset completes
       once the core leaves reset. After the release the core fetches RULE
       from the APB domain and the lanes clear their memories, which takes
       128 cycles and needs no longer reset, so the next tile starts with
       every count at 0.
       ``ev_ready`` then rises, within 400 ``clk`` cycles of the release.
   * - ``apb_presetn`` alone
     - ``apb_pready`` falls as soon as ``apb_presetn`` falls, so no access
       completes in that cycle. CTRL, RULE and the counter copies return to
       their reset values. A CLEAR that the reset meets on its way is applied
       to all three counters or to none. The default rule is sent to the core
       and is used from the first tile whose scan starts after it arrives.
       The core keeps running, no beat is lost, and each tile uses one whole
       rule. The counter copies show the core's counts again after the next
       snapshot.
   * - both
     - As both rows above. ``ev_ready`` rises within 400 ``clk`` cycles of
       the later release.

Example: a core reset arrives while row 9 of the tile being accumulated holds
-8 on layer 3 at column 100. That tile is lost. In the first tile after the
release, row 9 takes +1 on layer 3 at column 20 and -1 at column 30. Layer 3
covers columns 20 to 29 of that row and no others, because the lost tile
leaves nothing behind. The same holds when the reset arrives while the lanes
scan a row that holds -8.

An access in the first ``apb_pclk`` cycle after ``apb_presetn`` is released,
and a beat offered in the first ``clk`` cycle after ``rst_n`` is released, are
legal. They are served as soon as the block is ready.

Lane ports
----------

The lane (``rbc_lane``) owns the rows *r* of each tile with *r* mod 4 equal to
its index, as local rows *k* = *r* div 4 (0 to 15). All its ports belong to
``clk``. Its events come from a crossbar register in the top, and its outputs
feed top registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from a top register
   * - ``ev_valid``
     - in
     - A lane event is sent this cycle
   * - ``ev_data[15:0]``
     - in
     - The lane event
   * - ``ev_credit``
     - out
     - One entry of the lane's event queue has been freed (one cycle per
       entry)
   * - ``px_valid``
     - out
     - Pixels of the scanned tile are on ``px_data``
   * - ``px_data[P-1:0]``
     - out
     - Exposure bits, P per cycle
   * - ``swap_ready``
     - out
     - The lane has closed its tile and can swap its sets
   * - ``swap``
     - in
     - One-cycle request to swap the sets
   * - ``rule[15:0]``
     - in
     - Rule, taken in the cycle of ``swap``
   * - ``sat_event``
     - out
     - One cycle for each saturating update
   * - ``pt_in[255:0]``
     - in
     - Pass-through bus from the west neighbour (west edge)
   * - ``pt_out[255:0]``
     - out
     - Pass-through bus to the east neighbour (east edge), ``pt_in`` one
       cycle later
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan chains, stitched after placement

.. list-table:: Lane event
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - end of tile
     - The lane's tile closes after this event
   * - 14
     - crossing
     - A crossing is present
   * - 13
     - sign
     - 0 adds +1, 1 adds -1
   * - 12:11
     - layer
     - 0 to 3
   * - 10:7
     - local row
     - 0 to 15
   * - 6:0
     - column
     - 0 to 127

The sender never sends an event with both bit 15 and bit 14 at 0.

Lane operation
~~~~~~~~~~~~~~

The lane event link is credit based. The top holds a counter of eight credits
for each lane, spends one on each event and gets one back with each
``ev_credit`` pulse. The counter is 0 after reset. When the lane leaves reset
it clears its memories for 128 cycles and then pulses ``ev_credit`` eight
times, once per cycle, so the top sees that the lane is ready.

The lane applies at most one event per cycle, in the order received. After it
takes an end-of-tile event it takes nothing more until ``swap``, and raises
``swap_ready`` once the scan of the previous tile has read its last word (at
once if no scan runs). The lane ignores ``swap`` while ``swap_ready`` is low,
and lowers ``swap_ready`` in the cycle after a ``swap``. On ``swap`` the
closed tile becomes the scanned tile, with the ``rule`` of that cycle, and the
lane starts on the next tile in that cycle.

A scan raises ``px_valid`` for exactly 2048/P consecutive cycles, starting a
fixed number of cycles after ``swap`` that is the same in every lane. Pixels
come in order of local row, then column: in cycle *j* of the scan,
``px_data[i]`` is the pixel at local row *j* div (128/P) and column
P·(*j* mod (128/P)) + *i*. The lane never stalls a scan.

``sat_event`` is high for one cycle, a fixed time after the update, for each
saturating update. An update to a count at -8 gives no pulse.

A lane reset (``rst_n`` low at a rising edge) drops the queue, the tile being
accumulated and the tile being scanned, and lowers ``px_valid``,
``swap_ready``, ``ev_credit`` and ``sat_event`` at that edge. The pass-through
register ignores it.

Memory clocks
-------------

In revision C (``rbc_lane_c``, ``rbc_top_c``) each memory port is clocked
through a clock gate in its wrapper, only in the cycles in which it is used.
The read and write ports of the lane banks and the single port of the output
buffer are clocked in the cycles in which they are enabled. The event FIFO's
write port is clocked in the cycles in which it writes, and its read port in
every cycle in which the FIFO holds a written beat.

A port whose clock is stopped keeps its read data at the word of its last
read, as an idle port did before. No pipeline uses that word. Each pipeline
selects read data by a register that it loaded with its own read, so it takes
the data only in the cycle after that read.

In shift mode (``scan_en`` high) the memory clock gates are all open, so the
memories are clocked in each cycle, as in revision B. The gates add no port,
and in functional mode nothing seen at the ports or registers of either level
changes. In shift mode the function is undefined, and both resets must follow
before functional use.

Revision D
----------

Revision D (``rbc_lane_d``, ``rbc_top_d``) is revision C with ``clk`` at
800 ps (1.25 GHz) in place of 943 ps. Nothing changes at the pins. Both levels
keep their ports, and every port and register behaves as in revision C, cycle
for cycle. On the sustained workload the lane takes 2,389 cycles at 15.769
pixels a cycle, and the top sends its bitmap in 4,220 cycles from the first
beat to the last at 62.119 pixels a cycle, as in revision C. The pass-through
bus still takes four cycles. The reset and the APB accesses around the
workload last a fixed time, not a fixed number of cycles, so the top's whole
bench run counts 5,256 cycles of ``clk`` against revision C's 5,169.

``clk`` keeps 30 ps of setup and 8 ps of hold uncertainty, with setup checked
at SS and hold at SS and FF. ``apb_pclk`` and the scan shift clock stay at
10 ns (100 MHz). Each budget is an input or output delay from the mean
clock arrival at the registers of the port's own level, with a minimum of 0
unless given. The top's APB ports and scan chain 18 get half of
``apb_pclk`` (5000 ps), and its other scan ports half of ``clk`` (400 ps). In
shift mode every port gets half of 10 ns (5000 ps).

.. list-table:: Port budgets of revision D in functional mode
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - Top ``ev_valid``, ``ev_data``, ``ev_ready``
     - 361
     - 361
   * - Top ``bm_ready``, ``bm_valid``, ``bm_data``, ``bm_last``
     - 399
     - 399
   * - Top ``pt_in``, ``pt_out``
     - 442
     - 323
   * - Lane ``rst_n``, ``ev_``, ``px_``, ``swap``, ``swap_ready``, ``rule``,
       ``sat_event`` and scan ports
     - 400
     - 400
   * - Lane ``pt_in``, ``pt_out``
     - 477
     - 358, minimum −30

Revision G
----------

Revision G (``rbc_lane_g``, ``rbc_top_g``) is revision F with the three
changes below, made in metal on revision F's layout. Ports, pins, clocks,
modes, budgets and every cycle count stay as in revision C. Everything that
this document gives for earlier revisions holds for revision G unless the
table says otherwise.

.. list-table:: Changes of revision G
   :header-rows: 1
   :widths: 24 38 38

   * - Behaviour
     - Up to revision F
     - From revision G
   * - SATURATIONS and lane ``sat_event``
     - One for each update that writes -8 into a count that did not hold it
     - One for each update that writes -8, also into a count that already
       holds -8
   * - Write to ID, STATUS, TILES, EVENTS or SATURATIONS
     - Writes nothing, ``apb_pslverr`` low
     - Writes nothing, ``apb_pslverr`` high
   * - ID
     - 0x5242_4301
     - 0x5242_4302

In revision G every crossing that meets a count already at -8 is a
saturating update. The count stays at -8, ``sat_event`` pulses once and
SATURATIONS counts it, as for the update that first wrote -8. A step at the
limit and a step of a count at -8 never happen together, so each crossing is
counted at most once. The count update table holds as before, with "one
more" in the last row's SATURATIONS column.

Example: nine crossings of +1 and then one of -1 arrive on one pixel and
layer. The eighth writes -8 and the last two meet -8, so SATURATIONS grows by
3 in revision G, against 1 up to revision F.

The low byte of ID gives the metal revision of the block: 0x01 up to revision
F and 0x02 from revision G. Bits 31:8 keep 0x52_4243.

A write to a read-only register (0x000, 0x00C, 0x010, 0x014 or 0x018) leaves
every register as it was and completes with ``apb_pslverr`` high. Reads of
those registers, reads and writes of CTRL and RULE and accesses to unmapped
addresses behave as in revision F, and so does an access in the first
``apb_pclk`` cycle after either reset.

Example: a write of 0xFFFF_FFFF to ID completes with ``apb_pslverr`` high,
and the next read of ID returns 0x5242_4302 with ``apb_pslverr`` low. A
write of 0x0000_00FF to RULE completes with ``apb_pslverr`` low, as before.

Revision H
----------

Revision H (``rbc_top_h``, with revision G's lane ``rbc_lane_g``) keeps the
top's output buffer in register files and changes nothing at the ports or in
the registers, so everything given here for revision G holds and ID stays
0x5242_4302.
