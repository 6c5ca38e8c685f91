Revision B: the overflow change implemented in full
====================================================

Revision B is the frozen RTL, model and benches with the patches of ``eco/``
applied (``make eco-tree``), synthesized, placed, routed and signed off from
scratch in release 1.0's floorplan. The lane and top levels now come from one
make template each (``lane_level`` in ``flow/rbc_lane.mk``, ``top_level`` in
``flow/rbc_top.mk``). A level is its design description, its build folder, its
make prefix and, for revision B, ``FLOORPLAN_FROM``: the release 1.0
floorplan DEF whose outline and signal pins the floorplan script takes
(``flow/floorplan_from.tcl``) in place of the pin placer. The layout scripts
are the folder of the description's ``flow.config``, so both revisions run the
same files. Run on revision B's netlist without it, the same floorplan script placed 55
of the lane's 579 pins elsewhere (the pin placer's choice follows the
netlist), which is why the pins are copied.

All figures here come from the build of 87c92b1 (flow) and 815e993 (records),
made with ``make lane-final lane-b-final`` and ``make top-gds top-b-gds`` at
four threads, then ``signoff run signoff/rbc_lane_b.toml --record`` and
``signoff run signoff/rbc_top_b.toml --record``.

Release 1.0 through the templates
---------------------------------

Release 1.0's lane and top were built again through the new templates. The
synthesized netlists, floorplan, placed and final DEFs, final netlists, SPEF
and the lane's LEF and Liberty views are byte-identical to the signed-off
build, so none of release 1.0's figures moves.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.0
     - Lane B
     - Top 1.0
     - Top B
   * - Synthesized cells
     - 5,987
     - 6,422
     - 7,113
     - 7,127
   * - Placed cells (sign-off count)
     - 7,654
     - 8,181
     - 10,197
     - 9,752
   * - Utilization
     - 57.1%
     - 58.1%
     - 66.7%
     - 66.6%
   * - Setup, flow after placement
     - +89.1 ps
     - +99.6 ps
     - n/a
     - n/a
   * - Setup, flow after routing
     - +85.5 ps
     - +81.1 ps
     - +80.3 ps
     - +62.5 ps
   * - Setup, sign-off (SS)
     - +92.9 ps
     - +85.7 ps
     - +87.7 ps
     - +67.5 ps
   * - Hold, sign-off (worst corner)
     - +12.4 ps
     - +14.6 ps
     - +14.0 ps
     - +13.7 ps
   * - IR drop, worst rail
     - 0.34%
     - 0.24%
     - 1.73%
     - 1.73%
   * - Power on the workload
     - 62.9 mW
     - 63.0 mW
     - 281.5 mW
     - 282.0 mW
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS

The top's setup is 20 ps lower than release 1.0's. Release 1.0's worst path
ended at the ``bm_last`` register. Revision B's runs from the ``bm_ready``
input, whose 470 ps budget counts from the mean clock arrival (273.7 ps),
through a hold delay cell (54.9 ps) to the enable of the output reader's clock
gate, whose clock pin the new tree reaches at 175.0 ps, 99 ps before the mean.
It keeps 67.5 ps against a 0 ps bar.

The overflow change's stages
----------------------------

``make lane-b-slack`` times the accumulate loop and the scan's stages at SS
in both lanes, after placement (wires estimated, ideal clocks) and after
routing (extracted, propagated clocks). The overflow test sits in the
accumulate loop, which stays at one cycle.

.. list-table::
   :header-rows: 1

   * - Stage (endpoints)
     - 1.0 placed
     - B placed
     - 1.0 routed
     - B routed
   * - Accumulate loop (``write_value``, ``sat_event``)
     - +97.7
     - +112.9
     - +122.8
     - +118.7
   * - Read data (``word_sum``, ``word_overflow``)
     - +89.1
     - +101.4
     - +104.0
     - +90.5
   * - Coverage (``covered``)
     - +253.1
     - +269.4
     - +225.1
     - +249.8
   * - Rule (``px_data``)
     - +227.1
     - +233.6
     - +365.5
     - +332.8
   * - Row carry (``row_base`` and overflow carries)
     - +159.2
     - +99.6
     - +92.9
     - +83.8

The loop does not bind. The lane's worst path, in both revisions, starts at
the ``swap`` input on its 471.5 ps port budget. No RTL change was needed, so
the patches of ``eco/`` and the ECO stay as they were.

Checks on revision B
--------------------

* ``signoff run signoff/rbc_lane_b.toml``: SIGNOFF PASS, 28 checks passed
  (the first run failed only ``record``, since the table had no row for the
  level yet; the second, with ``--record``, wrote the row).
* ``signoff run signoff/rbc_top_b.toml --record``: SIGNOFF PASS, 29 checks
  passed, ``levels`` on the revision B lane's run.
* ``make eq-lane-b``: the placed netlist is equivalent to the patched RTL
  with ``scan_en`` at 0.
* Own checks on revision B: flat timing func SS setup +57.5 ps and FF hold
  +13.8 ps, scan shift through all 19 top chains and the lane's four (381,
  380, 381, 380 flops), four-state runs of both levels, SLVT 0%, IR sum
  1.975% on VDD, outline 72.000 x 89.100 um in DEF and LEF, floorplan targets
  of both placed levels.
* ``make check-same-floorplan`` compares revision B's placed DEFs with release
  1.0's (die, rows, every pin with its layer, shape and place, each macro's
  place and orientation, regions and supply wiring) and the abstracts' size
  and pins. The lane kept all 593 items of its DEF and 580 of its LEF, the top
  all 849 of its DEF. ``make check-same-floorplan-case`` moves ``ev_credit`` one
  track east in a copy and sees the check fail on that pin.

Excerpt of the top's report::

  PASS  equiv        6 of 6 items passed, 37 s
  PASS  crossings    8 of 8 items passed, 39 s
  PASS  slack        42 of 42 items passed, 66 s
  PASS  clocks       16 of 16 items passed, 221 s
  PASS  lvs          7 of 7 items passed, 222 s
  PASS  ir           2 of 2 items passed, 388 s
  PASS  drc          3 of 3 items passed, 400 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rbc_top_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

* The 4.4 ps by which flat timing reads the top's worst path below the top's
  own run is the budget's reference, not a path fault (flat-gap).
* The release runs and the clean-clone run are in release-1.1.
