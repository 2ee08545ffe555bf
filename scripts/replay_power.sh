#!/usr/bin/env bash
# Power in Panel Replay and on the workload
#
# Usage: scripts/replay_power.sh [--grade standard|fast] [--top-dir DIR] [--lane-dir DIR]
#                                [--bench-root DIR] [--replay-test NAME] [--work DIR] [--out FILE]
# The defaults come from POWER_GRADE (standard), TOP_BUILD (build/lyrebird_dprx),
# SOURCE_ROOT (the checkout) and CHECK_DIR (build): the report goes to the top's
# reports/power_modes.txt, and the work folder is CHECK_DIR/power_modes, each
# with _fast added at the fast grade.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_dir=${TOP_BUILD:-build/lyrebird_dprx}
lane_dir=build/dprx_lane
bench_root=$(cd "$root" && realpath -ms "${SOURCE_ROOT:-.}")
replay_test=replay
grade=${POWER_GRADE:-standard}
work=""
out=""
python=${PYTHON_EXE:-python3}

give_up() {
  echo "$1"
  echo "REPLAY POWER FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || give_up "$1 needs a value"
  case $1 in
    --grade)       grade=$2 ;;
    --top-dir)     top_dir=$(realpath -m "$2") ;;
    --lane-dir)    lane_dir=$(realpath -m "$2") ;;
    --bench-root)  bench_root=$(realpath -m "$2") ;;
    --replay-test) replay_test=$2 ;;
    --work)        work=$(realpath -m "$2") ;;
    --out)         out=$(realpath -m "$2") ;;
    *)             give_up "unknown option '$1'" ;;
  esac
  shift 2
done

# Take the grade's bench and constraints. The fast grade's bench reads the
# testbench and model copies that scripts/fast_bench.py writes.
case $grade in
  standard) suffix="" design_file=design.json ;;
  fast)     suffix=_fast design_file=designs/lyrebird_dprx_fast.json ;;
  *)        give_up "unknown grade '$grade', standard or fast" ;;
esac
sdc_file=constraints/lyrebird_dprx$suffix.func.sdc
work=${work:-${CHECK_DIR:-build}/power_modes$suffix}
out=${out:-$top_dir/reports/power_modes$suffix.txt}
cd "$root"

# Refuse to run without the tools or the inputs
for tool in verilator yosys sta make "$python"; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || give_up "FLOW_HOME does not hold the ASAP7 platform"
mapfile -t bench_files < <("$python" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
[ ${#bench_files[@]} -gt 0 ] || give_up "$design_file names no bench files"
bench_sources=()
for file in "${bench_files[@]}"; do
  bench_sources+=("$bench_root/$file")
done
sim_models=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv)
for file in "$top_dir/final.v" "$top_dir/final.spef" "$lane_dir/final.v" "$lane_dir/final.spef" \
    "${bench_sources[@]}" "${sim_models[@]}" scripts/power_window.sv "$sdc_file"; do
  [ -r "$file" ] || give_up "cannot read $file"
done
mkdir -p "$work" "$(dirname "$out")"
rm -f "$out"
echo "replay power: $grade grade, $top_dir with $lane_dir, bench from $bench_root ($design_file), replay run +test=$replay_test"

# Refuse fast copies that differ from a fresh copy of tb/ and model/
if [ "$grade" = fast ]; then
  rm -rf "$work/fast_bench"
  "$python" scripts/fast_bench.py --root "$bench_root" --out "$work/fast_bench" >"$work/fast_bench.log" 2>&1 ||
    give_up "scripts/fast_bench.py failed (see $work/fast_bench.log)"
  copies=0
  for file in "${bench_files[@]}"; do
    case $file in
      build/fast/*)
        cmp -s "$work/fast_bench/${file#build/fast/}" "$bench_root/$file" ||
          give_up "$bench_root/$file differs from a fresh copy; run make fast-bench"
        copies=$((copies + 1))
        ;;
    esac
  done
  [ $copies -gt 0 ] || give_up "$design_file names no copy in build/fast"
  echo "fast copies: $copies files in build/fast match a fresh copy"
fi

# Find the bench's pixel period, which the power sessions hold to the constraints
bench_period=$(grep -h -o 'localparam real PIX_PERIOD_NS = [0-9.]*;' "${bench_sources[@]}" | grep -o '[0-9.]*;' | tr -d ';')
[ "$(wc -w <<< "$bench_period")" -eq 1 ] || give_up "the bench sets PIX_PERIOD_NS $(wc -w <<< "$bench_period") times, not once"
echo "bench pixel period: $bench_period ns, constraints $sdc_file"

# Build the standard-cell models from the kit's Liberty files
echo "models: $work/cells.v"
if ! TMPDIR=/tmp CELL_MODELS=$work/cells yosys -q -l "$work/cells.log" -c tests/scan_shift/cell_models.tcl >/dev/null 2>&1; then
  give_up "the cell models could not be built (see $work/cells.log)"
fi

# Compile the bench with the final netlists, and keep the model while no source changes
sources=("${bench_sources[@]}" "$work/cells.v" "${sim_models[@]}" "$lane_dir/final.v" "$top_dir/final.v"
  scripts/power_window.sv)
binary=$work/obj/Vlyrebird_dprx_tb
printf '%s\n' "${sources[@]}" | xargs sha256sum | awk '{ print $1 }' > "$work/sources.sha256.new"
if [ -x "$binary" ] && cmp -s "$work/sources.sha256.new" "$work/sources.sha256"; then
  echo "compile: sources unchanged, keeping $binary"
else
  echo "compile: Verilator, log $work/compile.log"
  start=$(date +%s)
  rm -rf "$work/obj" "$work/sources.sha256"
  # Signals whose names begin with an underscore are traced too, because Yosys names most nets so.
  if ! verilator --binary --timing --trace-saif --trace-underscore --top-module lyrebird_dprx_tb \
      --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      -Mdir "$work/obj" -j 4 "${sources[@]}" >"$work/compile.log" 2>&1; then
    give_up "compile failed (see $work/compile.log)"
  fi
  echo "compile: done in $(( $(date +%s) - start )) s"
fi
mv "$work/sources.sha256.new" "$work/sources.sha256"

# Run the workload whole, as sign-off does, and the replay run twice, stopping at the
# interval's start and at its end
declare -A plusargs=(
  [workload]="+test=workload"
  [replay_start]="+test=$replay_test +power_stop=replay_start"
  [replay_end]="+test=$replay_test +power_stop=replay_end"
)
pids=()
for run in workload replay_start replay_end; do
  rm -f "$work/$run.saif" "$work/$run.log"
  echo "run $run: ${plusargs[$run]}, log $work/$run.log"
  timeout 3600 "$binary" +verilator+seed+1 ${plusargs[$run]} +period_ns=1 +power_saif="$work/$run.saif" \
    >"$work/$run.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || give_up "a simulation ended with an error (see $work/*.log)"

# Judge the runs before their activity is used
grep -q '^BENCH PASS' "$work/workload.log" || give_up "the workload run did not pass on the final netlists"
for run in replay_start replay_end; do
  grep -q "^POWER WINDOW $run " "$work/$run.log" || give_up "run $run never reached its edge of the replay interval"
  ! grep -q 'ERROR\|BENCH FAIL' "$work/$run.log" || give_up "run $run reported an error before its edge"
done
for run in workload replay_start replay_end; do
  [ -s "$work/$run.saif" ] || give_up "no activity file from run $run"
done
window_start=$(awk '/^POWER WINDOW/ { print $4 }' "$work/replay_start.log")
window_end=$(awk '/^POWER WINDOW/ { print $4 }' "$work/replay_end.log")
echo "replay interval: $window_start ns to $window_end ns"

# Cut the testbench's tree out of each file, and the interval out of the two replay runs
"$python" scripts/saif_window.py --end "$work/workload.saif" --root lyrebird_dprx_tb \
  --out "$work/workload_window.saif" || give_up "no workload activity"
"$python" scripts/saif_window.py --start "$work/replay_start.saif" --end "$work/replay_end.saif" \
  --root lyrebird_dprx_tb --out "$work/replay_window.saif" || give_up "no replay activity"

# Compute the power of both at the typical corner, one session after the other
for run in workload replay; do
  echo "power $run: OpenSTA, log $work/power_$run.log"
  POWER_SAIF=$work/${run}_window.saif POWER_SCOPE=lyrebird_dprx_tb/dut POWER_RUN=$run \
    POWER_OUT=$work/power_$run.txt POWER_TOP_DIR=$top_dir POWER_LANE_DIR=$lane_dir \
    POWER_SDC=$sdc_file POWER_BENCH_PERIOD_NS=$bench_period \
    sta -no_init -exit scripts/replay_power.tcl >"$work/power_$run.log" 2>&1
  grep -q '^verdict PASS' "$work/power_$run.txt" 2>/dev/null || {
    grep '^fault' "$work/power_$run.txt" 2>/dev/null | sed 's/^/  /'
    give_up "power of $run failed (see $work/power_$run.log)"
  }
done

# Put both runs side by side, and refuse a report with a section missing
awk -v start="$window_start" -v end="$window_end" -v out="$out" -v grade="$grade" -v sdc="$sdc_file" \
    -v design="$design_file" '
  FNR == 1 { run = (FILENAME ~ /power_workload\.txt$/) ? "workload" : "replay" }
  $1 == "group" { value[run, $2] = $3; leakage[run, $2] = $9; groups[$2] = 1 }
  $1 == "period" { period[run] = $3 }
  $1 == "lane" { lanes[run] += $3; lane_count[run]++ }
  $1 == "sram" { value[run, "sram " $2] = $3; count[$2] = $5 }
  $1 == "gate" {
    gated[run] += $3
    gate_count[run]++
    gate_power[run, $2] = $3
    gate_open[run, $2] = $11
    if (run == "workload") {
      gate_names[gate_count[run]] = $2
      gate_flops[$2] = $7
      gate_srams[$2] = $9
      flops_gated += $7
      srams_gated += $9
    }
  }
  $1 == "clock" { registers[$2] = $4 }
  $1 == "pins" { pins[run] = $2; annotated[run] = $4 }
  END {
    missing = ""
    split("total sequential combinational clock macro", order, " ")
    for (i = 1; i <= 5; i++)
      for (r = 1; r <= 2; r++) {
        name = r == 1 ? "workload" : "replay"
        if (!((name, order[i]) in value)) missing = missing " " name "/" order[i]
      }
    if (lane_count["workload"] != 4 || lane_count["replay"] != 4) missing = missing " lanes"
    if (gate_count["workload"] != 4 || gate_count["replay"] != 4) missing = missing " gates"
    if (!("pix_clk" in registers)) missing = missing " registers"
    if (period["workload"] == "" || period["workload"] != period["replay"]) missing = missing " period"
    if (missing != "") { print "missing sections:" missing; exit 1 }

    printf "Power of lyrebird_dprx at the typical corner (TT, 0.70 V, 25 C), final netlists of both levels with their\n" > out
    printf "SPEF, activity from the bench on the final netlists (Verilator, no cell delays), OpenSTA report_power.\n" > out
    printf "Workload: the whole run test=workload. Replay: the run test=replay from %.1f ns to %.1f ns (%.1f ns),\n", start, end, end - start > out
    printf "which starts 100 ns after pix_replay rises and ends at the wake, with the link in standby.\n" > out
    printf "Grade: %s, pixel clock %s ps (%s), bench from %s.\n\n", grade, period["workload"], sdc, design > out
    printf "%-34s %12s %12s\n", "Group (mW)", "workload", "replay" > out
    for (i = 1; i <= 5; i++)
      printf "%-34s %12.3f %12.3f\n", order[i] (order[i] == "macro" ? " (SRAM Liberty, estimate)" : ""),
        value["workload", order[i]], value["replay", order[i]] > out
    printf "%-34s %12.3f %12.3f\n", "standard cells (total less macro)",
      value["workload", "total"] - value["workload", "macro"], value["replay", "total"] - value["replay", "macro"] > out
    printf "%-34s %12.3f %12.3f\n", "of which leakage",
      leakage["workload", "total"] - leakage["workload", "macro"], leakage["replay", "total"] - leakage["replay", "macro"] > out
    printf "%-34s %12.3f %12.3f\n", "of which the four lanes", lanes["workload"], lanes["replay"] > out
    printf "%-34s %12.3f %12.3f\n", "of which the gated pixel trees", gated["workload"], gated["replay"] > out
    stated = 3.0 * count["fakeram_256x128"] + 1.5 * count["fakeram_256x64"]
    printf "%-34s %12.3f %12s\n", "stated SRAM power, not in total", stated, "-" > out
    printf "%-34s %12.3f %12s\n", "total with stated SRAM power", value["workload", "total"] + stated, "-" > out
    printf "\n%-34s %6s %6s %10s %10s %10s %10s\n", "Clock gate", "flops", "srams", "open", "open", "mW", "mW" > out
    printf "%-34s %6s %6s %10s %10s %10s %10s\n", "", "", "", "workload", "replay", "workload", "replay" > out
    for (i = 1; i <= gate_count["workload"]; i++) {
      gate = gate_names[i]
      printf "%-34s %6d %6d %10.4f %10.4f %10.3f %10.3f\n", gate, gate_flops[gate], gate_srams[gate],
        gate_open["workload", gate], gate_open["replay", gate], gate_power["workload", gate], gate_power["replay", gate] > out
    }
    printf "Open is the share of pixel-clock edges that a gate passes. Its power covers the gate, its buffers,\n" > out
    printf "flops and macros.\n" > out
    printf "\nClock gates: %d flops and %d SRAM macros of the %d pixel-clock registers are gated (%.1f %%).\n",
      flops_gated, srams_gated, registers["pix_clk"], 100.0 * (flops_gated + srams_gated) / registers["pix_clk"] > out
    printf "Gated share of the total: %.1f %% on the workload, %.1f %% in replay.\n",
      100.0 * gated["workload"] / value["workload", "total"], 100.0 * gated["replay"] / value["replay", "total"] > out
    printf "Replay draws %.1f %% of the workload total.\n", 100.0 * value["replay", "total"] / value["workload", "total"] > out
    printf "Pins with activity from the SAIF: workload %d of %d, replay %d of %d.\n",
      annotated["workload"], pins["workload"], annotated["replay"], pins["replay"] > out
    printf "The SRAM figures rest on the typical-only fakeram views and are estimates. The stated SRAM power\n" > out
    printf "(3.0 mW for each 256x128 and 1.5 mW for each 256x64 macro) is added to the workload as sign-off\n" > out
    printf "adds it, and is left out in replay, where the gates stop the clocks of the macros.\n" > out
  }' "$work/power_workload.txt" "$work/power_replay.txt" || give_up "the report is incomplete"
cat "$out"
echo "REPLAY POWER PASS at the $grade grade"
