#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step into its log and record its result
run_step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "build/ci/$name.result"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "build/ci/$name.result"
  fi
}

# Print and count one step's result
report_step() {
  local name="$1"
  local verdict seconds
  if [ -f "build/ci/$name.result" ]; then
    read -r verdict seconds < "build/ci/$name.result"
  else
    verdict=FAILED
    seconds=0
  fi
  echo "== $name: $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    # Show every verdict line and note of a failed sign-off step, then the end of its log
    grep -E '^(PASS|FAIL|OPEN|N/A|SKIP) |^ +(fail|note|error)' "build/ci/$name.log" 2>/dev/null \
      | cut -c1-400 | sed 's/^/   | /'
    tail -n 15 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
}

# Start a step in the background
start_step() {
  local name="$1"
  echo "== $name: ${*:2} (in the background)"
  rm -f "build/ci/$name.result"
  run_step "$@" &
}

# Run a step in the foreground and report it
step() {
  local name="$1"
  echo "== $name: ${*:2}"
  rm -f "build/ci/$name.result"
  run_step "$@"
  report_step "$name"
}

# Share 14 of the machine's 15 cores: 5 for the flow, whose global
# placement gains nothing above 4 threads, and 3 each for the function
# checks of the standard grade, the fast grade and the lane, side by side.
# The mutant check proves some mutants equivalent within a time limit, and a
# proof left undecided counts as a survivor, so no step may take more than
# its share. The early checks and the floorplan checks take the flow's share
# after it.
flow_threads=5
top_jobs=3
fast_jobs=3
lane_jobs=3
early_top_jobs=3
early_lane_jobs=2

# Write the fast grade's testbench and model, and show the script refusing
# a testbench without exactly one pixel period
step fast_bench make fast-bench fast-bench-case

# Start the flow through global placement of the top, on an abstract of the
# placed lane (flow/ci.mk). It fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply, and
# ends with the floorplan and scan check of the top. The lane's stages and
# the top's synthesis run side by side.
start_step flow make -j 3 NUM_THREADS="$flow_threads" ci-place
flow_job=$!

# Check the sources of both levels meanwhile: lock, design, testbench,
# coverage and mutants and the hand-made mutants of the Panel Replay
# interrupts, and beside them the fast grade, the lane, the own simulations
# and the hand-made mutants of the SDP wrap
echo "== top_function, replay_irq_mutants: one after another (in the background)"
rm -f build/ci/top_function.result build/ci/replay_irq_mutants.result
(
  run_step top_function signoff run signoff/lyrebird_dprx.toml --only lock,design,bench,coverage,mutants \
    -j "$top_jobs" --out build/ci/signoff_top
  run_step replay_irq_mutants tests/replay_irq_mutants/run.sh --work build/ci/replay_irq_mutants
) &
top_job=$!
start_step fast_function signoff run signoff/lyrebird_dprx_fast.toml --only design,bench,coverage,mutants \
  -j "$fast_jobs" --out build/ci/signoff_fast
fast_job=$!
echo "== lane_function, four_state, replay_gates at both grades, bist_stuck, sdp_wrap_mutants: one after another (in the background)"
rm -f build/ci/lane_function.result build/ci/four_state.result build/ci/replay_gates.result build/ci/replay_gates_fast.result build/ci/bist_stuck.result \
  build/ci/sdp_wrap_mutants.result
(
  run_step lane_function signoff run signoff/dprx_lane.toml --only lock,design,bench,coverage,mutants \
    -j "$lane_jobs" --out build/ci/signoff_lane
  run_step four_state tests/four_state/run.sh --work build/ci/four_state
  run_step replay_gates tests/replay_gates/run.sh --work build/ci/replay_gates
  run_step replay_gates_fast tests/replay_gates/run.sh --grade fast --work build/ci/replay_gates_fast
  run_step bist_stuck tests/bist_stuck/run.sh
  run_step sdp_wrap_mutants tests/sdp_wrap_mutants/run.sh --work build/ci/sdp_wrap_mutants
) &
lane_job=$!

wait "$flow_job"
report_step flow
grep -h 'done in' build/ci/flow.log 2>/dev/null | sed 's/^/   /'

# Run the own tests of the forced frame, the sync header, the BIST restart
# and the reset crossings at both grades in the flow's share, one after
# another
fix_tests=(forced_frame sync_header bist_restart reset_crossing)
echo "== ${fix_tests[*]} at both grades: one after another (in the background)"
for test in "${fix_tests[@]}"; do
  rm -f "build/ci/$test.result" "build/ci/${test}_fast.result"
done
(
  for test in "${fix_tests[@]}"; do
    run_step "$test" "tests/$test/run.sh" --work "build/ci/$test"
    run_step "${test}_fast" "tests/$test/run.sh" --grade fast --work "build/ci/${test}_fast"
  done
) &
fix_job=$!

# Run sign-off's early checks of constraints and taps on what was placed,
# in the flow's share. The top's runs in the tree that holds the CI top and
# the lane's abstract.
start_step early_top env -C build/ci/tree signoff run signoff/lyrebird_dprx.toml \
  --early build/lyrebird_dprx/spares.odb -j "$early_top_jobs" --out ../early_top
early_top_job=$!
step early_lane signoff run signoff/dprx_lane.toml --early build/dprx_lane/placed.odb -j "$early_lane_jobs" --out build/ci/early_lane

# Hold the lane to its floorplan targets and its spare cells to their
# plan, and show each check refusing a bad input: an outline on the top
# that CI placed, and broken spares in the lane
step floorplan_lane make LEVEL=dprx_lane check-floorplan
step floorplan_case make ci-floorplan-case
step spares_lane make LEVEL=dprx_lane SPARE_DB=build/dprx_lane/placed.odb check-spares
step spares_case make check-spares-case

wait "$early_top_job"
report_step early_top

wait "$top_job"
report_step top_function
report_step replay_irq_mutants
wait "$fast_job"
report_step fast_function
wait "$lane_job"
report_step lane_function
report_step four_state
report_step replay_gates
report_step replay_gates_fast
report_step bist_stuck
report_step sdp_wrap_mutants
wait "$fix_job"
for test in "${fix_tests[@]}"; do
  report_step "$test"
  report_step "${test}_fast"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
