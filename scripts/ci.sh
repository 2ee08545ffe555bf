#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs="${NUM_THREADS:-4}"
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

# Run a step in the foreground and report it
step() {
  local name="$1"
  echo "== $name: ${*:2}"
  rm -f "build/ci/$name.result"
  run_step "$@"
  report_step "$name"
}

# Check the top's sources first, alone: lock, design, testbench, coverage
# and mutants. The mutant check proves some mutants equivalent within a time
# limit, and a proof left undecided on a loaded machine counts as a
# survivor, so the flow does not run beside it.
step top_function signoff run signoff/lyrebird_dprx.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_top

# Start the flow through global placement of the top in the background.
# It fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an open supply, and ends with the floorplan and scan
# check of the top.
echo "== flow: make ci-place (in the background)"
rm -f build/ci/flow.result
run_step flow make NUM_THREADS="$jobs" ci-place &
flow_job=$!

# Check the lane's sources meanwhile
step lane_function signoff run signoff/dprx_lane.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_lane

# Run the own simulations
step four_state tests/four_state/run.sh --work build/ci/four_state
step bist_stuck tests/bist_stuck/run.sh

wait "$flow_job"
report_step flow

# Hold the lane to its floorplan targets, and show the check refusing a bad outline
step floorplan_lane make LEVEL=dprx_lane check-floorplan
step floorplan_case make check-floorplan-case

# Run sign-off's early checks of constraints and taps on what was placed
step early_lane signoff run signoff/dprx_lane.toml --early build/dprx_lane/placed.odb -j "$jobs" --out build/ci/early_lane
step early_top signoff run signoff/lyrebird_dprx.toml --early build/lyrebird_dprx/global_place.odb -j "$jobs" --out build/ci/early_top

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
