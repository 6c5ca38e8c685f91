Lane placement
==============

The lane flow ran synthesis, floorplan and placement at commit c38b5ba
(``make lane-place``, four threads).

The outline keeps the 72 um width that the top's lane pitch assumes and takes
its height from 52% utilization of the synthesized cells and macros: 900 um2 of
cells and 2,247 um2 of macros give 72.000 x 89.100 um (51.8% at synthesis).
After the scan swap, taps and port buffers the placed utilization is 55.0%
(floorplan check). The plan's estimate of 72 x 140 um rested on 2,950 um2 of
cells.

::

  worst slack max 97.9
  tns max 0.0
  worst slack min -25.3
  Threshold mix: 6995 cells, RVT 6101, LVT 894, SLVT 0 (0.0%)
  rbc_lane scan: 4 chains, flops by chain 0: 366, 1: 365, 2: 366, 3: 365

The worst setup path is the row-carry loop in the scan (+97.9 ps), then the
accumulate loop from the macro read data to the write register (+109.5 ps).
Repair aims 50 ps past the clock, because the plan keeps 50 ps on these loops
for the overflow change. Hold (-25.3 ps) is with ideal clocks and is left to the
clock-tree stage. On a trial global route the accumulate loop fell to +59.8 ps:
the bank-select register drives all four 64-bit read words through two levels
of buffers, about 185 ps ahead of the mux. Selecting the nibble next to the
macro read pins, or a select register for each bank port, would cut that.

The equivalence checker proved the placed netlist equal to the RTL with
``scan_en`` held at 0. The early sign-off check of the placed DEF passed lock,
placement, constrained, exceptions and sdc.
