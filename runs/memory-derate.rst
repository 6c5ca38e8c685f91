Memory derate
=============

The three memories (``fakeregfile_128x64``, ``fakeregfile_64x64``,
``fakeram7_64x256``) have one Liberty view each, at TT (0.7 V, 25 C), with
218 ps from the read clock to read data in the bank's view. The flow and the
sign-off load that view at every corner, and the constraints derate it by
1.10 late and 0.90 early, a figure with no basis in the kit. So every setup
and hold figure of both levels is an estimate, and the margin at SS of the
paths that start at a memory was not known.

We took the basis from the kit's own flip-flops, since a memory read is a
clocked access too. ``flow/kit_ratios.py`` reads the clock-to-output tables of
the five RVT flip-flops of the kit's sequential library at SS, TT and FF and
divides them entry by entry:

.. code-block:: text

   Kit flip-flops: 5 cells, 10 clock-to-output tables (DFFASRHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R ...)
   SS/TT: 1.398 to 1.585, largest at DFFHQNx1_ASAP7_75t_R QN cell_rise
   FF/TT: 0.673 to 0.744, smallest at DFFHQNx1_ASAP7_75t_R QN cell_rise

``make memory-derate`` then times every routed level in the router's timer
(``flow/memory_derate.tcl``), first with the constraints as they are and then
with the memories derated by the worst ratio and the constraints' 5% OCV on
top: 1.664 late and 0.640 early. The memories' setup checks take the late
derate too, and their hold checks keep the view's values. A bank read then
takes 363 ps at SS, against the 240 ps that the constraints time. Setup is
read at SS by class (the lane's classes of ``flow/path_classes.tcl``, read
data from every memory, and the memory inputs), and hold at FF from and into
the memories. The run was made on the working build of commit d7b6f21, which
the release run of this work repeats.

.. list-table:: Setup at SS, constraints' derate and kit-ratio derate (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Accumulate loop
     - (kit)
     - Scan sums
     - (kit)
     - Read data
     - (kit)
   * - ``rbc_lane``
     - +122.8
     - −0.1
     - +92.1
     - −18.9
     - +104.0
     - −18.9
   * - ``rbc_lane_eco``
     - +63.5
     - −59.4
     - +24.2
     - −36.7
     - +63.5
     - −59.4
   * - ``rbc_lane_b``
     - +118.7
     - −4.2
     - +83.2
     - −32.5
     - +90.5
     - −32.5
   * - ``rbc_lane_c``
     - +106.2
     - −16.7
     - +79.6
     - −32.0
     - +90.9
     - −32.0
   * - ``rbc_lane_d`` (800 ps)
     - +50.4
     - −72.5
     - +34.2
     - −88.7
     - +34.2
     - −88.7
   * - ``rbc_lane_e``
     - +128.8
     - +5.9
     - +75.4
     - −47.5
     - +75.4
     - −47.5
   * - ``rbc_lane_f``
     - +109.2
     - −13.7
     - +80.8
     - −42.1
     - +80.8
     - −42.1
   * - ``rbc_lane_g``
     - +84.9
     - −38.1
     - +80.8
     - −42.1
     - +80.8
     - −42.1

In every lane the worst path of each missing class starts at a bank's
``rdata_out`` pin. The memory inputs keep at least +97.0 ps with the kit
derate (revision D), and hold at FF keeps +91.1 ps from the memories and
+27.7 ps into them.

.. list-table:: Top memory paths with the kit-ratio derate (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Setup, read data
     - Setup, memory inputs
     - Hold, from memories
     - Hold, into memories
   * - ``rbc_top``, ``rbc_top_eco``
     - +64.4
     - +163.2
     - +106.0
     - +21.5
   * - ``rbc_top_b``
     - +50.3
     - +164.2
     - +108.6
     - +20.5
   * - ``rbc_top_c``
     - +102.6
     - +143.0
     - +102.6
     - +17.4
   * - ``rbc_top_d`` (800 ps)
     - +25.5
     - +52.4
     - +115.8
     - +18.5
   * - ``rbc_top_e``
     - +131.3
     - +185.9
     - +99.0
     - +14.8
   * - ``rbc_top_f``, ``rbc_top_g``
     - +94.7
     - +141.2
     - +110.9
     - +15.2
   * - ``rbc_top_h``
     - +68.8
     - +1.9
     - +109.1
     - +14.1

The tops keep every memory path. Revision H's least margin is the path from
``bm_ready`` to a register file's read enable, +35.1 ps with the constraints'
derate. The top's read data from the FIFO into the crossbar's head count keeps
+94.7 ps at revision G.

Every lane misses. The lanes would close only with a layout timed with this
derate from placement on: the accumulate loop and the scan's first stage sit
against the read pins, and at revision G about 40 ps more must come out of
them. Revision G's lane is revision F's layout changed in metal alone, and the
earlier levels stay as their releases built them, so none is laid out again
here. Each lane level's misses stand in signoff/pending under
``memory_derate.LEVEL``, and ``make memory-derate`` fails if a level misses
without its row or has a row and no miss. With the rows taken out it fails on
``memory_derate.rbc_lane`` first (``make check-memory-derate-case``).

Not checked: whether the lanes' timing views, written with the constraints'
derate, carry any memory arc to the top (the plan registers every lane port,
so they should not); the memories' hold checks at FF, which keep the typical
view's values; and how far a memory's own cells scale like the kit's
flip-flops.
