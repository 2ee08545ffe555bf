#!/usr/bin/env bash
# SDP wrap mutants

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/sdp_wrap_mutants
python=${PYTHON_EXE:-python3}
patches=()
caught=0
survived=0
broken=0
started=$(date +%s)

give_up() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# Read the options and patch files
while [ $# -gt 0 ]; do
  case $1 in
    --work)
      [ $# -ge 2 ] || give_up "--work needs a folder"
      work=$(realpath -ms "$2")
      shift 2
      ;;
    -*)
      give_up "unknown option '$1'"
      ;;
    *)
      patches+=("$(realpath -ms "$1")")
      shift
      ;;
  esac
done
if [ ${#patches[@]} -eq 0 ]; then
  patches=("$root"/tests/cases/sdp_wrap_mutants/*.patch)
fi

# Refuse to run without the tools
for tool in verilator make patch timeout "$python"; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
echo "simulator: $(verilator --version 2>&1 | sed -n 1p)"

# Take the bench, its sources and the sdp_wrap run from design.json
mapfile -t design < <("$python" - "$root/design.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
runs = [entry for entry in bench["plusargs"] if "+test=sdp_wrap" in entry.split()]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(runs[0] if runs else "")
for name in design["files"] + bench["files"]:
    print(name)
EOF
)
[ ${#design[@]} -gt 4 ] || give_up "cannot read the bench from design.json"
bench_top=${design[0]}
timescale=${design[1]}
period=${design[2]}
plusargs=${design[3]}
files=("${design[@]:4}")
[ -n "$plusargs" ] || give_up "design.json has no sdp_wrap run"
echo "bench $bench_top, run '$plusargs +period_ns=$period', copies in $work"

# Build one copy of the sources and run it
# Sets verdict to PASS, FAIL or ERROR and first_failure to the first failing line.
run_copy() {
  local name=$1
  local patch_file=$2
  local build_jobs=$3
  local copy=$work/$name
  local sources=()
  local status

  verdict=ERROR
  first_failure=""

  # Copy the sources
  rm -rf "$copy" "$work/$name.verdict"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$copy/"

  # Apply the patch, if it has any hunk
  if [ -n "$patch_file" ]; then
    [ -r "$patch_file" ] || { first_failure="cannot read $patch_file"; return; }
    if grep -q '^@@' "$patch_file"; then
      if ! patch -p1 --batch --forward -d "$copy" -i "$patch_file" >"$copy/patch.log" 2>&1; then
        first_failure="patch does not apply (see $copy/patch.log)"
        return
      fi
    fi
  fi

  # Compile the bench
  for file in "${files[@]}"; do
    sources+=("$copy/$file")
  done
  sources+=("$root"/sim/fakeram_256x128.sv "$root"/sim/fakeram_256x64.sv "$root"/sim/ICGx1_ASAP7_75t_R.sv)
  if ! verilator --cc --main --exe --timing --assert --timescale "$timescale" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --top-module "$bench_top" --prefix Vbench -o bench --Mdir "$copy/obj" \
      --output-groups 4 --output-split-cfuncs 1000 "${sources[@]}" >"$copy/compile.log" 2>&1; then
    first_failure="Verilator failed (see $copy/compile.log)"
    return
  fi
  if ! make -s -C "$copy/obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
      >>"$copy/compile.log" 2>&1; then
    first_failure="C++ build failed (see $copy/compile.log)"
    return
  fi

  # Run the bench from the project's root, as sign-off does
  set +e
  (cd "$root" && timeout 300 "$copy/obj/bench" $plusargs "+period_ns=$period") >"$copy/run.log" 2>&1
  status=$?
  set -e

  # Judge the run
  first_failure=$(grep -m 1 -E ' ns  ERROR  |BENCH FAIL|%Error|Assertion failed' "$copy/run.log" || true)
  if [ -n "$first_failure" ]; then
    verdict=FAIL
  elif [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$copy/run.log" | grep . | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
  else
    first_failure="no verdict from the bench (status $status, see $copy/run.log)"
  fi
}

# Run the clean copy first, which must pass
echo "clean copy: building and running"
run_copy clean "" 4
if [ "$verdict" != PASS ]; then
  echo "clean copy: $verdict"
  [ -z "$first_failure" ] || echo "  $first_failure"
  give_up "the clean copy must pass before any case is judged"
fi
echo "clean copy: PASS in $(( $(date +%s) - started )) s"

# Report one case once its job has ended
report() {
  local name
  name=$(basename "${patches[$1]}" .patch)
  wait "${processes[$1]}" || true
  verdict=$(sed -n 1p "$work/$name.verdict" 2>/dev/null || true)
  first_failure=$(sed -n 2p "$work/$name.verdict" 2>/dev/null || true)
  case $verdict in
    FAIL)
      caught=$((caught + 1))
      echo "case $name: caught"
      ;;
    PASS)
      survived=$((survived + 1))
      echo "case $name: SURVIVED, the run passed"
      ;;
    *)
      broken=$((broken + 1))
      echo "case $name: ERROR, could not be run"
      ;;
  esac
  [ -z "$first_failure" ] || echo "  $first_failure"
}

# Run the cases four at a time, each of which must fail
# Each build is one C++ job, because one large file takes most of its time.
processes=()
for index in "${!patches[@]}"; do
  [ "$index" -lt 4 ] || report $((index - 4))
  name=$(basename "${patches[$index]}" .patch)
  echo "case $name: building and running"
  (run_copy "$name" "${patches[$index]}" 1; printf '%s\n%s\n' "$verdict" "$first_failure" >"$work/$name.verdict") &
  processes[index]=$!
done
for index in "${!patches[@]}"; do
  [ "$index" -lt $(( ${#patches[@]} - 4 )) ] || report "$index"
done

echo "ran in $(( $(date +%s) - started )) s"
echo "${#patches[@]} cases: $caught caught, $survived survived, $broken could not be run"
if [ "$survived" -ne 0 ] || [ "$broken" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
