#!/usr/bin/env bash
# Builds the slice testbench with Verilator and runs every slice bench run.
# Usage: tests/run_slice_bench.sh [--replace RTL=COPY] [--out DIR] [--jobs N] [TEST...]
set -euo pipefail

cd "$(dirname "$0")/.."

# Runs, as they stand in the slice's sign-off configuration; sign-off adds +period_ns last
RUNS=(
  "+test=traffic +seed=1"
  "+test=traffic +seed=2"
  "+test=extremes +seed=3"
  "+test=tight +seed=4"
  "+test=gated_reset +seed=5"
  "+test=reset +seed=6"
  "+test=gated_reset +seed=7"
)
PERIOD_NS=0.888
LIMIT_S=15

replace=""
out=build/slice_bench/obj
jobs=4
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) replace=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?FAIL: FLOW_HOME is not set}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources: the slice's RTL list, the SRAM model, the kit's clock gate
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/pcd_slice.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL: no RTL files in designs/pcd_slice.json" >&2; exit 1; }
if [ -n "$replace" ]; then
  original=${replace%%=*}
  copy=${replace#*=}
  found=""
  for i in "${!rtl[@]}"; do
    [ "${rtl[$i]}" = "$original" ] && { rtl[$i]=$copy; found=1; }
  done
  [ -n "$found" ] || { echo "FAIL: $original is not in designs/pcd_slice.json" >&2; exit 1; }
  echo "building with $copy in place of $original"
fi
sources=("${rtl[@]}" sim/fakeram_256x64.v "$cells" tb/pcd_tb_model.sv tb/pcd_slice_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
done

# Build, with flops and memories starting at random values as in sign-off
mkdir -p "$out"
echo "building in $out"
start=$(date +%s)
if ! verilator --binary --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -j "$jobs" --build-jobs "$jobs" --top-module pcd_slice_tb -Mdir "$out" -o pcd_slice_tb \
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
  status=0
  # shellcheck disable=SC2086
  "$out/pcd_slice_tb" $entry "+period_ns=$PERIOD_NS" > "$log" 2>&1 || status=$?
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
  [ "$result" = PASS ] || grep -m 3 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
done
printf 'all runs %.2f s (limit %d s)\n' "$(echo "$total_ms / 1000" | bc -l)" "$LIMIT_S"

if [ ${#selected[@]} -eq 0 ] && [ "$total_ms" -gt $(( LIMIT_S * 1000 )) ]; then
  echo "FAIL: runs take longer than $LIMIT_S s together"
  failed=1
fi
[ "$failed" -eq 0 ] && echo "SLICE BENCH RUNS PASS" || echo "SLICE BENCH RUNS FAIL"
exit "$failed"
