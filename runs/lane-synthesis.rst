Lane synthesis and the pixels per cycle
=======================================

The first synthesis of the full lane (all units, eight ``fakeregfile_128x64``
macros, ``PIXELS_PER_CYCLE`` = 16) ran at commit e55d553 with the flow's
settings: SS Liberty of RVT and LVT, registers kept under their RTL names and
polarity, 943 ps, four threads.

::

  5995 cells, 1462 of them registers, area 3101.4; the clock of 943 ps is met
  with 11 ps to spare, by an estimate of the layout      (c38b5ba)

The count at e55d553 was 6,163 cells with 1,418 registers. A scratch copy of
commit c38b5ba with ``PIXELS_PER_CYCLE`` set to 8 gave 4,170 cells with 1,003
registers. The plan asks for the value that comes nearest 22,000 cells per
lane, so the lane stays at 16 pixels per cycle.

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Registers
     - Commit
   * - 16
     - 6,163
     - 1,418
     - e55d553
   * - 16
     - 5,995
     - 1,462
     - c38b5ba
   * - 8
     - 4,170
     - 1,003
     - c38b5ba, scratch copy

The lane is about a quarter of the planned 22,000 cells, and its logic area
(about 900 um2) is about a third of the plan's 2,950 um2. Nothing was added to
reach the planned size. The outline follows from the real area at 52%
utilization (see the lane placement record), and the top's die shrinks with it.
