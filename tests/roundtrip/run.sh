#!/usr/bin/env bash
# Hub round trip, partial-sum register to residual register, of the four slices
# in the bench's workload run. Every slice must show one value, the same for
# all four and at most MAX cycles.
# Usage: tests/roundtrip/run.sh [--max N]   (default 7; --max 6 shows the check failing)
set -euo pipefail

cd "$(dirname "$0")/../.."

max=7
case "${1:-}" in
  --max) max=$2 ;;
  "") ;;
  *) echo "unknown option $1" >&2; exit 2 ;;
esac

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "ROUNDTRIP FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?ROUNDTRIP FAIL: FLOW_HOME is not set}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "ROUNDTRIP FAIL: no RTL files in design.json" >&2; exit 1; }
sources=("${rtl[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v "$cells" tb/pcd_tb_model.sv tb/pcd_tb.sv
         tests/roundtrip/pcd_roundtrip_probe.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "ROUNDTRIP FAIL: missing $file" >&2; exit 1; }
done

out=build/bench/roundtrip
mkdir -p "$out"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -j 4 --build-jobs 4 --top-module pcd_roundtrip_probe -Mdir "$out" -o probe "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -A4 '%Error' "$out/build.log" | head -20
  echo "ROUNDTRIP FAIL: build, see $out/build.log"
  exit 1
fi

status=0
"$out/probe" +test=workload +period_ns=0.888 > "$out/run.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { echo "ROUNDTRIP FAIL: simulation exit $status, see $out/run.log"; exit 1; }
grep -q '^BENCH PASS' "$out/run.log" || { echo "ROUNDTRIP FAIL: the workload run did not pass, see $out/run.log"; exit 1; }

python3 - "$out/run.log" "$max" <<'PY'
import re
import sys

log, limit = sys.argv[1], int(sys.argv[2])
trips = {}
for line in open(log):
    if line.startswith("ROUNDTRIP"):
        match = re.fullmatch(r"ROUNDTRIP slice (\d) trips (\d+) shortest (\d+) longest (\d+)\s*", line)
        if not match:
            sys.exit(f"ROUNDTRIP FAIL: unparsed line {line.strip()!r}")
        slice_index, count, shortest, longest = map(int, match.groups())
        trips[slice_index] = (count, shortest, longest)
if sorted(trips) != [0, 1, 2, 3]:
    sys.exit(f"ROUNDTRIP FAIL: results for slices {sorted(trips)} only")
values = set()
for slice_index, (count, shortest, longest) in sorted(trips.items()):
    print(f"slice {slice_index}: {shortest} cycles ({count} round trips)")
    if count == 0:
        sys.exit(f"ROUNDTRIP FAIL: slice {slice_index} made no round trip")
    if shortest != longest:
        sys.exit(f"ROUNDTRIP FAIL: slice {slice_index} varies from {shortest} to {longest} cycles")
    values.add(longest)
if len(values) != 1:
    sys.exit(f"ROUNDTRIP FAIL: the slices differ: {sorted(values)}")
value = values.pop()
if value > limit:
    sys.exit(f"ROUNDTRIP FAIL: {value} cycles, more than {limit}")
print(f"ROUNDTRIP PASS: {value} cycles for all four slices")
PY
