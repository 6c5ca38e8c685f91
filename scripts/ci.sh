#!/bin/bash
# Runs each CI step, keeps its log, and closes with the pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# The sign-off command can fail to start one of its bench runs with "Text file busy" (it runs a script
# that it has just written; seen once under load, in a clean-clone CI run before release 1.5). Such a step
# runs once more, its first log kept beside the second, and the second verdict stands.
run_step() {
  local name=$1
  shift
  "$@" >"$logs/$name.log" 2>&1 && return 0
  grep -q "Text file busy" "$logs/$name.log" || return 1
  mv "$logs/$name.log" "$logs/$name.first.log"
  echo "--- $name: a bench did not start (Text file busy); running it once more"
  "$@" >"$logs/$name.log" 2>&1
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if run_step "$name" "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of $logs/$name.log:"
    tail -n 40 "$logs/$name.log"
  fi
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff "$@"
  grep -E "^SIGNOFF" "$logs/$name.log" | tail -n 1
}

# Sign-off steps side by side, each a name and its arguments in one word. Each runs in a subshell of its
# own, and its output and counts come back through files once all have ended.
signoff_steps_side_by_side() {
  local -a pids=() names=()
  local name arguments
  while [ $# -gt 0 ]; do
    name=$1
    arguments=$2
    shift 2
    (
      passed=0
      failed=0
      failures=()
      signoff_step "$name" $arguments > "$logs/$name.out" 2>&1
      echo "$passed $failed ${failures[*]}" > "$logs/$name.counts"
    ) &
    pids+=($!)
    names+=("$name")
  done
  wait "${pids[@]}"
  local step_passed step_failed step_failures
  for name in "${names[@]}"; do
    cat "$logs/$name.out"
    if read -r step_passed step_failed step_failures < "$logs/$name.counts"; then
      passed=$((passed + step_passed))
      failed=$((failed + step_failed))
      failures+=($step_failures)
    else
      echo "--- $name left no counts"
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# tools that the machine provides
for tool in signoff verilator openroad; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# The sources of each revision, laid before anything reads them
step revb_sources make eco-tree
step revc_sources make revc-tree
step revg_sources make revg-tree
step revh_sources make revh-tree

# Revision H's output buffer on its own bench, and that bench on a buffer whose read clock gates stay open.
# They run here rather than beside the layout steps, since both lay the revision H tree again.
step revh_buffer make check-revh-buffer
step revh_buffer_case make check-revh-buffer-case

# STATUS after a CLEAR on every top, and on the sources of each mended top before the mend, which must fail it
step status_pending make check-status-pending
step status_pending_case make check-status-pending-case

# Function checks of every revision (lock, design description, benches, coverage and mutants on the RTL)
# run beside the layout steps, since they only read the sources. Their counts come back through a file.
function_steps() {
  passed=0
  failed=0
  failures=()
  signoff_step lane_function run signoff/rbc_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane_function
  signoff_step top_function run signoff/rbc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
  signoff_step lane_b_function run signoff/rbc_lane_b.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane_b_function
  signoff_step top_b_function run signoff/rbc_top_b.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_b_function
  signoff_step lane_c_function run signoff/rbc_lane_c.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane_c_function
  signoff_step top_c_function run signoff/rbc_top_c.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_c_function
  signoff_step lane_g_function run signoff/rbc_lane_g.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane_g_function
  signoff_step top_g_function run signoff/rbc_top_g.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_g_function
  signoff_step top_h_function run signoff/rbc_top_h.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_h_function
  echo "$passed $failed ${failures[*]}" > "$logs/function_counts"
}
function_steps > "$logs/function_steps.out" 2>&1 &
function_pid=$!

# lane flow through global placement, and equivalence of its netlist
step lane_place make lane-place
step lane_equivalence make eq-lane
step lane_b_place make lane-b-place
step lane_b_equivalence make eq-lane-b
step lane_c_place make lane-c-place
step lane_c_equivalence make eq-lane-c
step lane_d_place make lane-d-place
step lane_d_equivalence make eq-lane-d
step lane_e_place make lane-e-place
step lane_e_equivalence make eq-lane-e
step lane_f_place make lane-f-place
step lane_f_spares make check-spares-f-place
step lane_f_equivalence make eq-lane-f

# constraints and taps before routing, at both levels
signoff_step lane_early run signoff/rbc_lane.toml --early build/rbc_lane/3_place.def --out build/ci/signoff_lane_early
signoff_step lane_b_early run signoff/rbc_lane_b.toml --early build/rbc_lane_b/3_place.def --out build/ci/signoff_lane_b_early
signoff_step lane_c_early run signoff/rbc_lane_c.toml --early build/rbc_lane_c/3_place.def --out build/ci/signoff_lane_c_early
signoff_step lane_d_early run signoff/rbc_lane_d.toml --early build/rbc_lane_d/3_place.def --out build/ci/signoff_lane_d_early
signoff_step lane_e_early run signoff/rbc_lane_e.toml --early build/rbc_lane_e/3_place.def --out build/ci/signoff_lane_e_early
signoff_step lane_f_early run signoff/rbc_lane_f.toml --early build/rbc_lane_f/3_place.def --out build/ci/signoff_lane_f_early
step top_place make top-place
signoff_step top_early run signoff/rbc_top.toml --early build/rbc_top/3_place.def --out build/ci/signoff_top_early

# floorplan and scan targets
step floorplan make check-floorplan

# revision H's top through global placement with revision G's lane, which is made on revision F's final
# layouts, then its floorplan check against revision F's pins (which G keeps)
step top_h_place make top-h-place
step top_h_floorplan make check-floorplan-h CHECK_STAGE=place REVH_PINS_FROM=build/rbc_top_f/2_floorplan.def

# early checks: revision H's top, revision F's top and revision G's lane on the layouts that the steps
# above made, and the other levels on their synthesized netlists. The lanes of revisions B to E are laid
# out to their views first, since each top's synthesis takes its lane's slow view; one make call runs
# them side by side, and the checks then run side by side too.
step tops_synth make -j4 build/rbc_top_b/1_synth.v build/rbc_top_c/1_synth.v build/rbc_top_d/1_synth.v \
  build/rbc_top_e/1_synth.v build/rbc_top_g/1_synth.v build/rbc_lane_eco/1_synth.v build/rbc_top_eco/1_synth.v
signoff_steps_side_by_side \
  top_h_early "run signoff/rbc_top_h.toml --early build/rbc_top_h/3_place.def --out build/ci/signoff_top_h_early" \
  top_b_early "run signoff/rbc_top_b.toml --early build/rbc_top_b/1_synth.v --out build/ci/signoff_top_b_early" \
  top_c_early "run signoff/rbc_top_c.toml --early build/rbc_top_c/1_synth.v --out build/ci/signoff_top_c_early" \
  top_d_early "run signoff/rbc_top_d.toml --early build/rbc_top_d/1_synth.v --out build/ci/signoff_top_d_early" \
  top_e_early "run signoff/rbc_top_e.toml --early build/rbc_top_e/1_synth.v --out build/ci/signoff_top_e_early" \
  top_f_early "run signoff/rbc_top_f.toml --early build/rbc_top_f/3_place.def --out build/ci/signoff_top_f_early" \
  lane_g_early "run signoff/rbc_lane_g.toml --early build/rbc_lane_g/6_final.def --out build/ci/signoff_lane_g_early" \
  top_g_early "run signoff/rbc_top_g.toml --early build/rbc_top_g/1_synth.v --out build/ci/signoff_top_g_early" \
  lane_eco_early "run signoff/rbc_lane_eco.toml --early build/rbc_lane_eco/1_synth.v --out build/ci/signoff_lane_eco_early" \
  top_eco_early "run signoff/rbc_top_eco.toml --early build/rbc_top_eco/1_synth.v --out build/ci/signoff_top_eco_early"

# the function checks' results
wait "$function_pid"
cat "$logs/function_steps.out"
if read -r function_passed function_failed function_failures < "$logs/function_counts"; then
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
  failures+=($function_failures)
else
  echo "the function checks left no counts"
  failed=$((failed + 1))
  failures+=(function_steps)
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
