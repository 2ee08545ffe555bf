#!/usr/bin/env bash
# Replay table read cut by an AHB reset
#
# Usage: tests/replay_reset_cut/run.sh [--rtl DIR] [--work DIR]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=$root/build/replay_reset_cut
patch_file=$root/tests/cases/replay_ahb_reset_cut.patch

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || give_up "--rtl needs a folder"
      rtl=$(realpath -m "$2")
      shift 2
      ;;
    --work)
      [ $# -ge 2 ] || give_up "--work needs a folder"
      work=$(realpath -m "$2")
      shift 2
      ;;
    *)
      give_up "unknown option '$1'"
      ;;
  esac
done

# Refuse to run without the tools
for tool in verilator jq patch timeout; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
echo "simulator: $(verilator --version)"

# Copy the testbench and patch the copy
bench=$work/bench
rm -rf "$bench"
mkdir -p "$bench"
bench_files=$(jq -r '.bench.files[]' "$root/design.json") || give_up "cannot read the bench files from design.json"
for file in $bench_files; do
  [ -r "$root/$file" ] || give_up "$file missing"
  mkdir -p "$bench/$(dirname "$file")"
  cp "$root/$file" "$bench/$file"
done
echo "applying $patch_file to the testbench copy in $bench"
patch -p1 -d "$bench" --forward --batch <"$patch_file" >"$work/patch.log" 2>&1 || {
  sed 's/^/  /' "$work/patch.log"
  give_up "the patch does not apply"
}

# Collect the RTL from the chosen folder
sources=("$root"/sim/*.sv)
for file in $(jq -r '.files[]' "$root/design.json"); do
  [ -r "$rtl/$(basename "$file")" ] || give_up "$rtl/$(basename "$file") missing"
  sources+=("$rtl/$(basename "$file")")
done
for file in $bench_files; do
  sources+=("$bench/$file")
done
echo "RTL from $rtl"

# Build the patched testbench with assertions on
top=$(jq -r '.bench.top' "$root/design.json")
timescale=$(jq -r '.bench.timescale' "$root/design.json")
echo "building $top from ${#sources[@]} files, log $work/build.log"
if ! timeout 1800 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale "$timescale" --top-module "$top" -Mdir "$work/obj" "${sources[@]}" >"$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 10 | sed 's/^/  /' || true
  give_up "build failed (see $work/build.log)"
fi

# Run the replay test at the first clock's period, as sign-off does
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
log=$work/replay.log
echo "running +test=replay +period_ns=$period, log $log"
set +e
timeout 600 "$work/obj/V$top" +test=replay "+period_ns=$period" 2>&1 | tee "$log" | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
set -e

# Judge the run from its log
last=$(grep -v '^- ' "$log" | grep . | tail -n 1 || true)
errors=$(grep -c -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
if [ "$status" -eq 124 ]; then
  give_up "the run timed out after 600 s"
elif [ "$errors" -gt 0 ]; then
  give_up "$errors error lines in the run, the first at $(grep -m 1 -o -E 'BENCH FAIL|[^ ]*\.sv:[0-9]+' "$log")"
elif [ "$status" -ne 0 ]; then
  give_up "the simulator exited with status $status"
elif [ "$last" != "BENCH PASS" ]; then
  give_up "the last line is '$last', not BENCH PASS"
fi
echo "PASS cut table reads answered, next read returns its own region"
echo "1 passed, 0 failed"
