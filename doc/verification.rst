Cardston-RBC verification
=========================

Each level is tested at the RTL by a self-checking testbench against the
reference model (tb/rbc_lane_tb.sv, tb/rbc_top_tb.sv, model/rbc_model.sv),
with behavioural models of the memory macros in tb/macros/. The sign-off
command runs both benches and scores them by line and branch coverage and by
mutants of the RTL, against the locked limits in signoff/. On top of the
sign-off, the project runs its own checks on the layouts and the hand-off
views.

Continuous integration
----------------------

``make ci`` lays out the sources of revisions B, C, G and H first (``make
eco-tree``, ``revc-tree``, ``revg-tree``, ``revh-tree``), runs revision H's
output buffer bench and its case (``make check-revh-buffer``, ``make
check-revh-buffer-case``) and the STATUS bench and its case (``make
check-status-pending``, ``make check-status-pending-case``), then runs the
steps below and closes with a count of passed and failed steps. The function checks
only read the sources, so they run beside the layout steps and their counts
join the others at the end:

- the sign-off command's lock, design, bench, coverage and mutant checks on
  the RTL of both levels, for release 1.0, revision B, revision C and revision
  G (with revision G's model and benches), and on revision H's top with
  revision G's bench. Revisions D, E and F have revision C's sources, so
  these checks cover them;
- the lane's flow through placement, which stops on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply,
  and the equivalence of its placed netlist with the RTL, for all six lanes;
- the spare check of revision F's placed lane (``make check-spares-f-place``):
  the groups as inserted, their ties and open outputs, each spare flop's
  clock, scan enable and chain, and every register within 20 um of a group;
- the top's flow through placement, with the lanes as hardened blocks;
- the early sign-off check of constraints and taps on release 1.0's placed
  levels and the placed lanes of revisions B, C, D, E and F;
- the floorplan and scan check of both placed levels (``make check-floorplan``);
- revision H's top through placement (``make top-h-place``), which builds
  revision F's lane and top, revision G's lane on them and its views, then its
  floorplan check against the plan with revision F's pins, which revision G
  keeps (``make check-floorplan-h CHECK_STAGE=place``), and its early check;
- the early check of every other level: revision F's top on its placed DEF
  and revision G's lane on its final DEF, both built by the step above, and
  on their synthesized netlists the tops of revisions B to E (after one make
  call lays out their lanes to the views that their synthesis reads),
  revision G's top and both ECO levels.

The clean-clone CI run of 3cae6ad passed 33 of 33 steps in 10 min 53 s, the
clean-clone CI runs of 00d256d and ef629fc, with revision H's steps, 38 of 38
steps in 11 min 49 s and 8 min 38 s, and those of a9477a3 and 18d78ab, with
the output buffer bench, 40 of 40 steps in 12 min 28 s (beside a release run)
and 9 min 17 s. With the STATUS bench and the early check at every level, the
clean-clone CI run of 44af749 passed 52 of 52 steps in 28 min 8 s and that of
9ae08ef, with the ten early checks side by side, 52 of 52 in 24 min 54 s, both
beside release 1.8's ``make signoff``. In that run the function checks, which
run beside the layout steps, took 24 min 27 s and set the length. On an idle
machine the clean-clone CI run of 75923fd passed 52 of 52 in 15 min 2 s. With
the STATUS bench on every top, the clean-clone CI run of 1f29e5c passed 52 of
52 in 23 min 39 s beside release 1.9's ``make signoff``.

In a clean-clone CI run of 42725fc (before release 1.5, beside that release's
``make signoff``), the sign-off command's mutant check of ``rbc_top_c`` failed
to start one bench: ``prlimit: failed to execute ... .sh: Text file busy``,
the script it had just written. The other 29 steps passed. CI now runs a step
whose log holds that message once more, keeps the first log beside the
second, and takes the second verdict; a step that fails for any other reason,
or twice, fails.

Own checks
----------

``make own-checks`` runs the project's own checks on all nine designs
(release 1.0, its ECO and revisions B to H), and ``make signoff`` ends
with them:

- flat timing across both levels in both modes at SS and FF;
- scan shift through every chain;
- four-state control outputs after reset;
- SLVT share;
- IR sum of both levels;
- lane outline, floorplan and scan targets;
- the ECO top's equality with the signed-off one;
- the floorplans of revisions B, C, D and F against release 1.0's;
- revision E's built die against the 200 x 240 um slot, and its lane's core as
  the fewest whole rows at 52% of its first synthesized area;
- revision F's spare groups against the record of their insertion, with their
  ties, open outputs, flops' clocks and chains and the 20 um reach, on release
  1.5's layout (``make check-spares-f``), its committed spare map against the
  built layouts, where the used spares must be the STATUS mend's record (``make
  check-revf-spare-map``), and release 1.5's rebuilt layouts against the
  committed checksums (``make check-revf-checksums``, which also stops
  ``make signoff`` before revision F's sign-off when it fails);
- revision G's changed masks from a per-layer compare of F's and G's GDS,
  where only M1 to M4 and V1 to V3 may change (``make
  check-revg-changed-masks``), and its spare map, whose used spares must be
  the ECO stage's record (``make check-revg-spare-map``);
- revision H's floorplan and spare groups, its spare map and pin table against
  the built layouts, its hand-made mutants (``make check-revh-mutants``) and
  its output buffer's unit bench (``make check-revh-buffer``);
- the STATUS bench on every top (STATUS bench, below);
- the hand-off sets.

``make signoff`` then times the memory paths of every level with the
memories derated by the kit's own corner ratios (``make memory-derate``,
*Cardston-RBC plan*, Memory views). It fails where a level misses without its
row in signoff/pending, or has a row and no miss, and where a level's timing
can't run.

Revision G's change has cases of its own among the own-check cases: its new
tests on revision F's RTL, where each must fail on the line that shows the old
behaviour (``make check-revg-bench-case``), and the patch with one gate's kind
swapped, which the patch finder's proof must refuse
(``make check-revg-patch-case``).

``make own-check-cases`` runs each check on its own bad input, where it must
fail. All 54 cases failed as they should in run *release-1.9.1*, the STATUS
bench's on the seven mended tops' earlier sources among them. In that run's
``make signoff`` all 78 own checks passed, ``make handoff-timing`` on every
set among them.

Mutants
-------

One mutant survives within the bars at the lane, in release 1.0, in the ECO
and in revision B: the read enable of bank 3's set B macro held at 1
(``u_bank3.u_ram_b.read_enable``), so that macro reads a word in every cycle.

*Cardston-RBC interface* describes the lane only at its ports (Lane ports,
Lane operation) and says nothing of banks or of when a macro is read, so there
is no rule for a testbench to check. No output can show the mutant either.
Each pipeline takes a bank's read data through a select that it registers with
its own read of that bank, and that select is 0 in every other cycle, so a
word read without a request is masked before it reaches the accumulate or the
scan pipeline. The extra reads change only the macro's read power.

The sign-off's bench rules also keep a testbench out of the lane's hierarchy,
so a check on the read enables could only sit in the RTL, which is frozen.

In revision C each survivor is a stuck-at-1 on a macro's enable pin alone, one
per level: the lane's on ``ren_in`` of bank 3's set B macro, and the top's on
``wen_in`` of lane 2's bank 2 set B macro (run *revision-c*). The mutation
sits on the net at the macro's pin, and the memory clock gate in front of the
macro keeps the true enable. The macro therefore gets no clock edge in a cycle
in which its enable is low, so the stuck pin changes nothing in function mode.
Revision C keeps the macros' enable pins connected, as *Cardston-RBC plan*,
Revision C asks, which makes them redundant with the gates outside shift
mode. The benches are locked for revisions C and D, so the survivors are listed here
and not met by a bench change. Both levels stay above the bars (29 of 30 and
20 of 20 control mutants).

Revisions D, E and F have revision C's sources, and their runs keep the same
survivor at each level (runs *revision-d*, *revision-e* and *revision-f*).
Revision G's patched RTL keeps it too, and the drawn mutants did not land on
the changed lines. Fourteen mutants of those lines, made by hand in a scratch
copy, were each caught by the new tests (run *revision-g*).

STATUS bench
------------

tests/status_pending_tb.sv reads STATUS on the whole top RTL with no event
traffic, at the top's ports alone, and holds every read to the rules of
*Cardston-RBC interface*, APB registers. It writes CTRL.CLEAR alone into an
idle handshake, CTRL with bit 0 at 0, RULE alone, RULE and CLEAR close
together in both orders with gaps of 0 to 20 ``apb_pclk`` cycles, and CLEARs
around each reset, and reads STATUS back to back and with idle cycles between
the accesses. In each read RULE_PENDING may be 1 only after a RULE write or a
reset, the five/six-cycle rule holds after a RULE write, both pending bits are
0 within 16 cycles, the other bits are 0, and from five cycles after
``rst_n`` falls CORE_READY reads 0 and RULE_PENDING 1. It also checks that
``apb_pready`` rises at the second edge after each APB reset release. A seed
sets the phase of ``apb_pclk`` against ``clk`` and the random gaps.

``make check-status-pending`` runs seeds 1 to 3 on the RTL of all nine tops,
release 1.0's to revision H's, and passes only when each run exits 0 with
BENCH PASS. ``make check-status-pending-case`` runs the same seeds on each
mended top's sources as they were before the STATUS mend (*Cardston-RBC
plan*, STATUS mend), which raise RULE_PENDING while a CLEAR alone is on its
way, and passes only when every seed of every top fails on that rule and on
no other. Both first check that the file list holds the APB register file
that they mean to run. The bench runs on RTL. Revision F's top takes the mend
in metal, and its netlist is proved equal to the mended sources by the patch
finder and by sign-off's equivalence check. The bench sends no events, so
it does not see a CLEAR clear the counters, and it checks no bound on
CORE_READY's rise after a core reset, which the interface does not give.

Revision H
----------

Revision H changes only the top's output assembly, output reader and top
module (*Cardston-RBC plan*, Revision H), and its bench is locked as revision
G's. ``rbc_top_h`` therefore runs revision G's top bench and model unchanged,
in the same 12 runs, and the sign-off command scores it by coverage and drawn
mutants as for the other levels. CI runs these checks as the step
``top_h_function``, after ``make revh-tree`` lays out the patched sources. The
figures below come from ``signoff run signoff/rbc_top_h.toml --only
lock,design,bench,coverage,mutants`` and ``make check-revh-mutants`` on the
RTL patch of commit 770be4d, which later commits leave unchanged. Revision G's come from the same
command on ``signoff/rbc_top_g.toml`` and equal those of run *revision-g*.

.. list-table:: Function checks of the top (sign-off command, --only lock,design,bench,coverage,mutants)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rbc_top_g``
     - ``rbc_top_h``
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Workload cycles
     - 5,169
     - 5,169
   * - Pixels per cycle on the workload
     - 62.119
     - 62.119
   * - Lines and branches
     - 591/591, 274/274
     - 576/576, 261/261
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor at both revisions is revision C's, the write gate enable of lane
2's bank 2 set B macro stuck at 1 at its ``wen_in`` pin (see Mutants). Three
of H's 30 counted mutants fall on the new logic (a collection register bit,
one file's read select and a read address bit at a file's pin), and each is
caught.

The locked bench sees the buffer only at the block's ports, so
tests/revh_buffer_tb.sv tests the output buffer on its own: ``rbc_out_asm``
with its eight register files and their clock gates, and ``rbc_out_read``,
connected as the top connects them, with a small model of tile control that
starts a tile only into a free slot. It was written from *Cardston-RBC plan*,
Revision H, and *Cardston-RBC interface*, and checks three rules at the files'
ports and clocks:

- a slot is read only after the last word of its tile has been written, in
  beat and tile order, and is written again only after its last beat has been
  taken;
- each file's read and write clocks pulse only in cycles in which that port's
  enable is asserted, and once in every such cycle, counted edge by edge;
- every beat carries the words written for it in the plan's beat order, with
  ``bm_last`` on beat 127 alone, and a waiting beat holds still.

Each word must also be written in the cycle of its last chunk, at its
address, with the pixels sent for it. The stimulus has tiles back to back and
with gaps of 1 to 40 cycles, all four slots full, random ``bm_ready`` stalls
(single cycles among them), and two core resets in the middle of a tile, each
followed by a tile in the first cycle after it. The bench asserts the lane
ports' rule at its inputs (*Cardston-RBC interface*, Lane operation: a scan
raises ``px_valid`` for exactly 2048/P consecutive cycles, and a lane never
stalls a scan), so it drives no gap inside a tile. A run fails if any of those
situations never happened. ``make check-revh-buffer`` runs it at seeds 1 to 3
(7,378 to 7,504 cycles, about 30 tiles each, 2 s in all), and ``make
check-revh-buffer-case`` holds every read clock gate open, where each seed must
fail on the read clock rule alone. Both are among the own checks and their
cases, and CI runs both.

The bench does not check ``tile_written``'s own cycle (only through the reads
that follow it), the exact cycle of ``tile_sent``, that ``bm_valid`` does not
depend on ``bm_ready``, ``scan_en`` high or P = 8. It reads the files through
their wrapper and macro instance names, so it follows the RTL's hierarchy. A
beat offered at the first rising edge of ``clk`` in a core reset is taken if
``bm_ready`` is high (*Cardston-RBC interface*, Resets), but the bench neither
compares nor counts it.

``make check-revh-mutants`` adds 17 mutants made by hand on the changed lines
and on the write mask tie in the register file wrapper, each a sed script in
tests/revh_mutants.txt. Each mutant runs in a copy of the patched tree under
build/revh/mutants/, in the simulator, through the design's 12 bench runs
(the plusargs of designs/rbc_top_h.json, with ``+period_ns=0.943``) and the
unit bench's three seeds, eight runs at a time, beside an unmutated copy that
must pass them all. A run catches a mutant when the bench ends in ``BENCH
FAIL`` or an assertion fails, and a mutant is killed when a run of either bench
catches it. A run without a verdict (a source that does not compile, a crash,
the 600 s time-out, a missing log) and an edit that changes nothing fail the
check and never count as caught. The check passes when every mutant has a
result and the survivors are exactly those of
tests/revh_mutants_survivors.txt, and it takes one to two minutes. ``make
check-revh-mutants-case`` runs it on a list that names a known-bad change as
a survivor, with an edit that breaks the source and one that changes nothing,
and the check must fail on all three. Both targets are among the own checks
and their cases.

.. list-table:: Hand-made mutants of revision H (make check-revh-mutants, run *release-1.7.1*)
   :header-rows: 1
   :widths: 24 44 16 16

   * - Mutant
     - Change
     - Top bench runs
     - Unit bench runs
   * - ``write_slot_bit``
     - slot bit of the write address held at 0
     - 12 of 12
     - 3 of 3
   * - ``write_row_bit``
     - row bit 0 of the write address held at 0
     - 12 of 12
     - 3 of 3
   * - ``word_end_early``
     - a word written at its third chunk
     - 12 of 12
     - 3 of 3
   * - ``write_without_valid``
     - write enable without the pixel valid
     - 0 of 12
     - 0 of 3
   * - ``write_file_bit``
     - file chosen by slot bit 0
     - 12 of 12
     - 3 of 3
   * - ``write_both_files``
     - every word written into both files of its lane
     - 4 of 12
     - 3 of 3
   * - ``tile_written_early``
     - ``tile_written`` after local row 14
     - 0 of 12
     - 3 of 3
   * - ``read_half_bit``
     - read address bit 0 (the row's half) held at 0
     - 12 of 12
     - 3 of 3
   * - ``read_row_bits``
     - local row of the read address from beat bits 5 to 2
     - 12 of 12
     - 3 of 3
   * - ``read_lane_enable``
     - file read enables decoded from beat bits 1 to 0
     - 12 of 12
     - 3 of 3
   * - ``read_lane_select``
     - bitmap register loaded from the next beat's lane
     - 12 of 12
     - 3 of 3
   * - ``fetched_last_early``
     - ``bm_last`` on beat 126
     - 12 of 12
     - 3 of 3
   * - ``read_issue_no_stall``
     - reads issued, and files read, through ``bm_ready`` stalls
     - 5 of 12
     - 3 of 3
   * - ``read_enable_no_ready``
     - file read enables without their ``bm_ready`` term
     - 12 of 12
     - 3 of 3
   * - ``tiles_left_no_hold``
     - a finished tile still counted in the cycle after its last read
     - 12 of 12
     - 3 of 3
   * - ``write_mask_bit``
     - write mask bit 0 low in the wrapper, at the event FIFO too
     - 12 of 12
     - 3 of 3
   * - ``read_gate_open``
     - files' read clock gates always enabled
     - 0 of 12
     - 3 of 3

``write_both_files`` is caught only by the top bench's runs in which four tiles wait in the
buffer (random, stalls, the APB run and rule), so that a tile still waiting in
the other file of the lane is overwritten. ``read_issue_no_stall`` is caught by
exactly the top bench's five runs with ``bm_ready`` stalls (random, stalls, rst_core, the
APB run and rule).
``write_mask_bit`` shows as an unknown bit 0 in the first beat, so the output
files alone catch it.

The unit bench kills 16 of the 17 (run *release-1.7.1*), where the top bench
alone killed 14. It catches ``tile_written_early`` on the first rule, since a
file is read before the last word of its tile is written, and
``read_gate_open`` on the second, since a read clock pulses without its
enable. ``write_without_valid`` survives both benches and is equivalent under
the lane ports' rule (*Cardston-RBC interface*, Lane operation). A lane sends
its tile as one unbroken run of 2048/P cycles, which the top bench asserts in
the lane's scan and the unit bench at its inputs, so the pixel valid is never
low at a word's last chunk and the extra write never happens.
