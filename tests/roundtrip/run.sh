#!/usr/bin/env bash
# Hub round trip, partial-sum register to residual register, of the four slices
# in the bench's workload run, on the RTL or on the final netlists. Every slice
# must show one value, the same for all four and at most MAX cycles.
# Usage: tests/roundtrip/run.sh [--max N]
#        tests/roundtrip/run.sh [--max N] [--extra-register SLICE] TOP_NETLIST SLICE_NETLIST
# --max 6 shows the check failing. --extra-register SLICE gives one slice's
# residual inputs one more register in a copy of the top netlist and must fail.
#
# The probe observes two ports of each slice instance: psum_valid, driven by
# the slice's partial-sum valid register, and res_valid, which the slice's
# residual registers sample. Both keep their names in the netlists, so no
# internal register name is needed.
set -euo pipefail

cd "$(dirname "$0")/../.."

usage="usage: $0 [--max N] [--extra-register SLICE] [TOP_NETLIST SLICE_NETLIST]"
max=7
extra=""
while [ $# -gt 0 ]; do
  case "$1" in
    --max) [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }; max=$2; shift 2 ;;
    --extra-register) [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }; extra=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[[ "$max" =~ ^[0-9]+$ ]] || { echo "$usage" >&2; exit 2; }
case $# in
  0) top=""; slice="" ;;
  2) top=$1; slice=$2 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
if [ -n "$extra" ] && { [ -z "$top" ] || ! [[ "$extra" =~ ^[0-3]$ ]]; }; then
  echo "--extra-register needs a slice from 0 to 3 and the netlists" >&2
  exit 2
fi

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "ROUNDTRIP FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?ROUNDTRIP FAIL: FLOW_HOME is not set}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=(tb/pcd_tb_model.sv tb/pcd_tb.sv tests/roundtrip/pcd_roundtrip_probe.sv)
rams=(sim/fakeram_256x64.v sim/fakeram_256x128.v)

if [ -z "$top" ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#rtl[@]} -gt 0 ] || { echo "ROUNDTRIP FAIL: no RTL files in design.json" >&2; exit 1; }
  sources=("${rtl[@]}" "${rams[@]}" "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "${bench[@]}")
  out=build/bench/roundtrip
else
  kit_models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$stdcell"/empty.v)
  sources=("${kit_models[@]}" "${rams[@]}" "$slice" "$top" "${bench[@]}" tests/roundtrip/extra_register.py)
  out=build/roundtrip_netlist${extra:+_extra_register}
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "ROUNDTRIP FAIL: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/run*.log

if [ -n "$top" ]; then
  # Cell models
  # The kit has models for RVT cells alone, and each file repeats the same
  # primitives. We keep the primitives once and rename the modules for the
  # LVT and SLVT cells, whose function is the same.
  models=$out/cells.v
  awk '/^primitive/,/^endprimitive/' "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$models"
  for vt in R L SL; do
    for file in "${kit_models[@]}"; do
      awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    done >> "$models"
  done

  if [ -n "$extra" ]; then
    python3 tests/roundtrip/extra_register.py --slice "$extra" "$top" "$out/top_extra_register.v"
    top=$out/top_extra_register.v
  fi
  sources=("$models" "${rams[@]}" "$slice" "$top" "${bench[@]}")
fi

# Build
# Netlist registers start from Verilator's random values, not from zero.
options=()
[ -n "$top" ] && options=(--x-initial unique --x-assign unique)
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    "${options[@]}" -j 4 --build-jobs 4 --top-module pcd_roundtrip_probe -Mdir "$out" -o probe "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -A4 '%Error' "$out/build.log" | head -20
  echo "ROUNDTRIP FAIL: build, see $out/build.log"
  exit 1
fi

# Runs
# Verilator has two states, so an unknown value cannot show on psum_valid or
# res_valid. The netlists therefore run twice, from all ones and from random
# values, and an unknown that reaches either port shows as a difference
# between the two runs. The bench holds scan_en, test_mode and scan_in at 0,
# as sign-off does for the scan ports that the layout inserts.
# A netlist run takes about two minutes, so the limit of 20 minutes only
# stops a run that hangs.
probe=(timeout 1200 "$out/probe" +test=workload +period_ns=0.888)
runs=()
if [ -z "$top" ]; then
  "${probe[@]}" > "$out/run.log" 2>&1 && status=0 || status=$?
  runs=("$out/run.log:$status")
else
  "${probe[@]}" +verilator+rand+reset+1 > "$out/run_ones.log" 2>&1 &
  ones=$!
  "${probe[@]}" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run_random.log" 2>&1 &
  random=$!
  wait "$ones" && status=0 || status=$?
  runs=("$out/run_ones.log:$status")
  wait "$random" && status=0 || status=$?
  runs+=("$out/run_random.log:$status")
fi

python3 - "$max" "${runs[@]}" <<'PY'
import os
import re
import sys

limit = int(sys.argv[1])
runs = []
for entry in sys.argv[2:]:
    log, status = entry.rsplit(":", 1)
    trips = {}
    passed = False
    for line in open(log):
        passed = passed or line.startswith("BENCH PASS")
        if line.startswith("ROUNDTRIP"):
            match = re.fullmatch(r"ROUNDTRIP slice (\d) psums (\d+) trips (\d+) shortest (\d+) longest (\d+)"
                                 r" first (-?\d+) last (-?\d+)\s*", line)
            if not match:
                sys.exit(f"ROUNDTRIP FAIL: unparsed line {line.strip()!r} in {log}")
            slice_index, *figures = map(int, match.groups())
            trips[slice_index] = tuple(figures)
    if sorted(trips) != [0, 1, 2, 3]:
        reason = "stopped at the time limit" if status == "124" else f"simulation exit {status}"
        sys.exit(f"ROUNDTRIP FAIL: {log} has results for slices {sorted(trips)} only ({reason})")
    runs.append((log, int(status), passed, trips))

# Start values
def describe(figures):
    psums, count, shortest, longest, first, last = figures
    return f"{psums} partial sums, {count} round trips of {shortest} to {longest} cycles, edges {first} to {last}"

first_log, _, _, first_trips = runs[0]
for log, _, _, trips in runs[1:]:
    for slice_index in sorted(trips):
        if trips[slice_index] != first_trips[slice_index]:
            print(f"slice {slice_index}: {describe(first_trips[slice_index])} in {first_log}")
            print(f"slice {slice_index}: {describe(trips[slice_index])} in {log}")
    if trips != first_trips:
        sys.exit(f"ROUNDTRIP FAIL: {first_log} and {log} differ, so a start value reaches psum_valid or res_valid")

# Every slice in every run
for log, _, _, trips in runs:
    values = set()
    name = f"{os.path.basename(log)[:-4]}: " if len(runs) > 1 else ""
    for slice_index, (psums, count, shortest, longest, _, _) in sorted(trips.items()):
        print(f"{name}slice {slice_index}: {shortest} cycles ({count} round trips)")
        if count == 0:
            sys.exit(f"ROUNDTRIP FAIL: slice {slice_index} made no round trip in {log}")
        if psums != count:
            sys.exit(f"ROUNDTRIP FAIL: slice {slice_index} sent {psums} partial sums and got {count} residuals in {log}")
        if shortest != longest:
            sys.exit(f"ROUNDTRIP FAIL: slice {slice_index} varies from {shortest} to {longest} cycles in {log}")
        values.add(longest)
    if len(values) != 1:
        sys.exit(f"ROUNDTRIP FAIL: the slices differ in {log}: {sorted(values)} cycles")
    value = values.pop()
    if value > limit:
        sys.exit(f"ROUNDTRIP FAIL: {value} cycles in {log}, more than {limit}")

# Bench verdict
for log, status, passed, _ in runs:
    if status != 0 or not passed:
        sys.exit(f"ROUNDTRIP FAIL: the workload run did not pass (exit {status}), see {log}")
print(f"ROUNDTRIP PASS: {value} cycles for all four slices" + (f" in {len(runs)} runs" if len(runs) > 1 else ""))
PY
