Release 1.7.1
=============

Release 1.7.1 is commit a9477a3. It changes no design. It adds a unit bench of
revision H's output buffer, runs revision H's hand-made mutants on both that
bench and the locked top bench, measures the cause of the ``pclk`` reference
offsets of hand-off sets ``revd`` and ``revh``, and shortens the README.
``make signoff`` ran once in a fresh clone of that commit, beside the
project's sibling folders so that the sign-off's lock check could read its
reference, with an empty build folder and an empty home. The commits after
a9477a3 change documents and run records only.

Output buffer bench
-------------------

tests/revh_buffer_tb.sv tests ``rbc_out_asm`` with its eight register files
and their clock gates, and ``rbc_out_read``, on the rules of *Cardston-RBC
plan*, Revision H (*Cardston-RBC verification*, Revision H). It was written
from the plan and *Cardston-RBC interface*, not from the RTL.

.. list-table:: make check-revh-buffer and its case (working build and CI)
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make check-revh-buffer``
     - seeds 1, 2 and 3 pass in 7,378, 7,504 and 7,451 cycles (about 30 tiles
       each, with gaps, stalls and two resets in the middle of a tile), 2 s
   * - ``make check-revh-buffer-case``
     - every read clock gate held open: each seed ends in ``BENCH FAIL`` on
       ``read clock of file (0, 0) pulsed without its read enable`` (cycle
       2) and on no other rule, as it must

.. list-table:: make check-revh-mutants, 17 hand-made mutants
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mutant
     - Release 1.7, top bench
     - Top bench
     - Unit bench
   * - 14 mutants killed in release 1.7
     - killed
     - as before
     - 3 of 3 each
   * - ``tile_written_early``
     - survived
     - 0 of 12
     - 3 of 3, killed
   * - ``read_gate_open``
     - survived
     - 0 of 12
     - 3 of 3, killed
   * - ``write_without_valid``
     - survived
     - 0 of 12
     - 0 of 3, equivalent under *Cardston-RBC interface*, Lane operation

The check kills 16 of 17 where release 1.7 killed 14, and
tests/revh_mutants_survivors.txt lists ``write_without_valid`` alone, with its
reason. Both benches run every mutant in 73 s on eight jobs, and ``make
check-revh-mutants-case`` still fails as it should. The unit bench does not
check the cycle of ``tile_written`` itself, the cycle of ``tile_sent``,
``scan_en`` high or P = 8, and a beat offered in the cycle of a reset is not
counted, because the interface leaves open whether it is taken.

pclk references
---------------

``make handoff-references-revh`` and ``make handoff-references-revd`` time
the set's top one corner a session and group each clock's registers by the
clock gate above them. They give the same offsets as the standalone SDCs'
comments (4.195 ps at H, 1.675 ps at D), which are written in one session with
all three corners, so that session is not the cause. The best single register
of each set is the reference already chosen::

  Set revh, clock pclk: 181 registers, reference u_apb_regs.copy[83]$_DFF_P_/CLK
    behind u_apb_regs.u_copy_gate.u_icg     96    116.52,   139.32     86.15,   102.26     69.39,    81.70
    ungated                                 85    122.05,   140.70     91.48,   105.17     74.74,    85.63
    SS: mean 129.54 ps, nearest u_apb_regs.copy[83]$_DFF_P_/CLK (behind u_apb_regs.u_copy_gate.u_icg), reference +0.000 ps early, +0.000 ps late
    TT: mean 96.14 ps, nearest u_apb_regs.apb_prdata[14]$_DFFE_PP_/CLK (ungated), reference -4.195 ps early, -1.255 ps late
    FF: mean 77.72 ps, nearest u_apb_regs.apb_prdata[14]$_DFFE_PP_/CLK (ungated), reference -4.010 ps early, -2.088 ps late
    Largest offset: reference 4.195 ps; best single register u_apb_regs.copy[83]$_DFF_P_/CLK 4.195 ps; tolerance 1.5 ps

The 96 snapshot copy registers sit behind their clock gate, one cell more
than the other ``pclk`` registers and on smaller buffers. Below the root
buffer, ``copy[83]`` is reached through three ``BUFx12f`` of fanout 1, the
gate and a leaf ``BUFx12f``, and ``apb_prdata[14]`` through four ``BUFx24``. Their early arrival leads by 5.3 to 5.5 ps and their late arrival
by 1.4 to 3.9 ps, so the register nearest the mean is gated at SS and ungated
at TT and FF. Revision D has the same two groups, 2.6 to 3.3 ps apart on the
early edge and 0.9 to 3.1 ps on the late one. A reference within 1.5 ps at
every corner would need a new ``pclk`` tree in both signed-off tops, so the
offsets stay listed, with the cause in *Cardston-RBC integration*,
Constraints, and set ``revh`` is unchanged.

Release run
-----------

``make signoff`` took 126 min 6 s and ended with exit 0. Then ``signoff run
signoff/rbc_top_h.toml --release`` ran in the same clone, with ``make
own-check-cases`` beside it.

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
     - largest differences as in release 1.7: 0.578 (frozen, eco), 0.731
       (revb), 1.294 (revc), 0.517 (revd), 0.440 (reve), 1.048 (revf), 1.231
       (revg) and 1.231 ps (revh)
   * - Own checks
     - 77 passed, 0 failed
     - the new check is ``check-revh-buffer``; ``check-revh-mutants`` killed
       16 of 17

Every level rebuilds as release 1.7 built it. The 177 layout files compared
(synthesized netlists, every stage's DEF, final netlists, SPEF and GDS, the
lanes' views, the spare records and revision G's patches, revision H's ten
files among them) are byte-identical by ``sha256sum``. Of the 192 hand-off
files, 141 are byte-identical, and the other 51, the sets' SPEFs, differ only
in their ``*DATE`` line, the time of extraction. Set ``revh`` is therefore
unchanged apart from that line.

.. list-table:: Release run
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Release verdict
   * - ``rbc_top_h``
     - SIGNOFF PASS, 30 passed (5 min 6 s): setup +21.3 ps, hold +8.4 ps,
       199.87 mW, die 42,136 um², 5,169 cycles, as in release 1.7

Excerpt of the release run::

  PASS  equiv        6 of 6 items passed, 31 s
  PASS  slack        42 of 42 items passed, 40 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  power        4 of 4 items passed, 180 s
  PASS  ir           2 of 2 items passed, 272 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rbc_top_h: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make own-check-cases`` in the same clone: 52 passed, 0 failed (4 min 12 s),
each check failing on its bad input as it should, the unit bench's case
among them.

The frozen check of ``rbc_top_eco`` was tried again in this release with
signoff 1.6d (``signoff run signoff/rbc_top_eco.toml --only frozen``) and was
refused as before: ``frozen.start is the final layout itself``.

CI: a clean clone of a9477a3 with an empty home ran ``.ci/run`` beside the
release run and passed 40 of 40 steps in 12 min 28 s, the unit bench and its
case among them. A clean clone of 18d78ab, the commit that records this
release, passed the same 40 steps in 9 min 17 s.
