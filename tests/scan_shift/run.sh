#!/usr/bin/env bash
# Scan shift simulation in Icarus through every chain of one level's netlist.
# Usage: tests/scan_shift/run.sh [--break-chain BIT] pcd_slice SLICE_NETLIST
#        tests/scan_shift/run.sh [--break-chain BIT] pcd_top TOP_NETLIST SLICE_NETLIST
# --break-chain BIT moves one scan input of chain BIT in a copy of the netlist
# and must fail; it shows that the check can fail.
set -euo pipefail

cd "$(dirname "$0")/../.."

broken=""
if [ "${1:-}" = --break-chain ]; then
  broken=$2
  shift 2
fi
level=${1:-}
case "$level" in
  pcd_slice) [ $# -eq 2 ] || { echo "usage: $0 [--break-chain BIT] pcd_slice SLICE_NETLIST" >&2; exit 2; } ;;
  pcd_top) [ $# -eq 3 ] || { echo "usage: $0 [--break-chain BIT] pcd_top TOP_NETLIST SLICE_NETLIST" >&2; exit 2; } ;;
  *) echo "usage: $0 [--break-chain BIT] pcd_slice|pcd_top NETLIST..." >&2; exit 2 ;;
esac
netlist=$2
slice_netlist=${3:-}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "SCAN FAIL: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?SCAN FAIL: FLOW_HOME is not set}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$stdcell"/empty.v)

# The flow's chain report is the placement log of each level.
report=build/flow/$level/global_place.log
slice_report=build/flow/pcd_slice/global_place.log
for file in "$netlist" $slice_netlist "$report" "$slice_report" "${kit_models[@]}" \
    sim/fakeram_256x64.v sim/fakeram_256x128.v tests/scan_shift/scan_shift_tb.sv; do
  [ -f "$file" ] || { echo "SCAN FAIL: missing $file" >&2; exit 1; }
done

out=build/scan_shift/$level${broken:+_broken}
mkdir -p "$out"

# Cell models
# The kit has models for RVT cells alone, and each file repeats the same
# primitives. We keep the primitives once and rename the modules for the
# LVT and SLVT cells, whose function is the same. Physical cells come from
# the kit's empty modules.
models=$out/cells.v
awk '/^primitive/,/^endprimitive/' "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$models"
for vt in R L SL; do
  for file in "${kit_models[@]}"; do
    awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done >> "$models"
done

# Chains
# A broken copy is shifted against the intact netlist's chain table.
table=$out/chains.memh
trace=(python3 tests/scan_shift/chains.py --report "$report")
[ "$level" = pcd_top ] && trace+=(--block-report "$slice_report")
failed=0
if [ -n "$broken" ]; then
  copy=$out/$(basename "$netlist")
  "${trace[@]}" --table "$table" --break-chain "$broken" --copy "$copy" "$netlist" $slice_netlist \
    > "$out/chains.log" || failed=1
  grep '^broken' "$out/chains.log"
  netlist=$copy
  "${trace[@]}" --table "$out/chains_broken.memh" "$netlist" $slice_netlist > "$out/chains_broken.log" || true
  grep FAIL "$out/chains_broken.log" || true
else
  "${trace[@]}" --table "$table" "$netlist" $slice_netlist > "$out/chains.log" || failed=1
fi
grep FAIL "$out/chains.log" || true
[ "$failed" -eq 0 ] || { echo "SCAN FAIL: chains differ from the flow's report, see $out/chains.log"; exit 1; }

# Build and shift
defines=()
[ "$level" = pcd_top ] && defines=(-DTOP)
# The kit's models use edge-sensitive ifnone paths, which Icarus reports and skips.
if ! iverilog -g2012 "${defines[@]}" -o "$out/scan_shift.vvp" -s scan_shift_tb "$models" \
    sim/fakeram_256x64.v sim/fakeram_256x128.v $slice_netlist "$netlist" \
    tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | head -20
  echo "SCAN FAIL: build, see $out/build.log"
  exit 1
fi
status=0
vvp -n "$out/scan_shift.vvp" "+chains=$table" > "$out/run.log" 2>&1 || status=$?
grep 'SCAN FAIL' "$out/run.log" | head -20 || true
last=$(grep '^SCAN' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  echo "SCAN FAIL: $level, see $out/run.log"
  exit 1
fi
echo "SCAN PASS: $level, $(grep -c '^chain' "$out/run.log") chains, log in $out/run.log"
