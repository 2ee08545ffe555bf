#!/usr/bin/env bash
# Full sign-off run of every level
#
# The lane is built first. Its sign-off then runs beside the top's build,
# and the top's sign-off at each grade beside the own checks of that grade.
# No pair shares a file that the other writes. Only one sign-off runs at a
# time, because each records its figures in the same file.
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs="${NUM_THREADS:-8}"
side_jobs=$(( jobs / 2 > 0 ? jobs / 2 : 1 ))
record=()
if [ -n "${RECORD:-}" ]; then
  record=(--record)
fi
summary=build/signoff_summary.txt
logs=build/signoff_logs
mkdir -p "$logs"
: > "$summary"
names=()

# Run one item into its log and write its verdict line
item() {
  local name="$1"
  shift
  local start verdict line
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    verdict=passed
  else
    verdict=FAILED
  fi
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -n 1)
  printf '%-16s %-7s %5d s  %s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$line" \
    > "$logs/$name.verdict"
  echo "== $name: $verdict"
}

# Note the items in the order of the summary and clear old verdicts
for name in lane_flow lane_signoff top_flow top_signoff fast_bench fast_signoff flat_timing flat_timing_fast scan_shift \
    four_state replay_gates replay_gates_fast bist_stuck forced_frame forced_frame_fast sync_header sync_header_fast \
    bist_restart bist_restart_fast reset_crossing reset_crossing_fast replay_power replay_power_fast targets_lane targets_top targets_all \
    targets_case spares_lane spares_top repair_nets handoff; do
  names+=("$name")
  rm -f "$logs/$name.verdict"
done

# Build the lane to GDS and its views
item lane_flow make LEVEL=dprx_lane NUM_THREADS="$jobs" gds lane-views

# Sign off the lane beside the top's build
item lane_signoff signoff run signoff/dprx_lane.toml -j "$side_jobs" "${record[@]}" &
item top_flow make LEVEL=lyrebird_dprx NUM_THREADS="$jobs" gds image
wait

# Sign off the top at the standard grade beside the checks of that grade and
# those that hold for both
item top_signoff signoff run signoff/lyrebird_dprx.toml -j "$jobs" "${record[@]}" &
item flat_timing make flat-timing
item scan_shift make scan-shift
item four_state tests/four_state/run.sh --work "$logs/four_state"
item replay_gates tests/replay_gates/run.sh --work "$logs/replay_gates"
item bist_stuck tests/bist_stuck/run.sh --final
for test in forced_frame sync_header bist_restart reset_crossing; do
  item "$test" "tests/$test/run.sh" --work "$logs/$test"
done
item replay_power make replay-power
item targets_lane make LEVEL=dprx_lane check-final
item targets_top make LEVEL=lyrebird_dprx check-final
item targets_all make check-targets
item targets_case make check-targets-case
item spares_lane make LEVEL=dprx_lane check-spares
item spares_top make LEVEL=lyrebird_dprx check-spares
item repair_nets make LEVEL=lyrebird_dprx repair-nets
wait

# Sign off the same database and GDS at the fast grade beside that grade's
# checks and the hand-off views of both
item fast_bench make fast-bench
item fast_signoff signoff run signoff/lyrebird_dprx_fast.toml -j "$jobs" "${record[@]}" &
item flat_timing_fast make flat-timing FLAT_GRADE=fast
item replay_power_fast make replay-power POWER_GRADE=fast
item replay_gates_fast tests/replay_gates/run.sh --grade fast --work "$logs/replay_gates_fast"
for test in forced_frame sync_header bist_restart reset_crossing; do
  item "${test}_fast" "tests/$test/run.sh" --grade fast --work "$logs/${test}_fast"
done
item handoff make NUM_THREADS="$side_jobs" handoff integration-figures
wait

# An item without a verdict counts as failed
failed=0
for name in "${names[@]}"; do
  if [ -f "$logs/$name.verdict" ]; then
    cat "$logs/$name.verdict" >> "$summary"
  else
    printf '%-16s %-7s %5s    no verdict\n' "$name" FAILED - >> "$summary"
  fi
  if ! grep -q ' passed ' "$logs/$name.verdict" 2>/dev/null; then
    failed=$((failed + 1))
    tail -n 5 "$logs/$name.log" 2>/dev/null | sed "s/^/   | $name: /"
  fi
done
echo "Summary (also in $summary):"
cat "$summary"
echo "$failed items failed"
[ "$failed" -eq 0 ]
