#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: tests/scan_shift/run.sh [--top-netlist FILE] [--lane-netlist FILE] [--chains FILE]
#                                [--work DIR] [--simulator verilator|icarus] [--case bypass]
# The top's netlist and chain list come from TOP_BUILD (build/lyrebird_dprx),
# and the work folder is CHECK_DIR/scan_shift (build/scan_shift).

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top_build=$(cd "$root" && realpath -ms "${TOP_BUILD:-build/lyrebird_dprx}")
top_netlist=$top_build/final.v
lane_netlist=$root/build/dprx_lane/final.v
chains=$top_build/scan_chains.txt
work=$(cd "$root" && realpath -ms "${CHECK_DIR:-build}/scan_shift")
simulator=verilator
case_name=""
python=${PYTHON_EXE:-python3}
passed=0
failed=0

give_up() {
  echo "$1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || give_up "$1 needs a value"
  case $1 in
    --top-netlist)  top_netlist=$(realpath -m "$2") ;;
    --lane-netlist) lane_netlist=$(realpath -m "$2") ;;
    --chains)       chains=$(realpath -m "$2") ;;
    --work)         work=$(realpath -m "$2") ;;
    --simulator)    simulator=$2 ;;
    --case)         case_name=$2 ;;
    *)              give_up "unknown option '$1'" ;;
  esac
  shift 2
done
cd "$root"

# Refuse to run without the tools, the kit or the inputs
case $simulator in
  verilator) tools="verilator make c++" ;;
  icarus)    tools="iverilog vvp" ;;
  *)         give_up "unknown simulator '$simulator'" ;;
esac
for tool in yosys "$python" timeout $tools; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || give_up "FLOW_HOME does not hold the ASAP7 platform"
sim_models=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv)
for file in "$top_netlist" "$lane_netlist" "$chains" "${sim_models[@]}" tests/scan_shift/scan_shift_tb.sv; do
  [ -r "$file" ] || give_up "cannot read $file"
done

# Keep a bad-input case apart from the real run
if [ -n "$case_name" ]; then
  script=tests/cases/scan_shift_$case_name.py
  [ -r "$script" ] || give_up "no case '$case_name' ($script)"
  work=$work/case_$case_name
fi

mkdir -p "$work"
echo "scan shift: $top_netlist with $lane_netlist, chains from $chains"

# Build the standard-cell models from the kit's Liberty files
echo "models: reading the kit's Liberty files into $work/cells.v"
if ! TMPDIR=/tmp CELL_MODELS=$work/cells yosys -q -l "$work/cells.log" -c tests/scan_shift/cell_models.tcl >/dev/null 2>&1; then
  tail -n 5 "$work/cells.log" | sed 's/^/  /'
  give_up "the cell models could not be built (see $work/cells.log)"
fi
echo "models: $(grep -c '^module' "$work/cells.v") cells"

# Trace each chain in the netlists for its length and polarity
"$python" tests/scan_shift/trace_chains.py --models "$work/cells.json" \
  $(printf -- '--behavioral %s ' "${sim_models[@]}") \
  --netlist "$top_netlist" --netlist "$lane_netlist" --top lyrebird_dprx \
  --chains "$chains" --header "$work/scan_chains.svh" --report "$work/chain_members.txt"
[ $? -le 1 ] || give_up "the chains could not be traced"

# Derive the broken netlist of the case and expect the check to refuse it
if [ -n "$case_name" ]; then
  "$python" "$script" --netlist "$top_netlist" --members "$work/chain_members.txt" \
    --out "$work/lyrebird_dprx.v" --expected "$work/expected" || give_up "case $case_name: no netlist derived"
  read -r chain length <"$work/expected"
  echo "case $case_name: running the check, which must fail chain $chain at $length flops"
  "$root/tests/scan_shift/run.sh" --top-netlist "$work/lyrebird_dprx.v" --lane-netlist "$lane_netlist" --chains "$chains" \
    --work "$work/run" --simulator "$simulator" | tee "$work/run.log" | sed 's/^/  | /'
  status=${PIPESTATUS[0]}
  verdict=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain && $4 == "found" { print $5, $9 }' "$work/run.log")
  if [ "$status" -ne 0 ] && [ "$verdict" = "$length FAIL" ]; then
    echo "PASS: the check refused the netlist and found chain $chain at $length flops"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL: the check ended with status $status and '$verdict' for chain $chain"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(tests/scan_shift/scan_shift_tb.sv "$work/cells.v" "${sim_models[@]}" "$lane_netlist" "$top_netlist")
start=$(date +%s)

# Compile the testbench with the whole top
echo "compile: $simulator, log $work/compile.log"
case $simulator in
  verilator)
    # The model runs for a fraction of a second, so the C++ is built without optimization.
    rm -rf "$work/obj"
    verilator --binary --timing --top-module scan_shift_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      -I"$work" -Mdir "$work/obj" -j "$(nproc)" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" >"$work/compile.log" 2>&1
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -I"$work" -o "$work/scan_shift.vvp" "${sources[@]}" \
      >"$work/compile.log" 2>&1
    ;;
esac
status=$?
grep -E '^%(Warning|Error)-[A-Z]+' "$work/compile.log" | sed 's/:.*//' | sort | uniq -c | sed 's/^/  /'
[ $status -eq 0 ] || give_up "compile failed (see $work/compile.log)"
echo "compile: done in $(( $(date +%s) - start )) s"

# Shift from three power-up states in Verilator, which has no unknown value, and once in Icarus
case $simulator in
  verilator) runs="zeros:0 ones:1 random:2" ;;
  icarus)    runs="unknown:x" ;;
esac
rm -f "$work"/shift_*.log
logs=()
for run in $runs; do
  name=${run%%:*}
  log=$work/shift_$name.log
  logs+=("$log")
  echo "run: flops start at $name, log $log"
  case $simulator in
    verilator) command=("$work/obj/Vscan_shift_tb" "+verilator+rand+reset+${run##*:}" "+verilator+seed+7") ;;
    icarus)    command=(vvp -n "$work/scan_shift.vvp") ;;
  esac
  timeout 1200 "${command[@]}" 2>&1 | tee "$log" | grep -v '^RESULT\|^- ' | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] || ! grep -q '^scan shift finished' "$log"; then
    give_up "run $name did not finish (status $status)"
  fi
done

# Merge the runs into one verdict per chain
summary=$(awk '
  $1 == "RESULT" {
    chain = $2
    if (!(chain in clock)) {
      order[++count] = chain
      clock[chain] = $3
      found[chain] = $4
      expected[chain] = $5
      polarity[chain] = $6
      verdict[chain] = "PASS"
    }
    if ($7 == "FAIL") {
      run = FILENAME
      sub(/.*shift_/, "", run)
      sub(/\.log$/, "", run)
      runs[chain] = runs[chain] (verdict[chain] == "FAIL" ? ", " : "") run
      if (verdict[chain] == "PASS") {
        verdict[chain] = "FAIL"
        found[chain] = $4
        $1 = $2 = $3 = $4 = $5 = $6 = $7 = ""
        sub(/^ +/, "")
        sub(/;$/, "")
        reason[chain] = $0
      }
    }
  }
  END {
    for (i = 1; i <= count; i++) {
      chain = order[i]
      detail = verdict[chain] == "FAIL" ? " (start at " runs[chain] ") " reason[chain] : ""
      printf "chain %2s  %-9s found %-7s expected %-4s %-13s %s%s\n", chain, clock[chain], found[chain],
        expected[chain], polarity[chain], verdict[chain], detail
    }
  }' "${logs[@]}")
echo "$summary"
chain_count=$(grep -c . "$chains")
passed=$(echo "$summary" | grep -c ' PASS' || true)
failed=$((chain_count - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
