Release 1.8
===========

Release 1.8 is commit 44af749, with the CI script of 9ae08ef, which changes
nothing that ``make signoff`` runs. It keeps STATUS.RULE_PENDING at 0 while a
CLEAR alone is on its way to the core in revisions G and H, adds a bench of
its own for STATUS, times every level's memory paths with a derate taken from
the kit (run *memory-derate*), and runs the early sign-off check at every level
in CI. ``make signoff`` ran once in a fresh clone of 44af749, beside the
project's sibling folders so that the sign-off's lock check could read its
reference, with an empty build folder and an empty home. The commits after
9ae08ef change documents and run records only.

RULE_PENDING on a CLEAR
-----------------------

A CTRL write with bit 0 at 1 and no RULE write set RULE_PENDING for three
reads: back to back after the write, reads that completed 2, 3 to 5 and 6
``apb_pclk`` edges later returned 0x5, 0x7 and 0x1. In ``rbc_apb_regs`` the
register ``rule_flight`` was loaded with 1 at every start of a transfer, and
a clear alone starts one too. It now takes ``rule_dirty``
(eco/revg/rule_pending.patch, in revision G's tree, which revision H's
inherits), so such reads return 0x5 and then 0x1.

Revision G's top takes the change in metal. The patch finder compared revision
F's final netlist with the patched synthesis and found four registers whose
next state differs, ``rule_flight`` among them, and built it from two more
spare gates::

  Points that differ: 4
    register   u_apb_regs.apb_prdata[0]
    register   u_apb_regs.apb_prdata[1]
    register   u_apb_regs.apb_pslverr
    register   u_apb_regs.rule_flight
  u_apb_regs.rule_flight
    new: (_08525_ & _08532_) | (_08071_ & _08532_)
    old: _08532_
      p11   AOI22x1  A1=_08532_, A2=_08525_, B1=_08532_, B2=_08071_
      p12   INVx1    A=p11
  Gates: 13; rewired register pins: 4, ports: 0
  Proof of the patched frozen netlist: 5419 of 5419 compare points equal to the patched synthesis

The ECO stage took the AOI22 from group g09, 35.5 um from its target, since
the groups beside the APB registers had no free AOI22 left, and routed 38
changed nets on M2 to M4. The masks that differ from F's are still M1 to M4
and V1 to V3. Revision H's top was laid out again from its synthesis, which
has 6,331 cells against 6,365.

tests/status_pending_tb.sv reads STATUS on the whole top RTL at the top's
ports (*Cardston-RBC verification*, STATUS bench). On revisions G and H it
passes seeds 1 to 3 (1,081, 1,060 and 1,063 reads). On revision C's top, which
keeps the old code, every seed fails on the rule alone, first at the fourth
edge after a CLEAR::

  ERROR: ... a/back-to-back: STATUS 0x00000007 at +4 (pclk cycle 53): RULE_PENDING set with no RULE write or reset since it read 0

Release 1.0, the ECO levels and revisions B to F are kept as their releases
built them. Revision F must rebuild to its checksums, since revision G is made
on it, and the others' sets are not the ones that a chip takes now
(*Cardston-RBC integration*). They keep the fault.

Early checks in CI
------------------

CI ran ``signoff run --early`` on eight levels. It now runs it on all
seventeen: revision F's top on its placed DEF and revision G's lane on its
final DEF, both of which CI builds for revision H's top, and on their
synthesized netlists the tops of revisions B to E, revision G's top and both
ECO levels. The lanes of revisions B to E are laid out to their views first,
by one ``make -j4`` call, since each top's synthesis reads its lane's slow
view, and the ten early checks that follow revision H's placement run side by
side. Every one gave SIGNOFF PARTIAL with its checks passed.

Release run
-----------

``make signoff`` in the clean clone of 44af749 with an empty home took 220 min 47 s and ended with exit 0, beside the two CI runs below for
part of its time.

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
   * - ``rbc_lane_b`` to ``rbc_lane_f``, ``rbc_top_b`` to ``rbc_top_f``
     - SIGNOFF PASS, 29 and 30 passed
     -
   * - Rebuilt revision F against handoff/revf/checksums.txt
     - PASS, 80 items
     -
   * - ``rbc_lane_g``, ``rbc_top_g``
     - SIGNOFF PASS, 30 and 31 passed
     -
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed
     -
   * - Hand-off
     - 192 files as listed, nine sets timed within 1.5 ps of sign-off
     - largest differences: 0.578 (frozen, eco), 0.731 (revb), 1.294 (revc),
       0.517 (revd), 0.440 (reve), 1.048 (revf), 1.231 (revg) and 1.231 ps
       (revh)
   * - Own checks
     - 78 passed, 0 failed
     - the new check is ``check-status-pending``; ``check-revh-mutants``
       killed 16 of 17
   * - Memory derate
     - PASS, 17 levels, each lane level's misses matched by its pending row
     - the same margins as run *memory-derate*, line for line

The pending rows ``memory_derate.LEVEL`` are the project's own, so the
command reads none of them. The 197 layout files of the clean clone
(synthesized and final netlists, every stage's DEF, SPEF, GDS and the lanes'
views) are byte-identical to those of the working build in which the run
*memory-derate* and the release runs below were made.

.. list-table:: Production levels in the clean clone
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``rbc_lane_g``
     - ``rbc_top_g``
     - ``rbc_top_h``
   * - Setup at SS (estimate)
     - +86.9 ps
     - +64.4 ps, flat +64.9 ps
     - +19.3 ps, flat +29.7 ps (release 1.7: +21.3 ps)
   * - Hold at SS and FF (estimate)
     - +14.6 ps
     - +12.2 ps, flat +11.3 ps
     - +12.8 ps, flat +10.7 ps (release 1.7: +8.4 ps)
   * - Power on the workload (estimate)
     - 42.87 mW
     - 194.92 mW
     - 199.94 mW (199.87 mW)
   * - Synthesized cells
     - 6,420
     - 7,122 (7,109)
     - 6,331 (6,365)
   * - Static IR drop, sum
     - 0.31%
     - 1.26%, 1.54%
     - 1.36%, 1.65%

Revision H's worst setup path is still from ``bm_ready`` to a read clock
gate's enable, now lane 0's first file. The flat figures come from ``make
check-flat-timing-g`` and ``check-flat-timing-h`` in the working build.

The release runs (``signoff run NAME.toml --release``) ran in the working
build, one after the other, once the clean clone's sign-off runs had ended,
on layouts that the comparison above shows equal to the clone's:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed (10 min 7 s): setup +19.3 ps, hold +12.8 ps,
       199.94 mW, die 42,136 um², 5,169 cycles
   * - ``rbc_top_g``
     - SIGNOFF PASS, 31 passed (11 min 57 s): setup +64.4 ps, hold +12.2 ps,
       194.92 mW, 5,169 cycles

Excerpt of revision H's release run::

  PASS  slack        42 of 42 items passed, 68 s
  PASS  bench        16 of 16 items passed, 278 s
  PASS  ir           2 of 2 items passed, 561 s
  PASS  mutants      2 of 2 items passed, 572 s
  PASS  drc          3 of 3 items passed, 601 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rbc_top_h: 30 passed; not applicable: frozen, antenna, rebuilt, faults



``make own-check-cases`` in the clean clone, after ``make signoff``: 54
passed, 0 failed (7 min 7 s), each check failing on its bad input as it
should. Revision C's top fails the STATUS bench on the RULE_PENDING rule
alone, and the pending list without its ``memory_derate`` rows fails the
memory derate's match on ``memory_derate.rbc_lane``.

The frozen check of ``rbc_top_eco`` was tried again with signoff 1.6d
(``--only frozen``) and was refused as before: ``frozen.start is the final
layout itself``.

Memory derate
-------------

``make memory-derate``, the last step of ``make signoff``, gave every
margin of run *memory-derate* again, line for line, and matched each lane
level's misses with its row in signoff/pending.

CI
--

A clean clone of 44af749 with an empty home ran ``.ci/run`` beside the
release run and passed 52 of 52 steps in 28 min 8 s, the STATUS bench, its
case and the new early checks among them. With the ten early checks after
revision H's placement side by side, a clean clone of 9ae08ef passed the same
52 steps in 24 min 54 s, also beside the release run. There the early checks
took about 2 min together against about 7 min one after another, and the
function checks, which run beside the layout steps, took 24 min 27 s and set
the length. On an idle machine, a clean clone of 75923fd, the commit that
records this release, passed the same 52 steps in 15 min 2 s.
