#!/usr/bin/env bash
# Full sign-off run of every level
#
# The lane is built first. Its sign-off then runs beside the top's build,
# the released top's sign-off beside the ECO's build, and the ECO's sign-off
# beside the own checks and the hand-off views, which take the ECO's top.
# No pair shares a file that the other writes. Only one make runs at a time,
# and only one sign-off, because each records its figures in the same file.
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
for name in lane_flow lane_signoff top_flow top_signoff eco_flow eco_signoff flat_timing scan_shift \
    four_state replay_gates bist_stuck replay_power targets_lane targets_top targets_all spares_lane \
    spares_top spares_eco spares_eco_case eco_layers eco_layers_case handoff; do
  names+=("$name")
  rm -f "$logs/$name.verdict"
done

# Build the lane to GDS and its views
item lane_flow make LEVEL=dprx_lane NUM_THREADS="$jobs" gds lane-views

# Sign off the lane beside the top's build
item lane_signoff signoff run signoff/dprx_lane.toml -j "$side_jobs" "${record[@]}" &
item top_flow make LEVEL=lyrebird_dprx NUM_THREADS="$jobs" gds image
wait

# Sign off the released top beside the ECO's build
item top_signoff signoff run signoff/lyrebird_dprx.toml -j "$side_jobs" "${record[@]}" &
item eco_flow make NUM_THREADS="$side_jobs" eco-gds eco-image
wait

# Sign off the ECO beside the own checks and the hand-off views, all on the
# ECO's top and its patched sources
eco=(TOP_BUILD=build/lyrebird_dprx_eco SOURCE_ROOT=build/eco CHECK_DIR=build/lyrebird_dprx_eco/checks)
item eco_signoff signoff run signoff/lyrebird_dprx_eco.toml -j "$jobs" "${record[@]}" &
item flat_timing make "${eco[@]}" flat-timing
item scan_shift make "${eco[@]}" scan-shift
item four_state env "${eco[@]}" tests/four_state/run.sh --work "$logs/four_state"
item replay_gates env "${eco[@]}" tests/replay_gates/run.sh --work "$logs/replay_gates"
item bist_stuck env "${eco[@]}" tests/bist_stuck/run.sh --final
item replay_power make "${eco[@]}" replay-power
item targets_lane make LEVEL=dprx_lane check-final
item targets_top make "${eco[@]}" LEVEL=lyrebird_dprx check-final
item targets_all make "${eco[@]}" check-targets
item spares_lane make LEVEL=dprx_lane check-spares
item spares_top make LEVEL=lyrebird_dprx check-spares
item spares_eco make check-eco-spares
item spares_eco_case make check-eco-spares-case
item eco_layers make check-eco-layers
item eco_layers_case make check-eco-layers-case
item handoff make "${eco[@]}" NUM_THREADS="$side_jobs" handoff integration-figures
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
