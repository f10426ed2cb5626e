#!/usr/bin/env bash
# Port budgets of the slice boundary against both final layouts.
# Usage: scripts/port_budgets.sh SLICE_NETLIST SLICE_SPEF_DIR FLAT_DIR
# SLICE_SPEF_DIR holds sign-off's SS.spef and FF.spef of the slice, and
# FLAT_DIR the output of scripts/flat_timing.sh on the same netlists. The
# slice's figure is the worst slack of the group with the slice alone, held
# to its budgets, and the top's the worst slack through the group's pins in
# flat timing. Every figure must be there and none may be negative.
# PORT_BUDGETS_OUT moves the outputs from build/port_budgets.
set -euo pipefail

cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: $0 SLICE_NETLIST SLICE_SPEF_DIR FLAT_DIR" >&2
  exit 2
fi
slice=$1
spef_dir=$2
flat=$3
out=${PORT_BUDGETS_OUT:-build/port_budgets}

command -v sta > /dev/null || { echo "BUDGET FAIL: sta not found" >&2; exit 1; }
: "${FLOW_HOME:?BUDGET FAIL: FLOW_HOME is not set}"
for file in "$slice" "$spef_dir/SS.spef" "$spef_dir/FF.spef"; do
  [ -f "$file" ] || { echo "BUDGET FAIL: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

# Slice sessions, two at a time
pids=()
for mode in func shift; do
  for corner in slow fast; do
    code=$([ "$corner" = slow ] && echo SS || echo FF)
    BUDGET_SLICE=$slice BUDGET_SPEF=$spef_dir/$code.spef BUDGET_MODE=$mode BUDGET_CORNER=$corner \
      BUDGET_OUT=$out/slice_${mode}_$corner.txt \
      timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/port_budgets.tcl \
      > "$out/slice_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || true; done
  pids=()
done

# Table: each group in the mode that times it, setup at SS and hold at FF
table=$out/table.txt
: > "$table"
failed=0
figure() {
  local file=$1 prefix=$2
  local line
  line=$(grep -h "^$prefix " "$file" 2> /dev/null || true)
  if [[ "$line" =~ \ (-?[0-9.]+)\ ps$ ]]; then
    echo "${BASH_REMATCH[1]}"
  else
    echo missing
  fi
}
printf '%-10s %-6s %-6s %10s %10s\n' group mode check slice top >> "$table"
for group in inputs residuals outputs scan_in scan_out; do
  mode=$([[ $group == scan_* ]] && echo shift || echo func)
  for check in setup hold; do
    corner=$([ "$check" = setup ] && echo slow || echo fast)
    slice_slack=$(figure "$out/slice_${mode}_$corner.txt" "SLICE GROUP $mode $corner $check $group")
    top_slack=$(figure "$flat/${mode}_$corner.groups.txt" "FLAT GROUP $mode $corner $check $group")
    printf '%-10s %-6s %-6s %10s %10s\n' "$group" "$mode" "$check" "$slice_slack" "$top_slack" >> "$table"
    for value in "$slice_slack" "$top_slack"; do
      if [ "$value" = missing ]; then
        echo "BUDGET FAIL: no $check figure for $group in $mode mode" | tee -a "$table"
        failed=1
      elif awk -v slack="$value" 'BEGIN { exit !(slack < 0) }'; then
        echo "BUDGET FAIL: $group $check slack $value ps" | tee -a "$table"
        failed=1
      fi
    done
  done
done
cat "$table"
if [ "$failed" -ne 0 ]; then
  echo "BUDGET FAIL, see $table"
  exit 1
fi
echo "BUDGET PASS, see $table"
