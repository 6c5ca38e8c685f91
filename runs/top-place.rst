Top placement
=============

The first top placement ran at commit 8664343 with the lane's views from its
placed database (lane 72 x 89.64 um at the time). The die is
323.712 x 148.500 um, with the lanes at y = 56.64 um and 10.368 um channels.

::

  WNS -232.3 ps, TNS -7329.6 ps
  apb_paddr[6] -> apb_prdata[10]: 5000 in + 202 through logic, 4970 required

Every failing endpoint was a path from an APB input to ``apb_prdata`` or
``apb_pslverr`` through the read decode. With half of ``pclk`` given to the
input and half to the output, no combinational path from input to output can
meet, so no layout could fix it. The ``clk`` domain had +87.3 ps.

The fix was in the RTL (commit 2ba6ba8): read data and the error flag are
registered in the setup phase of each access, which keeps zero wait states.
The second placement, at commit 4c33d10 (top RTL of 59a0fdc, lane 72.000 x
89.100 um, die 323.712 x 147.960 um), met.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 8664343
     - -232.3
     - -7,329.6
     - -6.4
   * - 4c33d10
     - +65.3
     - 0
     - -1.0

Hold is with ideal clocks, before the clock tree. The top synthesized to 7,139
cells (2,804 registers) without the lanes, against the plan's 11,000. The early
sign-off check of the placed DEF passed lock, placement (taps), constrained,
exceptions and sdc, with the lane timed by its views.
