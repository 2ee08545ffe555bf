#!/usr/bin/env bash
# Memory BIST stuck-bit test
#
# Usage: tests/bist_stuck/run.sh [--final] [icarus|verilator] [cases file]
# The RTL comes from SOURCE_ROOT/rtl (the checkout's rtl/), the top's final
# netlist from TOP_BUILD (build/lyrebird_dprx), and the work folder is
# CHECK_DIR/bist_stuck (build/bist_stuck).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "$root" && realpath -ms "${SOURCE_ROOT:-.}")
top_build=$(cd "$root" && realpath -ms "${TOP_BUILD:-build/lyrebird_dprx}")
final=0
if [ "${1:-}" = "--final" ]; then
  final=1
  shift
fi
simulator=${1:-icarus}
cases=${2:-$root/tests/cases/bist_stuck_faults.txt}
work=$(cd "$root" && realpath -ms "${CHECK_DIR:-build}/bist_stuck/$simulator")

# The sequencer with the 18 wrappers, and the whole design
unit_sources=(
  "$source_root/rtl/dprx_mbist.sv"
  "$source_root/rtl/sram_256x128.sv"
  "$source_root/rtl/sram_256x64.sv"
  "$root/sim/fakeram_256x128.sv"
  "$root/sim/fakeram_256x64.sv"
  "$root/tests/bist_stuck/bist_stuck_tb.sv"
)
top_sources=(
  "$source_root"/rtl/*.sv
  "$root"/sim/*.sv
  "$root/tests/bist_stuck/bist_stuck_top_tb.sv"
)

passed=0
failed=0

# Refuse to pass without a simulator or the case list
case $simulator in
  icarus)    tools="iverilog vvp" ;;
  verilator) tools="verilator" ;;
  *)         echo "unknown simulator '$simulator'"; echo "0 passed, 1 failed"; exit 1 ;;
esac
for tool in $tools; do
  if ! command -v "$tool" >/dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ ! -r "$cases" ] || [ ! -r "$source_root/rtl/lyrebird_dprx.sv" ]; then
  echo "cannot read $cases or the top-level RTL $source_root/rtl/lyrebird_dprx.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# With --final, also refuse to pass without the final netlists or the kit
top_netlist=$top_build/final.v
lane_netlist=$root/build/dprx_lane/final.v
if [ $final -eq 1 ]; then
  if ! command -v yosys >/dev/null || [ ! -d "${FLOW_HOME:-}/platforms/asap7" ] ||
      [ ! -r "$top_netlist" ] || [ ! -r "$lane_netlist" ]; then
    echo "cannot run on the final netlists: needs yosys, the ASAP7 platform under FLOW_HOME, $top_netlist and $lane_netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

mkdir -p "$work"
echo "BIST stuck-bit test with $simulator, cases from $cases, RTL from $source_root/rtl"
if [ $final -eq 1 ]; then
  echo "final netlists $top_netlist and $lane_netlist"
fi

# Build and run one testbench for one case, and judge it from its log
run_bench() {
  local top=$1 name=$2 log=$work/$2.log
  shift 2
  echo "case $name: building and running $top"
  case $simulator in
    icarus)
      iverilog -g2012 -s "$top" \
        -P "$top.FAULT_MACRO=$macro" -P "$top.FAULT_BIT=$bit" \
        -P "$top.FAULT_VALUE=$stuck" -P "$top.EXPECTED_FAIL=$expected" \
        -o "$work/$name.vvp" "$@" >"$log" 2>&1 &&
        vvp -n "$work/$name.vvp" >>"$log" 2>&1
      ;;
    verilator)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        -GFAULT_MACRO="$macro" -GFAULT_BIT="$bit" -GFAULT_VALUE="$stuck" -GEXPECTED_FAIL="$expected" \
        -Mdir "$work/$name.obj" "$@" >"$log" 2>&1 &&
        "$work/$name.obj/V$top" >>"$log" 2>&1
      ;;
  esac
  local status=$?

  if [ $status -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    passed=$((passed + 1))
    echo "case $name: PASS"
  else
    failed=$((failed + 1))
    grep -E '^(FAIL|TEST)' "$log" | head -n 8 | sed 's/^/  /'
    echo "case $name: FAIL (see $log)"
  fi
}

while read -r name macro bit stuck expected; do
  case $name in ''|\#*) continue ;; esac

  # Translate the case into testbench parameters
  if [ "$macro" = "-" ]; then
    macro=-1
    bit=0
    stuck=0
  fi
  expected=$((16#$expected))
  echo "case $name: macro $macro bit $bit stuck at $stuck, expecting fail vector $(printf %05x "$expected")"

  run_bench bist_stuck_tb "$name.unit" "${unit_sources[@]}"
  run_bench bist_stuck_top_tb "$name.top" "${top_sources[@]}"
done <"$cases"

# Run the clean case again on the final netlists of both levels, with cell
# models that Yosys makes from the kit's Liberty
if [ $final -eq 1 ]; then
  echo "case clean.final: building cell models into $work/cells.v"
  if (cd "$root" && TMPDIR=/tmp CELL_MODELS=$work/cells yosys -q -l "$work/cells.log" \
      -c tests/scan_shift/cell_models.tcl >/dev/null 2>&1); then
    macro=-1
    bit=0
    stuck=0
    expected=0
    run_bench bist_stuck_top_tb clean.final "$root/tests/bist_stuck/bist_stuck_top_tb.sv" "$work/cells.v" \
      "$root"/sim/*.sv "$lane_netlist" "$top_netlist"
  else
    failed=$((failed + 1))
    echo "case clean.final: FAIL (no cell models, see $work/cells.log)"
  fi
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "no cases found"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
