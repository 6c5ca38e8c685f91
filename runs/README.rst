Runs
====

Each row is a run that decided something. Slack is at the SS corner, in
picoseconds, with ideal clocks and placement parasitics until the clock tree
is built. Hold is the worst at SS or FF. Area is the placed core. A record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 9 9 9 9 8 20

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `lane-synthesis <lane-synthesis.rst>`_
     - e55d553
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,163 cells (P = 16)
   * - `lane-synthesis <lane-synthesis.rst>`_, P = 8
     - c38b5ba
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,170 cells
   * - `lane-place <lane-place.rst>`_
     - c38b5ba
     - placement
     - +97.9
     - 0
     - -25.3
     - not run
     - not run
     - 72.000 x 89.100 um, 55.0%
   * - `top-place-1 <top-place.rst>`_
     - 8664343
     - placement
     - -232.3
     - -7,329.6
     - -6.4
     - not run
     - not run
     - 323.712 x 148.500 um
   * - `top-place-2 <top-place.rst>`_
     - 4c33d10
     - placement
     - +65.3
     - 0
     - -1.0
     - not run
     - not run
     - 323.712 x 147.960 um, strip 31.2%
   * - `lane-signoff-1 <lane-signoff-1.rst>`_
     - c26fa93
     - GDS, sign-off
     - +93.1
     - 0
     - +12.3
     - 0
     - 0
     - 72.000 x 89.100 um, 57.2%, IR 0.93%
   * - `lane-signoff-2 <lane-signoff-2.rst>`_
     - 62afd34
     - GDS, sign-off PASS
     - +92.9
     - 0
     - +12.4
     - 0
     - 0
     - 72.000 x 89.100 um, 57.1%, IR 0.34%
   * - `top-route <top-route.rst>`_
     - 0c20ebe
     - GDS
     - +57.1
     - 0
     - +13.3
     - 0
     - 0
     - 327.168 x 147.960 um
   * - `top-signoff <top-signoff.rst>`_
     - 6d5b4de
     - sign-off OPEN (IR)
     - +64.5
     - 0
     - +12.6
     - 0
     - 0
     - 327.168 x 147.960 um, 66.7%, IR 9.02%
   * - `top-ir <top-ir.rst>`_, probes base to mesh3
     - 6d5b4de layout
     - drop probe, grid rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 9.02% to 1.74% (worst net)
   * - `top-ir <top-ir.rst>`_
     - 008f559
     - GDS, sign-off (pending row left)
     - +87.7
     - 0
     - +14.0
     - 0
     - 0
     - 327.168 x 147.960 um, IR 1.73% VDD, 1.54% VSS
   * - `eco-sizing <eco-sizing.rst>`_
     - 4ebe743
     - synthesis of the patched lane
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 421 cells touched against 229 (3%)
   * - `closure-signoff <closure-signoff.rst>`_
     - 670c13e
     - GDS, sign-off PASS at both levels
     - +87.7
     - 0
     - +12.4
     - 0
     - 0
     - top IR 1.73%, lane 0.34%, sum 2.07%
   * - `lane-eco <lane-eco.rst>`_
     - d2c524e and stage files
     - ECO to GDS, sign-off OPEN (touched share)
     - +45.6
     - 0
     - +12.9
     - 0
     - 0
     - 435 cells added, 5.68% of 7,654; IR 0.34%
   * - `top-eco <top-eco.rst>`_
     - 371113b
     - ECO views at the top, sign-off (frozen tool row, levels open)
     - +87.7
     - 0
     - +14.0
     - 0
     - 0
     - no top cell changed; IR 1.734%, sum 2.070%; flat +24.2 ps
   * - `eco-signoff <eco-signoff.rst>`_
     - 371113b
     - GDS, sign-off of four levels
     - +45.6
     - 0
     - +12.4
     - 0
     - 0
     - frozen PASS and PASS, ECO OPEN and OPEN
   * - `release-1.0 <release-1.0.rst>`_
     - 371113b
     - release runs of four levels
     - +45.6
     - 0
     - +12.4
     - 0
     - 0
     - frozen PASS and PASS, ECO FAIL and FAIL (touched share, frozen)
   * - `revision-b <revision-b.rst>`_
     - 87c92b1
     - revision B to GDS, sign-off PASS at both levels
     - +67.5
     - 0
     - +13.7
     - 0
     - 0
     - lane 58.1%, IR 0.24%; top IR 1.73%, sum 1.975%; flat +57.5 ps
   * - `flat-gap <flat-gap.rst>`_
     - 956da7e and 97e4f64 builds
     - flat timing against each level's own run
     - +24.2 (ECO flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - gap is extraction (21.4 ps ECO) and budget reference
   * - `handoff-timing <handoff-timing.rst>`_
     - ebd4e00 with the hand-off scripts
     - hand-off sets timed from their own files
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72 slacks within 1.0 ps of sign-off (largest 0.73 ps)
   * - `release-1.1 <release-1.1.rst>`_
     - 9a21d9b
     - make signoff from a clean clone, release runs of revision B
     - +67.5
     - 0
     - +13.7
     - 0
     - 0
     - revision B PASS and PASS (release), own checks 24 of 24
   * - `revision-c <revision-c.rst>`_
     - 7b55ee3 build, reports from d151de3
     - revision C to GDS, sign-off PASS at both levels
     - +56.8
     - 0
     - +10.1
     - 0
     - 0
     - lane 42.88 mW, top 194.57 mW; IR sum 1.458%; flat +52.7 ps
   * - `release-1.2 <release-1.2.rst>`_
     - 3ccedf3
     - make signoff from a clean clone, release runs of revision C
     - +56.8
     - 0
     - +10.1
     - 0
     - 0
     - six levels PASS, revision C PASS and PASS (release), own checks 31 of 31
   * - `revision-d <revision-d.rst>`_, first run
     - 2d15ef0 scripts, SLVT pass alone at both levels
     - revision D to GDS
     - +9.1 (lane +34.2); placed -66.9 in the flow's view
     - 0
     - +11.2
     - 0
     - 0
     - top placed func -5.3 ps, after the tree -41.6 ps; SLVT lane 1.6%
   * - `revision-d <revision-d.rst>`_
     - 54c9d5e
     - revision D to GDS, sign-off lane PASS, top OPEN (goals)
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - lane 50.51 mW, top 229.43 mW; IR sum 1.710%; flat +32.4 ps; SLVT 1.6% and 0.2%
   * - `release-1.3 <release-1.3.rst>`_
     - 15e9173
     - make signoff from a clean clone, release runs of revision D
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - seven levels PASS, ECO OPEN and OPEN, ``rbc_top_d`` OPEN (goals); release lane D PASS, top D FAIL (goals); own checks 38 of 38
   * - `release-1.3.1 <release-1.3.1.rst>`_
     - 5ce568c
     - make signoff from a clean clone with the corrected lock, release run of ``rbc_top_d``
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - eight levels PASS, ECO OPEN and OPEN; ``rbc_top_d`` PASS with 5,256 whole-run cycles
   * - `revision-e <revision-e.rst>`_, read-pin region at 50% and 30%
     - 2d3fe69 scripts, region fill 0.5 and 0.3
     - revision E lane to global route
     - n/a
     - n/a
     - n/a
     - lane 4 tracks
     - 118 and 205
     - the router stopped in the bank channels around the region
   * - `revision-e <revision-e.rst>`_
     - 325fc30
     - revision E to GDS, sign-off PASS at both levels
     - +55.4 (lane +77.9)
     - 0
     - +12.8
     - lane 8 tracks, top 0
     - 0
     - lane 36.864 x 179.820 um at 51.9%; top 186.624 x 238.680 um, 44,543 um2; 42.95 and 195.07 mW; IR sum 1.754%; flat +66.9 ps
   * - `release-1.4 <release-1.4.rst>`_
     - 8c96d21
     - make signoff from a clean clone, release runs of revision E
     - +55.4 (lane +77.9)
     - 0
     - +12.8
     - 0
     - 0
     - ten levels PASS, ECO OPEN and OPEN; release lane E and top E PASS; own checks 47 of 47; 103 files of the earlier levels byte-identical
   * - `revision-f <revision-f.rst>`_, greedy cover alone
     - flow of 3f87e9c without reverse delete and spread
     - revision F to GDS, sign-off of both levels without record rows
     - +42.6 (lane +80.5)
     - 0
     - +9.5
     - 0
     - 0
     - 13 lane groups (three beside earlier ones), 19 top groups; top FAIL on ``levels`` and ``record`` only
   * - `revision-f <revision-f.rst>`_
     - 3f87e9c
     - revision F to GDS, sign-off PASS at both levels
     - +64.4 (lane +86.9)
     - 0
     - +12.2
     - 0
     - 0
     - 12 lane and 21 top groups, worst register 19.63 and 18.85 um from a group; 42.87 and 194.92 mW; IR sum 1.542%; flat +65.2 ps
   * - `release-1.5 <release-1.5.rst>`_
     - 42725fc
     - make signoff from a clean clone, release runs of revision F
     - +64.4 (lane +86.9)
     - 0
     - +12.2
     - 0
     - 0
     - twelve levels PASS, ECO OPEN and OPEN; rebuilt F equal to its checksums; release lane F and top F PASS; own checks 57 of 57, cases 28 of 28; 125 files of the earlier levels byte-identical
   * - `revision-g <revision-g.rst>`_
     - 1f9ae19
     - revision G by metal on F's final databases, sign-off PASS at both levels
     - +64.4 (lane +86.9)
     - 0
     - +12.2
     - 0
     - 0
     - lane 1 spare gate, top 11; 0 cells added, removed, moved or resized; 5 and 32 nets rerouted; masks M1 to M4 and V1 to V3; flat +64.9 ps
   * - `release-1.6 <release-1.6.rst>`_
     - 3cae6ad
     - make signoff from a clean clone, release runs of revision G
     - +64.4 (lane +86.9)
     - 0
     - +12.2
     - 0
     - 0
     - fourteen levels PASS, ECO OPEN and OPEN; rebuilt F equal to its checksums; release lane G and top G PASS; own checks 66 of 66, cases 40 of 40; 149 files of the earlier levels byte-identical
   * - `revision-h <revision-h.rst>`_
     - 1a6f8eb
     - revision H's top to GDS with revision G's lane, sign-off PASS
     - +21.3
     - 0
     - +8.4
     - 0
     - 0
     - die 327.168 x 128.790 um, 42,136 um2; 18 spare groups, worst register 17.23 um; 199.87 mW; IR sum 1.647%; flat +31.5 ps
   * - `release-1.7 <release-1.7.rst>`_
     - 96fff62
     - make signoff from a clean clone, release run of revision H
     - +21.3 (lane +86.9)
     - 0
     - +8.4
     - 0
     - 0
     - fifteen levels PASS, ECO OPEN and OPEN; rebuilt F equal to its checksums; release top H PASS; own checks 76 of 76, cases 51 of 51; 164 of 167 files of the earlier levels byte-identical, 3 changed by the pin-order finding alone
   * - `release-1.7.1 <release-1.7.1.rst>`_
     - a9477a3
     - make signoff from a clean clone, release run of revision H, output buffer unit bench
     - +21.3 (lane +86.9)
     - 0
     - +8.4
     - 0
     - 0
     - fifteen levels PASS, ECO OPEN and OPEN; release top H PASS; own checks 77 of 77, cases 52 of 52; 177 layout files byte-identical to release 1.7; hand-made mutants of H 16 of 17 killed
   * - `memory-derate <memory-derate.rst>`_
     - d7b6f21
     - routed levels timed again with the memories derated like the kit's flip-flops
     - lane G −42.1, top G +94.7, top H +1.9 (memory paths)
     - n/a
     - n/a
     - n/a
     - n/a
     - every lane level misses at SS from its bank read pins (listed), every top keeps its memory paths
   * - `release-1.8 <release-1.8.rst>`_
     - 44af749
     - make signoff from a clean clone, release runs of tops G and H, STATUS mend, CI early checks at every level
     - +19.3 (top H), +64.4 (top G)
     - 0
     - +12.2
     - 0
     - 0
     - fifteen levels PASS, ECO OPEN and OPEN; release runs of tops G and H PASS; 197 layout files equal to the working build's; hand-off 192 files, every set within 1.5 ps; own checks 78 of 78, cases 54 of 54; memory derate PASS
   * - `release-1.9 <release-1.9.rst>`_
     - 1f29e5c
     - make signoff from a clean clone, STATUS mend in every top, release runs of six changed tops
     - +50.8 (top 1.0), +23.7 (top D, 800 ps)
     - 0
     - +12.2
     - 0
     - 0
     - fifteen levels PASS, ECO OPEN and OPEN; release runs of tops 1.0 and B to F PASS; 145 layout files equal to the working build's, 55 of the unchanged levels equal to release 1.8's; hand-off 192 files, revc 1.661 ps over 1.5 ps (open); own checks 77 of 78, cases 54 of 54; memory derate PASS
   * - `revc-reference <revc-reference.rst>`_
     - c755cb3
     - ECO on revision C's routed top: the head gate in LVT
     - +81.3 (top C)
     - 0
     - +13.0
     - 0
     - 0
     - top C SIGNOFF PASS; hand-off revc within 0.600 ps, reference 0.757 ps off (1.661 before); flat +68.8 and +13.0; memory paths at the kit's ratio +76.1
   * - `release-1.9.1 <release-1.9.1.rst>`_
     - c755cb3
     - make signoff from a clean clone, revision C's top with its ECO, release run of top C
     - +81.3 (top C)
     - 0
     - +13.0
     - 0
     - 0
     - fifteen levels PASS, ECO OPEN and OPEN; release run of top C PASS; 149 layout files equal to the working build's, 144 equal to release 1.9's; hand-off 192 files, every set within 1.5 ps (revc 0.600); own checks 78 of 78, cases 54 of 54; memory derate PASS

Status
------

Closed:

- the specification (*Cardston-RBC interface*, with the overflow change), the
  plan (*Cardston-RBC plan*, with revision B) and the review record
  (*Cardston-RBC design review*);
- the reference model, the RTL and both testbenches;
- release 1.0's levels, routed with GDS and signed off, with the top's supply
  mesh designed for the chip's bumps (run *top-ir*);
- the overflow change as patches in eco/ with its tests, laid into the
  signed-off lane by ``make lane-eco``;
- revision B, the same change in a full implementation, signed off at both
  levels (run *revision-b*);
- the hand-off views of all three designs with standalone SDCs, timed from the
  hand-off files alone within 1.0 ps of the sign-off (``make handoff``,
  ``make handoff-timing``, *Cardston-RBC integration*);
- the project's own checks on all three designs, each seen to fail on its own
  bad input (*Cardston-RBC verification*, Own checks);
- revision C, memory clock gating for power, signed off at both levels with
  the lane at 42.88 mW and the top at 194.57 mW on the workload (run
  *revision-c*), released as 1.2 at commit 3ccedf3 (run *release-1.2*);
- revision D at 800 ps, signed off at both levels (runs *revision-d* and
  *release-1.3.1*), released as 1.3 at commit 15e9173 and, with the corrected
  whole-run cycle goal, as 1.3.1 at commit 5ce568c;
- revision E, revision C laid out again in the 200 x 240 um slot, signed off
  at both levels (run *revision-e*), released as 1.4 at commit 8c96d21 (run
  *release-1.4*);
- revision F, revision C with spare cell groups for metal-only changes,
  signed off at both levels (run *revision-f*), released as 1.5 at commit
  42725fc (run *release-1.5*);
- revision G, the saturation count, the read-only write error and ID
  0x5242_4302 made in metal on revision F's layout with 1 spare gate in the
  lane and 11 at the top, signed off at both levels (run *revision-g*),
  released as 1.6 at commit 3cae6ad (run *release-1.6*);
- revision H, revision G's top with the output buffer in eight register files
  on a die 12.96% smaller, with revision G's lane, signed off (run
  *revision-h*), released as 1.7 at commit 96fff62 (run *release-1.7*);
- revision H's output buffer unit bench, with the hand-made mutants run on
  both benches, released with the measured ``pclk`` reference cause as 1.7.1
  at commit a9477a3 (run *release-1.7.1*);
- STATUS.RULE_PENDING kept at 0 on a CLEAR alone in revisions G (in metal,
  13 spare gates at the top) and H (its top laid out again), with a bench of
  its own, the memory paths of every level timed with the kit-ratio derate,
  and the early check of every level in CI, released as 1.8 at commit
  44af749 (runs *memory-derate* and *release-1.8*);
- STATUS.RULE_PENDING kept at 0 on a CLEAR alone in every top: release 1.0's
  top and the tops of revisions B to E laid out again, the ECO top on release
  1.0's new top, and revision F's top changed in metal on release 1.5's layout
  with 2 spare gates, with the STATUS bench on all nine tops, released as 1.9
  at commit 1f29e5c (run *release-1.9*);
- hand-off set ``revc`` timed within 1.5 ps of the sign-off again, with
  revision C's head gate set in LVT by an ECO on its routed top (run
  *revc-reference*), released as 1.9.1 at commit c755cb3 (run
  *release-1.9.1*).

The RTL freeze is commit 6d5b4de. The lane outline that joins the limits is
72.000 x 89.100 um (6,415.2 um2), which is 51.8% utilization of the first
synthesized area (run *lane-place*). It is recorded in
flow/rbc_lane/config.tcl and checked by ``make check-outline``.

Both levels came out far smaller than planned (lane 5,987 cells against
22,000, top 7,113 against 11,000), with the larger of the two allowed pixel
rates. The lane outline follows the real area, and nothing was added to reach
the planned size.

Release 1.1 (commit 9a21d9b) holds revision B: the frozen RTL, model and
benches with the patches of eco/ applied, synthesized, placed, routed and
signed off from scratch in release 1.0's floorplan (levels ``rbc_lane_b`` and
``rbc_top_b``). Its outline, pins, macro placement and supply grid are release
1.0's at both levels (``make check-same-floorplan``), so nothing changes at the
pins. The same checkout still builds release 1.0's levels and its ECO, and
``make signoff`` in the clean clone of 9a21d9b gave the same verdicts and
figures for them as before (frozen PASS and PASS, ECO OPEN and OPEN, run
*release-1.1*).

The ECO design keeps the figures that release 1.0 recorded (run
*eco-signoff*). The 21 ps between the ECO lane's own setup (+45.6 ps) and its
flat timing (+24.2 ps) is the layout flow's extraction, which the flat check
reads, against the sign-off's (run *flat-gap*).

The drop at the bumps does not depend on where the top's grid meets the points
at which the analysis feeds the lanes' and memories' current. With the lane
and memory grids moved by half their pitch the probe read 1.57% on VDD and
1.74% on VSS, against 1.74% and 1.55% aligned (run *top-ir*).

Every lane level has a row in signoff/pending for its memory paths at the
kit-ratio derate (run *memory-derate*): revision G's lane misses by 42.1 ps
on the scan sums and read data and by 38.1 ps on the accumulate loop, and
closing it needs a new lane layout timed with that derate.

Two more items stay open in signoff/pending, both on release 1.0's ECO and
unchanged:

- the ECO's touched share, 5.68% against 3%, whose floor is the 128 cells that
  find a -8 in a chunk's 64 nibbles, a gate in front of each of the 64
  coverage registers and 60 flops that carry the first overflow to the
  coverage stage (run *eco-sizing*);
- the frozen check of the ECO top, which the command still refuses on a layout
  equal to its start. It was tried again with signoff 1.6d for releases 1.8,
  1.9 and 1.9.1, with the same refusal, and ``make check-top-eco-unchanged`` stands
  in.

Revision D's top was SIGNOFF OPEN in release 1.3 on its whole-run cycle
goal, which the locked limits then held at revision C's 5,169 cycles. The
corrected lock holds it at 5,256, and release 1.3.1 signs it off (run
*release-1.3.1*).

Of revisions B to E only the mutant survivors listed in *Cardston-RBC
verification*, Mutants, are open.

Revision H's top has no row in signoff/pending. Of its hand-made mutants one
survives, ``write_without_valid``, which is equivalent under the lane ports'
rule now that the output buffer has a unit bench of its own (*Cardston-RBC
verification*, Revision H). Its hand-off set's reference registers are
1.00 ps off on ``clk`` and 1.36 ps on ``pclk`` in run *release-1.9*, but
the integration notes (Constraints, Revision H) still give the figures of
revision H's first layout (run *revision-h*, ``pclk`` 4.19 ps), and their
account of it has not been redone for the top laid out again in release 1.8.
Its memories' power and read timing rest on the kit's abstract views.
