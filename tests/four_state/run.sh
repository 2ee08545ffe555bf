#!/usr/bin/env bash
# Four-state reset check
#
# Usage: tests/four_state/run.sh [--replace FILE.sv]... [--work DIR]
# A replacement file is compiled in place of the rtl/ file of the module that
# it declares. The RTL comes from SOURCE_ROOT/rtl (the checkout's rtl/), and
# logs go to CHECK_DIR/four_state (build/four_state) unless --work names
# another folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "$root" && realpath -ms "${SOURCE_ROOT:-.}")
work=$(cd "$root" && realpath -ms "${CHECK_DIR:-build}/four_state")
replacements=()
passed=0
failed=0

give_up() {
  echo "$1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || give_up "--replace needs a file"
      replacements+=("$(realpath -m "$2")")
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

# Refuse to run without the simulator
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
echo "simulator: $version"

# Require Icarus 13, because Icarus 12 rejects constant functions in the RTL
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || give_up "Icarus Verilog 13 or later is needed"

# Collect the sources, swapping in any replacement module
declare -A replaced
for file in "${replacements[@]}"; do
  [ -r "$file" ] || give_up "cannot read $file"
  module=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$file" | sed -n 1p)
  [ -n "$module" ] || give_up "no module declared in $file"
  [ -r "$source_root/rtl/$module.sv" ] || give_up "no $source_root/rtl/$module.sv to replace"
  replaced[$module]=$file
  echo "replacing rtl/$module.sv with $file"
done

echo "RTL from $source_root/rtl"
sources=()
for file in "$source_root"/rtl/*.sv; do
  module=$(basename "$file" .sv)
  sources+=("${replaced[$module]:-$file}")
done
[ -r "$source_root/rtl/lyrebird_dprx.sv" ] || give_up "top level $source_root/rtl/lyrebird_dprx.sv missing"
for file in sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv tests/four_state/four_state_tb.sv; do
  [ -r "$root/$file" ] || give_up "$file missing"
  sources+=("$root/$file")
done

# Compile the whole top level once
mkdir -p "$work"
echo "compiling ${#sources[@]} files into $work/four_state.vvp"
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" >"$work/compile.log" 2>&1; then
  { grep -v 'sorry: constant selects\|System task' "$work/compile.log" || true; } | sed -n 1,20p | sed 's/^/  /'
  give_up "compile failed (see $work/compile.log)"
fi
echo "compiled with $(grep -c . "$work/compile.log" || true) warning lines (see $work/compile.log)"

# Run the bench at the nominal and at the shortest reset length
expected_cases=5
for cycles in 16 4; do
  log=$work/reset_$cycles.log
  echo "run with resets of $cycles cycles, log $log"
  set +e
  timeout 120 vvp -n "$work/four_state.vvp" "+reset_cycles=$cycles" 2>&1 | tee "$log" |
    awk '/^(ERROR|VVP ERROR)/ { errors++ } errors > 10 && /^(ERROR|VVP ERROR| +Time:)/ { next } { print "  " $0; fflush() }'
  status=${PIPESTATUS[0]}
  set -e

  # Count the cases that the bench judged
  run_passed=$(grep -c '^case .*: PASS$' "$log" || true)
  run_failed=$(grep -c '^case .*: FAIL' "$log" || true)
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ $((run_passed + run_failed)) -lt $expected_cases ]; then
    missing=$((expected_cases - run_passed - run_failed))
    echo "  $missing cases never finished (simulator status $status)"
    failed=$((failed + missing))
  elif [ "$status" -ne 0 ] || ! grep -q '^four-state run finished' "$log"; then
    echo "  run did not finish cleanly (simulator status $status)"
    failed=$((failed + 1))
  fi

  # Treat any assertion or simulator error as a failure
  assertions=$(grep -c -E '^(ERROR|VVP ERROR)' "$log" || true)
  if [ "$assertions" -eq 0 ]; then
    passed=$((passed + 1))
    echo "  PASS no assertion or simulator error"
  else
    failed=$((failed + 1))
    echo "  FAIL $assertions assertion or simulator errors"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
