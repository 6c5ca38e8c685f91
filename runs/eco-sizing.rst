Overflow change: size of the ECO
================================

The overflow change reaches the four lanes as an ECO on the signed-off lane
database, and that ECO may touch at most 3% of the lane's placed cells. The
final netlist holds 7,662 cells besides its taps (the eight bank macros
included), so the budget is 229 cells, whether added, removed, resized or moved.
We sized the change from its RTL before writing any ECO script. The patched lane
was synthesized with the flow's own script, and its netlist was then compared
with the frozen one in the form an ECO applies it. Every count below was taken
at commit 4ebe743 with ``eco/rtl.patch`` applied, over the signed-off
``build/rbc_lane`` databases.

No form of the change fits the budget. The chosen form needs 421 cells. The
cause is the scan, which took 405 cells in the smallest of the seven forms
tried.

How the count works
-------------------

``flow/eco/count_change.py`` pairs the registers of the two netlists by name.
A register whose next value differs in the patched netlist gets the cone in
front of its data pin copied from that netlist. The copy stops at nets that the
frozen netlist already carries, whether a register's data or output, a port,
a macro pin or any logic net. Registers that only the patched netlist has are
copied with their cones. Frozen logic that nothing reads any longer counts as
removed. Nets are first paired by their values under 16,384 drawn inputs, and
z3 then proves each pairing: the data of every register that seems unchanged,
and every frozen net that a copied cell reads. A pairing that the proof
rejects is traced further back. In the chosen form one pairing was rejected.
A net of the accumulate loop's overflow test, which depends on the selected
nibble reading -8 and so is almost never 1 under drawn values, had agreed on
all of them with a frozen net that makes no such test.

The count also writes the frozen synthesis with the change applied. The
equivalence checker then proves that netlist equal to the patched RTL, which
checks every pairing and every rewired register at once.

Accumulate
----------

A step without saturation already wraps to -8 at both limits (+7 + 1 and
-7 - 1), and the limit test that counts ``sat_event`` stays as it is, so only
the write register's value changes. Written the natural way, with the step giving -8 and
keeping it, the count is 48, because synthesis rebuilds the step in another
shape and 14 frozen cells die. We instead keep the write register's old next
value as a net and apply the overflow behind it: one gate per bit after the
frozen data net, and the overflow test (the old limit test, or the forwarded or
selected count at -8) built beside the step from nets that the frozen netlist
has. That costs 15 cells and removes none.

Scan
----

An overflow is found where the read data arrives, the only stage that sees
every nibble, and it forces the coverage registers two stages later. Each form
below has a sticky flag per layer, cleared with the row carry, and ORs its
cover onto the kept compare outputs in front of ``covered``.

.. list-table:: Scan forms, cells touched in the routed lane (accumulate not included)
   :header-rows: 1
   :widths: 8 62 10 10

   * - Form
     - What travels from the read data to the coverage stage, per layer
     - Flops
     - Cells
   * - A
     - a mark for each pixel (16 bits), ORed across the chunk at the coverage stage
     - 132
     - 578
   * - A2
     - as A, the second stage held inverted
     - 132
     - 450
   * - B
     - the first pixel with a -8 and whether there is one (5 bits), decoded at the coverage stage
     - 44
     - 431
   * - C
     - the marks ORed across the chunk as they arrive (16 bits)
     - 132
     - 568
   * - C2
     - as C, the second stage held inverted
     - 132
     - 434
   * - D
     - as B, decoded by word and by place in the word
     - 44
     - 441
   * - E
     - the first word with a -8, one-hot, and that word's pixels from the -8 on
       (7 bits), the second stage held inverted
     - 60
     - 405

The second stage is held inverted because the flops have only an inverting
output. A stage that loads the inverted output of the one before needs no
inverter, which saves one cell a bit. Form E is the smallest and is the one in
``eco/rtl.patch``, together with the accumulate change.

.. list-table:: New registers of form E
   :header-rows: 1
   :widths: 40 10 50

   * - Register
     - Bits
     - Holds
   * - ``u_scan.word_overflow_word``
     - 16
     - first word of the chunk with a -8, one-hot, per layer
   * - ``u_scan.word_overflow_pixels``
     - 12
     - pixels 0 to 2 of that word at or after its first -8, per layer
   * - ``u_scan.prefix_overflow_word_n``
     - 16
     - the first of these one stage later, inverted
   * - ``u_scan.prefix_overflow_pixels_n``
     - 12
     - the second of these one stage later, inverted
   * - ``u_scan.row_overflow``
     - 4
     - layer overflowed earlier in the row; cleared by reset and after the row's
       last chunk

The chosen form
---------------

::

  Base: 7662 placed cells of build/rbc_lane/6_final.v without fill and taps, 3% is 229
  Patched: build/eco_size/tree/build/rbc_lane/1_synth.v, 6430 cells
  Proved: 1394 registers unchanged, 367 frozen nets that the copies read; disproved: 1 (rounds: 2)
  Changed registers: 68 (4 u_accum.write_value, 64 u_scan.covered)
  New registers: 60
  Copied cells: 421 (60 registers)
  Dead frozen cells: 0
  Touched: 421 (421 added, 0 removed), 5.49% of 7662, budget 229

Against the frozen synthesis the count is 420. By the cones they feed, the 421
cells split as follows. The read-data stage takes 260 cells for the marks, the
second stage takes none, the coverage stage takes 80 (64 of them one gate in
front of each coverage register), the row flags take 4, the accumulate loop
takes 15, and there are 60 flops.

Why 3% is missed
----------------

The scan alone is over the budget before any encoding. No cell outside the
dont-use list computes "this nibble is -8" from the four bits, and the frozen
netlist has no inverted data bit to lend, so each of the 64 nibbles needs two
cells, 128 in all. Each of the 64 coverage registers needs a new gate at its
data pin. The first overflow of a layer has 17 states (none, or one of 16
pixels), which is 5 bits a layer and 40 flops over the two stages. Those three
items and the accumulate loop come to 247 cells, and encoding, decoding and
the flags come on top of that. The -8 code lies in the nibbles themselves, so
the scan has no cheaper place to find it, and the accumulate set has no spare
bit that could carry a cheaper mark.

A synthesis of form E with an area goal gave the same 421 cells. Writing the
detection in kit cells by hand might save some 90 cells of the 260 at the read
data, which would still leave the form near 330.

Timing
------

Setup slack at SS in picoseconds. The routed column is the signed-off database
with its parasitics. The other three are netlists with ideal clocks and no
wires: the frozen synthesis, the patched synthesis, and the frozen synthesis
with the change applied as the count builds it.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Endpoints
     - Routed, frozen
     - Frozen
     - Patched
     - Frozen with ECO
   * - accumulate (``write_value``, ``sat_event``)
     - 122.8
     - 118.2
     - 137.6
     - 81.8
   * - read data (``word_sum``, new marks)
     - 104.0
     - 76.9
     - 77.0
     - 70.1
   * - coverage (``covered``)
     - 225.1
     - 443.3
     - 413.0
     - 395.3
   * - row carry and flags
     - 92.9
     - 133.7
     - 94.7
     - 125.2
   * - rule (``px_data``)
     - 365.5
     - 186.4
     - 187.6
     - 183.1

The accumulate loop loses 36 ps in the ECO netlist, 28 ps of it in the OR gate
behind the frozen data net of ``write_value[3]``. On the routed figure that
leaves about 86 ps, which is over the 50 ps kept for the change, but it rests on
the new gates being placed beside the write register. The coverage and rule
stages keep far more than 50 ps.

Checks
------

The equivalence checker proved the patched netlist equal to the patched RTL,
and the frozen synthesis with the change applied equal to it too (both exit 0,
``scan_en`` at 0). The frozen synthesis against the patched RTL fails, as it
must. The count refuses a netlist that is cut short, and one in which a
register has lost its name. The lane bench passes all ten of its tests on the
patched tree, and the top bench all twelve. The frozen RTL fails the overflow
tests of the lane bench. Forms A2, B, C2 and D, each with the chosen
accumulate change, also pass the lane's ``overflow_random`` test. The RTL builds at 8 pixels a cycle as well (4,377
cells), and Verilator's lint finds nothing in it that the frozen RTL does not
show.

Not counted and not checked: cells that legalization moves around the new
ones, buffers and resizing from timing and hold repair, and scan flops for
the 60 new registers, which are plain flops here and on no chain. All of these
raise the count. No layout of the change has been made.

Commands
--------

::

  make eco-tree
  make -f Makefile -f flow/eco/size.mk eco-size eco-size-eq eco-size-eq-eco eco-size-cases eco-size-slack

The other forms were sized from copies of the two files, each edited to its
form, with ``SIZE_RTL`` naming the copy and ``SIZE_DIR`` a folder under
``build/eco_size``. These copies are not kept in the repository.
