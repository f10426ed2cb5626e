#!/usr/bin/env bash
# Idle power ratio: standard-cell power with the queues empty over that at full load.
# Usage: scripts/idle_ratio.sh [--idle-on-workload] TOP_NETLIST SLICE_NETLIST [TOP_SPEF SLICE_SPEF]
# --idle-on-workload gives the idle window the workload's activity and must
# fail; it shows that the check can fail. IDLE_OUT moves the outputs from
# build/ to another folder.
set -euo pipefail

cd "$(dirname "$0")/.."

LIMIT_PCT=15
PERIOD_NS=0.888

root=${IDLE_OUT:-build}
idle_run=idle
runs=(workload idle)
out=$root/idle_ratio
if [ "${1:-}" = --idle-on-workload ]; then
  idle_run=workload
  runs=(workload)
  out=$root/idle_ratio_on_workload
  shift
fi
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 [--idle-on-workload] TOP_NETLIST SLICE_NETLIST [TOP_SPEF SLICE_SPEF]" >&2
  exit 2
fi
top=$1
slice=$2
top_spef=${3:-}
slice_spef=${4:-}

for tool in verilator sta python3; do
  command -v "$tool" > /dev/null || { echo "IDLE FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?IDLE FAIL: FLOW_HOME is not set}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$stdcell"/empty.v)
macro_models=(sim/fakeram_256x64.v sim/fakeram_256x128.v)
for file in "${kit_models[@]}" "${macro_models[@]}" tb/pcd_tb_model.sv tb/pcd_tb.sv scripts/idle/pcd_power_dump.sv \
    "$top" "$slice" $top_spef $slice_spef scripts/idle/activity.py scripts/idle/power.tcl; do
  [ -f "$file" ] || { echo "IDLE FAIL: missing $file" >&2; exit 1; }
done
mkdir -p "$out" "$root/idle_ratio"
rm -f "$out"/*.saif "$out"/*.tcl "$out"/*.log

# Cell models
# The kit has models for RVT cells alone, so the LVT and SLVT cells take
# renamed copies, with the primitives once. Tracing stops inside the cells,
# since only the netlists' nets are read. The file is replaced only when it
# changes, so that Verilator can skip a bench that is up to date.
models=$root/idle_ratio/cells.v
{
  echo "// verilator tracing_off"
  awk '/^primitive/,/^endprimitive/' "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  for vt in R L SL; do
    for file in "${kit_models[@]}"; do
      awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    done
  done
  echo "// verilator tracing_on"
} > "$models.new"
if cmp -s "$models.new" "$models"; then rm "$models.new"; else mv "$models.new" "$models"; fi

# Bench on both netlists with a SAIF dump of every net
# Verilator leaves names that begin with an underscore out of a trace unless
# told, and most of the netlists' nets have such names.
bench=$root/idle_ratio/obj
if ! verilator --binary --timing --assert --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-SPECIFYIGN -j 4 --build-jobs 4 --top-module pcd_power_dump -Mdir "$bench" -o pcd_power_dump \
    "$models" "${macro_models[@]}" "$slice" "$top" tb/pcd_tb_model.sv tb/pcd_tb.sv scripts/idle/pcd_power_dump.sv \
    > "$bench.log" 2>&1; then
  grep -A4 '%Error' "$bench.log" | head -20
  echo "IDLE FAIL: bench build, see $bench.log"
  exit 1
fi

# Activity of each run over its window
# A first run finds the window, and a second one with the same seed dumps it.
# A netlist run takes minutes, so the two tests run side by side.
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2")
  [ -n "$value" ] || { echo "IDLE FAIL: no FIGURE $1 in $2" >&2; exit 1; }
  echo "$value"
}
passed() {
  [ "$(grep -v '^\s*$' "$1" | grep -v '^- ' | tail -1)" = "BENCH PASS" ]
}
simulate() {
  local run=$1 log=$out/$1.log start end
  "$bench/pcd_power_dump" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  passed "$log" || return 0
  start=$(sed -n "s/^FIGURE ${run}_start_ns \([0-9.]*\)$/\1/p" "$log")
  end=$(sed -n "s/^FIGURE ${run}_end_ns \([0-9.]*\)$/\1/p" "$log")
  "$bench/pcd_power_dump" "+test=$run" "+period_ns=$PERIOD_NS" "+dump_start_ns=$start" "+dump_end_ns=$end" \
    "+dump_file=$out/$run.saif" > "$out/${run}_dump.log" 2>&1 || true
}
for run in "${runs[@]}"; do
  simulate "$run" &
done
wait
for run in "${runs[@]}"; do
  log=$out/$run.log
  passed "$log" || { echo "IDLE FAIL: bench run $run did not pass, see $log"; exit 1; }
  start=$(figure "${run}_start_ns" "$log")
  end=$(figure "${run}_end_ns" "$log")
  grep -q '^DUMP' "$out/${run}_dump.log" || { echo "IDLE FAIL: no dump of $run, see $out/${run}_dump.log"; exit 1; }
  echo "$run window $start to $end ns"
  status=0
  python3 scripts/idle/activity.py "$out/$run.saif" "$top" "$slice" --window "$start" "$end" \
    --models "$models" "${macro_models[@]}" --out "$out/$run.tcl" > "$out/${run}_activity.log" 2>&1 || status=$?
  cat "$out/${run}_activity.log"
  [ "$status" -eq 0 ] || { echo "IDLE FAIL: activity of $run"; exit 1; }
done

# Power of both runs, one sta session each
for run in workload idle; do
  activity=$out/$run.tcl
  [ "$run" = idle ] && activity=$out/$idle_run.tcl
  IDLE_TOP=$top IDLE_SLICE=$slice IDLE_TOP_SPEF=$top_spef IDLE_SLICE_SPEF=$slice_spef IDLE_ACTIVITY=$activity \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/idle/power.tcl > "$out/${run}_power.log" 2>&1 &
done
wait

# Standard cells are the design's total less its macros.
cell_power() {
  local log=$1 total macros
  if grep -q -E '^Error|Segmentation|Killed' "$log"; then
    echo "IDLE FAIL: sta failed, see $log" >&2
    exit 1
  fi
  total=$(awk '$1 == "Total" && NF == 6 { print $5 }' "$log")
  macros=$(awk '$1 == "Macro" && NF == 6 { print $5 }' "$log")
  if ! [[ "$total" =~ ^[0-9.e+-]+$ && "$macros" =~ ^[0-9.e+-]+$ ]]; then
    echo "IDLE FAIL: no Total and Macro power in $log" >&2
    exit 1
  fi
  python3 -c "import sys; total, macros = map(float, sys.argv[1:]); print(f'{(total - macros) * 1e3:.3f} {macros * 1e3:.3f}')" \
    "$total" "$macros"
}
load=$(cell_power "$out/workload_power.log")
idle=$(cell_power "$out/idle_power.log")
read -r load_mw load_macro_mw <<< "$load"
read -r idle_mw idle_macro_mw <<< "$idle"
echo "FIGURE load_mw $load_mw"
echo "FIGURE idle_mw $idle_mw"
echo "macros apart: $load_macro_mw mW at load, $idle_macro_mw mW idle"
ratio=$(python3 -c "import sys; print(f'{100 * float(sys.argv[1]) / float(sys.argv[2]):.2f}')" "$idle_mw" "$load_mw")
echo "FIGURE idle_ratio_pct $ratio"
if [ -z "$top_spef" ]; then
  echo "estimate: typical corner, no wire parasitics"
fi
if python3 -c "import sys; sys.exit(not float(sys.argv[1]) > float(sys.argv[2]))" "$ratio" "$LIMIT_PCT"; then
  echo "IDLE FAIL: idle power is $ratio% of full load, above $LIMIT_PCT%"
  exit 1
fi
echo "IDLE PASS: $ratio% of full load"
