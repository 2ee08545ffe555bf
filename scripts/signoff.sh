#!/usr/bin/env bash
# Full sign-off run of every level
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs="${NUM_THREADS:-8}"
summary=build/signoff_summary.txt
mkdir -p build
: > "$summary"
failed=0

# Run one item and note its verdict
item() {
  local name="$1"
  shift
  local start log
  start=$(date +%s)
  log="build/signoff_logs/$name.log"
  mkdir -p build/signoff_logs
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    verdict=passed
  else
    verdict=FAILED
    failed=$((failed + 1))
  fi
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  printf '%-16s %-7s %5d s  %s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$line" | tee -a "$summary"
  tail -n 5 "$log" | sed 's/^/   | /'
}

# Build the lane, its views and the top to GDS
item lane_flow make LEVEL=dprx_lane NUM_THREADS="$jobs" gds lane-views
item lane_signoff signoff run signoff/dprx_lane.toml -j "$jobs"
item top_flow make LEVEL=lyrebird_dprx NUM_THREADS="$jobs" gds image
item top_signoff signoff run signoff/lyrebird_dprx.toml -j "$jobs"

# Run the own checks on the final databases and netlists
item flat_timing make flat-timing
item scan_shift make scan-shift
item four_state tests/four_state/run.sh --work build/signoff_logs/four_state
item bist_stuck tests/bist_stuck/run.sh
item targets_lane make LEVEL=dprx_lane check-final
item targets_top make LEVEL=lyrebird_dprx check-final
item targets_all make check-targets

echo "Summary (also in $summary):"
cat "$summary"
echo "$failed items failed"
[ "$failed" -eq 0 ]
