#!/usr/bin/env bash
# Four-state simulation of pcd_top in Icarus: no control output may be X or Z after reset.
# Usage: tests/xcheck/run.sh [--no-reset]
# --no-reset starts the design without either reset and must fail; it shows that the check can fail.
set -euo pipefail

cd "$(dirname "$0")/../.."

plusargs=()
case "${1:-}" in
  --no-reset) plusargs=(+no_reset) ;;
  "") ;;
  *) echo "unknown option $1" >&2; exit 2 ;;
esac

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?XCHECK FAIL: FLOW_HOME is not set}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "XCHECK FAIL: no RTL files in design.json" >&2; exit 1; }
sources=("${rtl[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v "$cells" tests/xcheck/pcd_xcheck_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "XCHECK FAIL: missing $file" >&2; exit 1; }
done

out=build/bench/xcheck
mkdir -p "$out"
# The kit's cell models use edge-sensitive ifnone paths, which Icarus reports and skips.
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s pcd_xcheck_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | head -20
  echo "XCHECK FAIL: build, see $out/build.log"
  exit 1
fi

log=$out/run${plusargs:+_no_reset}.log
status=0
vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep '^XCHECK' "$log" || true
last=$(grep '^XCHECK' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
  echo "xcheck failed, see $log"
  exit 1
fi
echo "xcheck passed"
