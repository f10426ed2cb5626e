#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every bench run.
# Usage: tests/run_bench.sh [--package FILE] [--out DIR] [--jobs N] [--random-start SEED] [RUN...]
# --random-start gives every flop, memory and bench variable a random value at
# time zero, drawn from SEED, so that the power-up resets start from a random state.
set -euo pipefail

cd "$(dirname "$0")/.."

# Runs, as they stand in design.json; sign-off adds +period_ns last
RUNS=(
  "+test=workload"
  "+test=idle"
  "+test=queue_sets"
  "+test=bank_swap"
  "+test=load_race +seed=3"
  "+test=mid_load"
  "+test=registers"
  "+test=extremes"
  "+test=reset_core +seed=5"
  "+test=reset_apb +seed=6"
  "+test=reset_both +seed=7"
  "+test=stalls +seed=8"
)
PERIOD_NS=0.888
LIMIT_S=40

package=""
out=""
jobs=4
random_seed=""
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --package) package=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --random-start) random_seed=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

# A random start needs its own build, with unknown initial values kept apart
start_options=()
run_options=()
if [ -n "$random_seed" ]; then
  [[ "$random_seed" =~ ^[1-9][0-9]*$ ]] || { echo "FAIL: --random-start takes a positive seed" >&2; exit 2; }
  start_options=(--x-initial unique --x-assign unique)
  run_options=(+verilator+rand+reset+2 "+verilator+seed+$random_seed")
  out=${out:-build/bench/random}
fi
out=${out:-build/bench/obj}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?FAIL: FLOW_HOME is not set}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources: the RTL list of design.json, the SRAM models, the kit's clock gate
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL: no RTL files in design.json" >&2; exit 1; }
if [ -n "$package" ]; then
  for i in "${!rtl[@]}"; do
    [ "${rtl[$i]}" = rtl/pcd_pkg.sv ] && rtl[$i]=$package
  done
  [[ " ${rtl[*]} " == *" $package "* ]] || { echo "FAIL: rtl/pcd_pkg.sv not in design.json" >&2; exit 1; }
fi
sources=("${rtl[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v "$cells" tb/pcd_tb_model.sv tb/pcd_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
done
for file in tests/cases/workload_channel.memh tests/cases/extremes_channel.memh; do
  [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
done

# Build
mkdir -p "$out"
echo "building in $out"
start=$(date +%s)
if ! verilator --binary --timing --assert --timescale 1ns/1ps "${start_options[@]}" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -j "$jobs" --build-jobs "$jobs" --top-module pcd_tb -Mdir "$out" -o pcd_tb \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -A4 '%Error' "$out/build.log" | head -40
  echo "FAIL: bench build, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Runs
if [ ${#selected[@]} -gt 0 ]; then
  runs=()
  for name in "${selected[@]}"; do
    found=""
    for entry in "${RUNS[@]}"; do
      [ "${entry%% *}" = "+test=$name" ] && { runs+=("$entry"); found=1; }
    done
    [ -n "$found" ] || { echo "FAIL: no run named $name" >&2; exit 1; }
  done
else
  runs=("${RUNS[@]}")
fi

failed=0
total_ms=0
printf '%-30s %8s  %s\n' run seconds result
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  status=0
  "$out/pcd_tb" "${run_options[@]}" $entry "+period_ns=$PERIOD_NS" > "$log" 2>&1 || status=$?
  ms=$(( ($(date +%s%N) - run_start) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  result=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    result="FAIL ($log)"
    failed=1
  fi
  printf '%-30s %8.2f  %s\n' "$name" "$(echo "$ms / 1000" | bc -l)" "$result"
  grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'all runs %.2f s (limit %d s)\n' "$(echo "$total_ms / 1000" | bc -l)" "$LIMIT_S"

if [ ${#selected[@]} -eq 0 ] && [ "$total_ms" -gt $(( LIMIT_S * 1000 )) ]; then
  echo "FAIL: runs take longer than $LIMIT_S s together"
  failed=1
fi
[ "$failed" -eq 0 ] && echo "BENCH RUNS PASS" || echo "BENCH RUNS FAIL"
exit "$failed"
