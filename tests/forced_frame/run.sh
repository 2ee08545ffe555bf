#!/usr/bin/env bash
# Forced frame recovery check

set -euo pipefail

usage="usage: tests/forced_frame/run.sh [--grade standard|fast] [--patch FILE] [--work DIR]"
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "$root" && realpath -ms "${SOURCE_ROOT:-.}")
work=
grade=standard
patch_file=
passed=0
failed=0
started=$(date +%s)

give_up() {
  echo "$1"
  echo "$grade grade: $passed passed, $((failed + 1)) failed"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || give_up "--patch needs a file"
      patch_file=$(realpath -m "$2")
      shift 2
      ;;
    --work)
      [ $# -ge 2 ] || give_up "--work needs a folder"
      work=$(realpath -m "$2")
      shift 2
      ;;
    --grade)
      [ $# -ge 2 ] || give_up "--grade needs standard or fast"
      grade=$2
      shift 2
      ;;
    *)
      give_up "unknown option '$1' ($usage)"
      ;;
  esac
done

# Set the pixel period of the grade
case $grade in
  standard)
    period=0.9567
    folder=forced_frame
    ;;
  fast)
    period=0.8695
    folder=forced_frame_fast
    ;;
  *)
    give_up "unknown grade '$grade', expected standard or fast"
    ;;
esac
[ -n "$work" ] || work=$(cd "$root" && realpath -ms "${CHECK_DIR:-build}/$folder")
mkdir -p "$work"
echo "grade: $grade, pixel period $period ns"

# Refuse to run without the simulator
for tool in verilator make timeout patch; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
version=$(verilator --version 2>&1 | sed -n 1p)
echo "simulator: $version"

# Require Verilator 5, because the bench needs its --timing support
major=$(echo "$version" | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 5 ] || give_up "Verilator 5 or later is needed"

echo "RTL, testbench and model from $source_root"
rtl=$source_root/rtl
model=$source_root/model/dprx_model_pkg.sv
bench=$root/tests/forced_frame/forced_frame_tb.sv
for file in "$model" "$bench" "$rtl/lyrebird_dprx.sv"; do
  [ -r "$file" ] || give_up "$file missing"
done

# Apply a patch to a copy of the RTL. Context must match exactly, so that a
# patch that no longer fits the RTL fails here and is never half applied.
if [ -n "$patch_file" ]; then
  [ -r "$patch_file" ] || give_up "cannot read $patch_file"
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  cp -r "$rtl" "$work/patched/rtl"
  if ! (cd "$work/patched" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
      -r "$work/patch.rej" <"$patch_file") >"$work/patch.log" 2>&1; then
    sed 's/^/  /' "$work/patch.log"
    give_up "$patch_file does not apply to $rtl"
  fi
  sed 's/^/  /' "$work/patch.log"
  grep -q '^patching file ' "$work/patch.log" || give_up "$patch_file changes no file"
  rtl=$work/patched/rtl
  echo "RTL patched with $patch_file in $rtl"
fi

# Make the fast grade's copies of the model and the bench. The model copy
# is the main testbench's at this grade, so the source sends 264 Hz lines.
if [ "$grade" = fast ]; then
  command -v python3 >/dev/null || give_up "python3 not found"
  rm -rf "$work/fast"
  mkdir -p "$work/fast"
  if ! python3 "$root/scripts/fast_bench.py" --root "$source_root" --out "$work/fast" \
      >"$work/fast_bench.log" 2>&1; then
    sed 's/^/  /' "$work/fast_bench.log"
    give_up "fast_bench.py wrote no copies (see $work/fast_bench.log)"
  fi
  model=$work/fast/model/dprx_model_pkg.sv
  [ -r "$model" ] || give_up "fast_bench.py left no $model"
  echo "model copy $model"

  # Change the bench's period line, which must be there exactly once
  standard_line='  localparam real PIX_PERIOD_NS  = 0.9567;'
  fast_line="  localparam real PIX_PERIOD_NS  = $period;"
  found=$(grep -c -x -F "$standard_line" "$bench" || true)
  [ "$found" -eq 1 ] || give_up "'$standard_line' found $found times in $bench, expected once"
  sed "s/^  localparam real PIX_PERIOD_NS  = 0\.9567;\$/$fast_line/" "$bench" >"$work/fast/forced_frame_tb.sv"
  bench=$work/fast/forced_frame_tb.sv
  found=$(grep -c -x -F "$fast_line" "$bench" || true)
  [ "$found" -eq 1 ] || give_up "'$fast_line' found $found times in $bench, expected once"
  echo "bench copy $bench"
fi

# Collect the sources
[ -r "$source_root/tb/dprx_tb_pkg.sv" ] || give_up "$source_root/tb/dprx_tb_pkg.sv missing"
sources=("$model" "$source_root/tb/dprx_tb_pkg.sv" "$rtl"/*.sv)
for file in "$root"/sim/fakeram_256x128.sv "$root"/sim/fakeram_256x64.sv "$root"/sim/ICGx1_ASAP7_75t_R.sv \
    "$source_root"/tb/dprx_tb_ahb_master.sv "$source_root"/tb/dprx_tb_source.sv "$bench"; do
  [ -r "$file" ] || give_up "$file missing"
  sources+=("$file")
done

# Build the bench from a clean folder, so that no earlier model is run
rm -rf "$work/model"
mkdir -p "$work/model"
echo "compiling ${#sources[@]} files into $work/model"
if ! verilator --cc --main --exe --timing --assert --timescale 1ns/1fs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module forced_frame_tb --prefix Vbench -o bench --Mdir "$work/model" \
    --output-groups 4 --output-split-cfuncs 1000 "${sources[@]}" >"$work/compile.log" 2>&1; then
  grep -E '%Error' "$work/compile.log" | sed -n 1,20p | sed 's/^/  /'
  give_up "Verilator failed (see $work/compile.log)"
fi

# Keep the C++ build to 3 jobs and to light optimization
if ! make -s -C "$work/model" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >>"$work/compile.log" 2>&1; then
  grep -E 'error' "$work/compile.log" | sed -n 1,20p | sed 's/^/  /'
  give_up "C++ build failed (see $work/compile.log)"
fi
[ -x "$work/model/bench" ] || give_up "no bench executable in $work/model"
echo "compiled in $(( $(date +%s) - started )) s"

# Run the bench
expected_cases=7
log=$work/forced_frame.log
echo "run, log $log"
set +e
timeout 600 "$work/model/bench" 2>&1 | tee "$log" | sed -u 's/^/  /'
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
elif [ "$status" -ne 0 ] || ! grep -q '^forced frame run finished' "$log"; then
  echo "  run did not finish cleanly (simulator status $status)"
  failed=$((failed + 1))
fi

# Check that the bench ran at the grade's pixel period
if grep -q "  pixel period $period ns\$" "$log"; then
  passed=$((passed + 1))
  echo "  PASS bench ran at $period ns"
else
  failed=$((failed + 1))
  echo "  FAIL bench did not report a pixel period of $period ns"
fi

# Treat any bench error or assertion as a failure
errors=$(grep -c -E 'ERROR|%Error|Assertion failed' "$log" || true)
if [ "$errors" -eq 0 ]; then
  passed=$((passed + 1))
  echo "  PASS no bench error or assertion"
else
  failed=$((failed + 1))
  echo "  FAIL $errors bench errors or assertions"
fi

echo "ran in $(( $(date +%s) - started )) s"
echo "$grade grade: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
