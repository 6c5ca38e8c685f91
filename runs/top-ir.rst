Top: static IR drop at the bumps
================================

The whole run at 6d5b4de (*top-signoff*) left the top open on IR drop alone,
6.25% on VDD and 9.02% on VSS against 2.4%, with the chip's bumps as feed
points. The top's M8/M9 mesh was then redesigned, and the whole run
``signoff run signoff/rbc_top.toml --record`` on the build of 008f559 reads
1.73% on VDD and 1.54% on VSS. Its only failing item was the pending row of
the drop, which nothing failed under any more; the row was removed at 1a49e9d.

Cause
-----

The top draws 281.5 mW on 48,408 um2 as the sign-off counts it. Each supply
net has a bump every 50 um, a 16 um pad fed at three points on each M9 strap of
its net under the pad (``flow/bump_sources.py``). With 1.6 um straps at 12.5 um
per net, one strap passed under each pad, and a bump's 22 mA ran along that
strap to the next M8 crossing.

The drop analysis also feeds each hardened block's current into the middle of
each of its supply pin straps. In the old run the V6 cuts of lane 0 carried
91 mA, and the largest currents stood in the M7 strap nearest the lanes'
midline (40.88 um), 0.86 um from the feed points at 40.02 um. The lane's M6
straps are 0.288 um wide, so that distance alone cost several millivolts. The
event FIFO macro has the same shape in small: 9.6 mA fed into the middle of
0.096 um M4 straps, reached by 0.12 um M5 straps every 5.4 um.

Probe
-----

``make top-ir-probe`` solves both nets in a few seconds on a saved layout,
with the instance powers of the last whole run and the feed points that
``flow/bump_sources.py`` finds in that layout. With ``REGRID=1`` it takes the
grid off a routed layout and builds it again from ``flow/rbc_top/pdn.tcl``,
which judges a mesh above the signal layers without a new route. On the old
layout it reads 43.72 mV (VDD) and 63.16 mV (VSS), the whole run's 43.7 and
63.2 mV. The router's own solver read 27.1 and 47.7 mV there, so the probe uses
OpenROAD's (tools/README.rst).

Attempts
--------

.. list-table:: Probe on the routed layout of 6d5b4de with the grid rebuilt, worst drop in mV
   :header-rows: 1
   :widths: 10 54 12 12 12

   * - Probe
     - Grid
     - VDD
     - VSS
     - Worst at
   * - base
     - As signed off: M8/M9 1.6 um straps at 12.5 um per net, M7 0.544 um at
       5.4 um per net
     - 43.72
     - 63.16
     - lane 0, FIFO
   * - mesh1
     - M8/M9 2 um straps at 6 um per net (2 um is the rules' widest strap,
       1 um their wide-metal spacing); over the lanes M7 0.544 um at 1.28 um
       per net
     - 13.45
     - 18.94
     - FIFO
   * - mesh2
     - As mesh1, with the lanes' VSS M7 straps centred on the feed points,
       and over each memory M5 (0.504 um), M6 and M7 straps at 1.152 and
       1.28 um per net, a VSS M5 strap centred on the macro's feed points
     - 12.20
     - 10.88
     - lane 2, FIFO; cells north of the output macros up from 3.3 to 9.1
   * - mesh3
     - As mesh2, without the 2 um halo of the memory grids, which had cut the
       strip's own straps back from the rows beside the output macros
     - 12.20
     - 10.87
     - lane 2, FIFO

Mesh3 was taken into the floorplan (008f559), and the whole top was placed and
routed again with it. The probe then read 12.20 and 10.86 mV, and the whole run
12.1 mV (1.731%) on VDD at ``u_lane2`` and 10.8 mV (1.538%) on VSS at the FIFO
macro. The via arrays take what the wider straps allow: 26 x 7 cuts between M7
and M8 and 17 x 18 between M8 and M9.

What is left is the lanes' distance from their bumps. Lane 2's midline lies 20
to 30 um from the nearest VDD bumps, and lane 1's 22 to 28 um from the nearest
VSS bumps; the lanes nearest a bump of the net read 4 to 6 mV.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 6d5b4de
     - 008f559
     - Limit
   * - IR drop VDD, top
     - 6.25%
     - 1.73%
     - 2.4%
   * - IR drop VSS, top
     - 9.02%
     - 1.54%
     - 2.4%
   * - IR drop, lane plus top (``make check-ir-sum``)
     - 9.26% (VSS)
     - 2.067% (VDD)
     - 3%
   * - Setup slack at SS, worst mode
     - +64.5 ps
     - +87.7 ps
     - 0
   * - Hold slack, worst corner and mode
     - +12.6 ps
     - +14.0 ps
     - 0
   * - Power on the workload
     - 281.6 mW
     - 281.5 mW
     -
   * - M7 signal wire
     - 4,606 um
     - 5,560 um
     -

DRC ran on 99 of the 495 windows that the sign-off draws, as in every run, and
found no marker beyond the stock rules. The drop is static, with ideal supplies
at the feed points. Current density, the bump origin and dynamic drop were not
checked.

Power both ways
---------------

``python3 flow/power_table.py signoff/rbc_top.toml`` on the same run. The
sign-off counts each macro at its Liberty power plus the limits' ``macro_mw``,
and each lane at its own whole run's power. The last column has each memory at
the specification's figure (1.4 mW per 128x64, 0.9 mW per 64x64, 3.0 mW per
64x256) and the logic as the sign-off counts it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Sign-off (mW)
     - Memories as specified (mW)
   * - Top logic: cells, clock tree and wires
     - 4.44
     - 4.44
   * - ``fakeram7_64x256``, 2
     - 11.98
     - 6.00
   * - ``fakeregfile_64x64``, 2
     - 13.50
     - 1.80
   * - ``rbc_lane``, 4 (each 4.97 mW of logic and eight 128x64 memories)
     - 251.54
     - 64.66
   * - Total
     - 281.45
     - 76.90

With the memories as specified the top would draw about 27% of what the
sign-off counts, so a drop met at the sign-off's power is met at the stated
power too.

Alignment with the feed points
------------------------------

The drop analysis feeds each lane's current into the middle of each of its
M6 pin straps, and each memory's current into the middle of each of its M4
pin straps. The top's grid is drawn to match. A VSS strap of the lanes' dense
M7 is centred 35.991 um into each lane, on the middle of the VSS pin straps,
and a VSS strap of M5 is centred on each memory's middle. A lane's real current
enters along the whole length of its pin straps, so the drop at the bumps
must not rest on that alignment.

``make top-ir-probe REGRID=1 SHIFT=F`` rebuilds the grid with every strap of
the lane and memory grids moved by the fraction F of its own pitch. All else
is built by ``flow/rbc_top/pdn.tcl`` unchanged. Without ``SHIFT`` the rebuilt
supply wiring matches the routed layout's byte for byte (the SPECIALNETS
sections of both DEFs).

The middle of the lane's VDD pin straps lies 21 nm from that of its VSS pin
straps (36.012 um against 35.991 um), and the two nets' M7 straps alternate
0.64 um apart. Only one net can therefore sit on its feed points. The signed-off
grid puts VSS on them and leaves VDD 0.62 um off. Half a pitch (0.64 um for the
M7 over the lanes and the M6 and M7 over the memories, 0.576 um for the
memories' M5) swaps the two nets, so VDD lies on the feed points and VSS 0.64 um
off them. A quarter of a pitch leaves both nets about 0.32 um off.

.. list-table:: Probe on the routed top with the grid rebuilt, worst drop in % of 0.7 V (mV)
   :header-rows: 1
   :widths: 28 16 16 40

   * - Case
     - VDD
     - VSS
     - Worst at
   * - As routed, no rebuild
     - 1.74 (12.20)
     - 1.55 (10.87)
     - VDD ``u_lane2`` feed point, VSS FIFO macro ``u_fifo.u_ram_high``
   * - Aligned, as signed off
     - 1.74 (12.20)
     - 1.55 (10.87)
     - as above
   * - Shifted by a quarter pitch
     - 1.72 (12.04)
     - 1.51 (10.55)
     - VDD ``u_lane2``, VSS ``u_lane1``, both at the feed point
   * - Shifted by half a pitch
     - 1.57 (10.99)
     - 1.74 (12.18)
     - VDD ``u_lane2``, VSS ``u_lane1``, both at the feed point

Each rail moves by about 1.2 mV between its aligned case and its case 0.64 um
off. VDD falls from 12.20 to 10.99 mV and VSS rises from 10.87 to 12.18 mV.
In the half-pitch case the VSS drop grows most at the lanes (``u_lane1`` 10.75
to 12.18 mV, ``u_lane2`` 4.32 to 6.03 mV, ``u_lane3`` 9.20 to 10.41 mV) and at
the FIFO macro (10.87 to 11.62 mV). The worse rail reads 1.74% in both
alignments, 4.6 mV under the top's share of 2.4% (16.8 mV). The grid is
therefore left as signed off, and no stronger grid was tried.

The aligned figures are the probe's and stand about 0.1 mV above the whole
run's 1.731% and 1.538%, at the same places.

All four runs read the routed layout whose DEF the sign-off read
(``build/rbc_top/6_final.odb``) and the instance powers of the last whole runs
of both levels. They ran on the checkout at b19e158 with the ``SHIFT`` setting
of the probe not yet committed. The commands were::

  make top-ir-probe PROBE_DIR=build/hir/routed
  make top-ir-probe THREADS=1 REGRID=1 PROBE_DIR=build/hir/aligned
  make top-ir-probe THREADS=1 REGRID=1 SHIFT=0.25 PROBE_DIR=build/hir/quarter
  make top-ir-probe THREADS=1 REGRID=1 SHIFT=0.5 PROBE_DIR=build/hir/half

The number of strap segments changes a little with the offset. The half-pitch
grid has 400 segments of VSS M7 against 406, and 139 of VSS M6 against 143,
and where each one went was not traced. The shifted grids were neither routed
nor checked for DRC, since they serve only as a probe. The probe feeds a lane's
current at points, as the sign-off does, so a lane's current spread along the
whole of its pin straps was not modelled.
