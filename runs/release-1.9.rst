Release 1.9
===========

Release 1.9 is commit 1f29e5c. It keeps STATUS.RULE_PENDING at 0 while a
CLEAR alone is on its way to the core in every top that release 1.8 left with
the fault: release 1.0's top, the ECO top and the tops of revisions B to F
(*Cardston-RBC plan*, STATUS mend). Revisions G and H and every lane are
unchanged. ``make signoff`` ran once in a fresh clone of 1f29e5c, beside the
project's sibling folders so that the sign-off's lock check could read its
reference, with an empty build folder and an empty home.

The change
----------

Release 1.8 had put ``rule_flight <= rule_dirty`` into revision G's tree
alone (run *release-1.8*). The same line is now eco/mend/rule_pending.patch,
which ``make mend-tree`` applies to a copy of the frozen sources. The design
descriptions of the seven tops take the mended APB register file from that
copy, and the frozen sources and the trees of revisions B and C stay as they
were.

Release 1.0's top was first laid out again on its own floorplan from the
mended synthesis. Its pin placer then put 214 of the 833 signal pins
elsewhere (64 of ``bm_data``, 55 of ``ev_data``, 32 of ``apb_prdata`` and the
rest of the APB and scan pins), since its choice follows the netlist, and
revisions B, C, D and F take their pins from that floorplan. The frozen top
is therefore still synthesized from the frozen sources and floorplanned
(``rbc_top_frozen``). Its floorplan DEF is byte-identical to release 1.8's,
and every top on release 1.0's outline, release 1.0's own among them, now
takes its pins from it.

Release 1.0's top and the tops of revisions B to E were then laid out again
from synthesis. The ECO top follows release 1.0's top, and its ECO stage
again changed no cell. Revision D's first new layout missed the memory derate
step (*Cardston-RBC plan*, Memory views), which release 1.8's D top had met:

.. list-table:: Revision D's top, FIFO read data to the crossbar at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Constraints' derate
     - Kit's ratio
     - Flow's routed setup
   * - Release 1.8
     - +148.4 ps
     - +25.5 ps
     - +23.2 ps
   * - Laid out again
     - +117.8 ps
     - −5.1 ps
     - +33.3 ps
   * - Setup repair at the kit's ratio
     - +202.6 ps
     - +79.7 ps
     - +22.5 ps

Revision D's setup repair now times the event FIFO and output buffer macros
at the kit's ratio (flow/rbc_top/revd.tcl). Every other step and sign-off keep
the constraints' derate.

Revision F's top keeps release 1.5's layout, on which revision G's metal
goes, and the rebuilt layout still matches the committed checksums (80
items). The signed-off F top (``rbc_top_f_mend``) is that layout with the
change in metal, by revision G's patch finder and ECO stage::

  Points that differ: 1
    register   u_apb_regs.rule_flight
  u_apb_regs.rule_flight
    new: (_08525_ & _08532_) | (_08071_ & _08532_)
    old: _08532_
      p0    OAI22x1  A1=1'b0, A2=_08532_, B1=_08525_, B2=_08071_
      p1    INVx1    A=p0
  Proof of the patched frozen netlist: 5419 of 5419 compare points equal to the patched synthesis
  Spare for p0: OAI22x1 spare_g01_7_oai22x1, 10.19 um from its target
  Spare for p1: INVx1 spare_g00_1_invx1, 11.66 um from its target
  Changed nets: 7, spares used: 2

F's sign-off configuration now has a ``[frozen]`` table against release
1.5's layout, as G's has, and its frozen check passed 16 of 16 items.

The STATUS bench runs on the RTL of all nine tops and passed seeds 1 to 3 on
each (1,081, 1,060 and 1,063 reads). On the sources of the seven mended tops
before the change, every seed fails on the RULE_PENDING rule alone, with 59,
53 and 55 errors, first at the fourth ``apb_pclk`` edge after a CLEAR.

Sign-off record
---------------

A first ``make signoff`` in a clean clone of 107fac9 gave release 1.0's top
SIGNOFF FAIL on the record alone, since the new layout moves two of its main
figures beyond 2% of runs/signoff.csv::

  fail cell_area_um2: 1803.2, recorded as 1747.3 (within 34.9)
  fail setup_slack_ns: 0.050754, recorded as 0.087706 (within 0.0189)

That run was stopped. Each changed top was then signed off once more in the
working build with ``--record``, one run at a time, and runs/signoff.csv took
their figures.

.. list-table:: Record rows before and after (runs/signoff.csv; setup and hold in ps, power in mW, cell area in um²)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Setup
     - Hold
     - Power
     - Cell area
     - Synthesized cells
     - Verdict with ``--record``
   * - ``rbc_top``
     - +87.7 → +50.8
     - +14.0 → +12.2
     - 281.45 → 281.78
     - 1,747.3 → 1,803.2
     - 7,113 → 7,118
     - PASS, 29 passed
   * - ``rbc_top_eco``
     - +87.7 → +50.8
     - +14.0 → +12.2
     - 281.89 → 282.22
     - 1,747.3 → 1,803.2
     - 7,113 → 7,118
     - OPEN (frozen, levels), 28 passed
   * - ``rbc_top_b``
     - +67.5 → +54.3
     - +13.7 → +13.2
     - 281.96 → 281.94
     - 1,739.0 → 1,777.8
     - 7,127 → 7,101
     - PASS, 29 passed
   * - ``rbc_top_c``
     - +56.8 → +81.3
     - +13.0 → +13.0
     - 194.57 → 194.92
     - 1,727.7 → 1,800.3
     - 7,117 → 7,136
     - PASS, 29 passed
   * - ``rbc_top_d``
     - +28.0 → +23.7
     - +10.1 → +13.1
     - 229.43 → 229.07
     - 1,885.8 → 1,832.6
     - 7,124 → 7,127
     - PASS, 29 passed
   * - ``rbc_top_e``
     - +55.4 → +63.7
     - +13.7 → +13.3
     - 195.07 → 195.12
     - 1,744.3 → 1,723.8
     - 7,258 → 7,125
     - PASS, 29 passed
   * - ``rbc_top_f``
     - +64.4
     - +12.2
     - 194.92
     - unchanged
     - 7,132 → 7,138 (mended sources)
     - PASS, 30 passed, frozen 16 of 16

Revision F's top changes only in its synthesized cells and wire length, since
sign-off now reads the mended synthesis and the seven rewired nets.

Release run
-----------

``make signoff`` in the clean clone of 1f29e5c with an empty home took
197 min 58 s, beside the CI run of 1f29e5c for part of its time. It ended
with exit 2 and ``signoff: a build, run or check failed``, because one own
check, revision C's hand-off timing, fails (below).

.. list-table:: make signoff
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Verdict
     - Open
   * - ``rbc_lane``, ``rbc_top``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - ``rbc_lane_eco``
     - SIGNOFF OPEN, 29 passed
     - goals: the ECO touches 5.68% of the lane's cells against 3%
   * - ``rbc_top_eco``
     - SIGNOFF OPEN, 29 passed
     - frozen: refused by the command (signoff 1.6d), since the ECO top equals
       its start; levels: the ECO lane is not signed off
   * - ``rbc_lane_b`` to ``rbc_lane_e``, ``rbc_top_b`` to ``rbc_top_e``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Rebuilt revision F against handoff/revf/checksums.txt
     - PASS, 80 items
     -
   * - ``rbc_lane_f``, ``rbc_top_f``
     - SIGNOFF PASS, 29 and 31 passed
     - the top's frozen check against release 1.5's layout among them
   * - ``rbc_lane_g``, ``rbc_top_g``
     - SIGNOFF PASS, 30 and 31 passed
     -
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed
     -
   * - Hand-off
     - 192 files as listed; eight of nine sets timed within 1.5 ps of sign-off
     - revc fails: ``FAIL handoff timing: revc rbc_top func FF setup: hand-off
       267.546 ps, sign-off 265.885 ps, +1.661 ps apart (tolerance 1.5 ps)``.
       Largest differences of the others: 0.650 (frozen, eco), 0.731 (revb),
       0.874 (revd), 0.532 (reve), 1.048 (revf), 1.231 (revg) and 1.231 ps
       (revh)
   * - Own checks
     - 77 passed, 1 failed (``handoff-timing``)
     - ``check-status-pending`` on all nine tops among those that passed;
       ``check-revh-mutants`` killed 16 of 17
   * - Memory derate
     - PASS, 17 levels, each lane level's misses matched by its pending row
     - the same margins as the working build's, line for line

Revision C's top, laid out again, has no register whose clock arrival stays
within 1.5 ps of the register nearest the mean at all three corners. The
reference that the generator picks is 1.66 ps off (its late arrival at FF),
and that moves the top's functional FF setup through a port by 1.661 ps. The
check stays as it is and the miss is listed (*Cardston-RBC integration*,
Constraints). Revision D's ``pclk`` reference, which was 1.68 ps off, is now
0.00 ps off on D's new clock tree.

The 145 layout files of the clean clone (synthesized and final netlists,
every stage's DEF, the SPEF and GDS) are byte-identical to those of the
working build in which the record runs and the release runs below were made,
and the 55 final files of the levels that release 1.9 leaves alone (every
lane, release 1.5's F top, G's and H's tops) are byte-identical to release
1.8's.

The release runs (``signoff run NAME.toml --release``) ran in the working
build, one after the other, once the clean clone's sign-off runs had ended:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_top``
     - SIGNOFF PASS, 30 passed (8 min 3 s): setup +50.8 ps, hold +12.2 ps,
       281.78 mW, 5,169 cycles
   * - ``rbc_top_f``
     - SIGNOFF PASS, 31 passed (7 min 57 s), frozen among them: setup
       +64.4 ps, hold +12.2 ps, 194.92 mW
   * - ``rbc_top_d``
     - SIGNOFF PASS, 30 passed (8 min 5 s): setup +23.7 ps, hold +13.1 ps at
       800 ps, 229.07 mW, 5,256 cycles
   * - ``rbc_top_c``
     - SIGNOFF PASS, 30 passed (8 min 43 s): setup +81.3 ps, hold +13.0 ps,
       194.92 mW
   * - ``rbc_top_b``
     - SIGNOFF PASS, 30 passed (8 min 51 s): setup +54.3 ps, hold +13.2 ps,
       281.94 mW
   * - ``rbc_top_e``
     - SIGNOFF PASS, 30 passed (7 min 9 s): setup +63.7 ps, hold +13.3 ps,
       195.12 mW

The ECO top cannot take a release run while its frozen check is refused.
Excerpt of release 1.0's top's release run::

  PASS  slack        42 of 42 items passed, 82 s
  PASS  bench        14 of 14 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 365 s
  PASS  ir           2 of 2 items passed, 454 s
  PASS  drc          3 of 3 items passed, 477 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The frozen check of ``rbc_top_eco`` was tried again with signoff 1.6d
(``--only frozen``) and was refused as before: ``frozen.start is the final
layout itself``.

``make own-check-cases`` in the working build of 5cb6d4e, whose layouts equal
the clone's: 54 passed, 0 failed (8 min 15 s). The STATUS bench fails on each
of the seven mended tops' sources before the mend on the RULE_PENDING rule
alone.

What was not checked
--------------------

- The STATUS bench runs on RTL. Revision F's mend in metal rests on the patch
  finder's proof (5,419 compare points) and on sign-off's equivalence and
  frozen checks. The equivalence checker gives no verdict at the top, as for
  revision G.
- The nets that revision F's ECO stage adds carry revision G's prefix
  (``revg_p0``, ``revg_p1``), because the stage names its nets so.
- The memory derate step's limits of run *memory-derate* hold as before.
