#!/usr/bin/env bash
# Builds the bench against a copy of the package with another lane count and
# runs the workload and extremes runs, which must report that lane count and
# 2048 / LANES cycles per vector.
# Usage: tests/lanes4/run.sh [LANES]   (default 4)
set -euo pipefail

cd "$(dirname "$0")/../.."

lanes=${1:-4}
case "$lanes" in
  4|8) ;;
  *) echo "LANES FAIL: lane count must be 4 or 8" >&2; exit 2 ;;
esac

out=build/bench/lanes$lanes
mkdir -p "$out"
package=$out/pcd_pkg.sv
[ -f rtl/pcd_pkg.sv ] || { echo "LANES FAIL: missing rtl/pcd_pkg.sv" >&2; exit 1; }
sed -E "s/^(  localparam int LANES = )[0-9]+;/\1$lanes;/" rtl/pcd_pkg.sv > "$package"
grep -q "^  localparam int LANES = $lanes;" "$package" || { echo "LANES FAIL: LANES not found in the package" >&2; exit 1; }

status=0
tests/run_bench.sh --package "$package" --out "$out/obj" workload extremes | tee "$out/runs.txt" || status=$?
[ "$status" -eq 0 ] || { echo "LANES FAIL: bench runs failed"; exit 1; }

python3 - "$out/runs.txt" "$lanes" <<'PY'
import re
import sys

text, lanes = open(sys.argv[1]).read(), int(sys.argv[2])
figures = {}
for name, value in re.findall(r"^\s+FIGURE (\w+) (\S+)$", text, re.M):
    figures.setdefault(name, []).append(value)
if figures.get("lanes") != [str(lanes), str(lanes)]:
    sys.exit(f"LANES FAIL: lanes reported {figures.get('lanes')}, expected {lanes} in both runs")
cycles = figures.get("cycles_per_vector")
if cycles != [str(2048 // lanes)]:
    sys.exit(f"LANES FAIL: cycles_per_vector {cycles}, expected {2048 // lanes}")
print(f"LANES PASS: {lanes} lanes, {cycles[0]} cycles per vector")
PY
