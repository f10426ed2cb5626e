#!/usr/bin/env bash
# Flat timing of both levels in sta: both modes, slow and fast corners.
# Usage: scripts/flat_timing.sh [--bad-spef] TOP_NETLIST SLICE_NETLIST [TOP_SPEF_DIR SLICE_SPEF_DIR]
# A SPEF folder holds SS.spef and FF.spef, as sign-off writes them, and with
# them the clocks are propagated. Without SPEF the clocks are ideal and no wire is annotated.
# --bad-spef gives both levels SPEF files that end after their header and
# must fail; it shows that the check can fail.
set -euo pipefail

cd "$(dirname "$0")/.."

out=build/flat_timing
bad=""
if [ "${1:-}" = --bad-spef ]; then
  bad=build/flat_timing_bad/spef
  out=build/flat_timing_bad
  shift
fi
if { [ -n "$bad" ] && [ $# -ne 2 ]; } || { [ $# -ne 2 ] && [ $# -ne 4 ]; }; then
  echo "usage: $0 [--bad-spef] TOP_NETLIST SLICE_NETLIST [TOP_SPEF_DIR SLICE_SPEF_DIR]" >&2
  exit 2
fi
top=$1
slice=$2
if [ -n "$bad" ]; then
  mkdir -p "$bad"
  for code in SS FF; do
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "pcd_top"\n*D_NET\n' > "$bad/$code.spef"
  done
  set -- "$top" "$slice" "$bad" "$bad"
fi

command -v sta > /dev/null || { echo "FLAT FAIL: sta not found" >&2; exit 1; }
: "${FLOW_HOME:?FLAT FAIL: FLOW_HOME is not set}"
for file in "$top" "$slice" constraints/pcd_top_func.sdc constraints/pcd_top_shift.sdc; do
  [ -f "$file" ] || { echo "FLAT FAIL: missing $file" >&2; exit 1; }
done
for code in SS FF; do
  for dir in ${3:-} ${4:-}; do
    [ -f "$dir/$code.spef" ] || { echo "FLAT FAIL: missing $dir/$code.spef" >&2; exit 1; }
  done
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.rpt "$out"/*.log

# Sessions, two at a time
sessions=()
for mode in func shift; do
  for corner in slow fast; do
    sessions+=("$mode $corner")
  done
done
run_session() {
  local mode=$1 corner=$2
  local code=$([ "$corner" = slow ] && echo SS || echo FF)
  FLAT_TOP=$top FLAT_SLICE=$slice FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_SPEF=${3:+$3/$code.spef} FLAT_SLICE_SPEF=${4:+$4/$code.spef} \
    FLAT_OUT=$out/${mode}_$corner \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
    > "$out/${mode}_$corner.log" 2>&1
}
for index in 0 2; do
  pids=()
  for session in "${sessions[@]:$index:2}"; do
    # shellcheck disable=SC2086
    run_session $session "${3:-}" "${4:-}" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
done

# Summary
# Every session must give setup and hold, overall and across the boundary.
summary=$out/summary.txt
: > "$summary"
failed=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/${mode}_$corner.log
  grep -h '^FLAT clocks' "$log" | sed "s/^FLAT/FLAT $mode $corner/" >> "$summary" || true
  if grep -q -E '^Error|^\[ERROR|^FLAT FAIL|Segmentation|Killed' "$log"; then
    echo "FLAT FAIL: $mode $corner session failed, see $log" | tee -a "$summary"
    failed=1
  fi
  for check in setup hold; do
    for scope in all boundary; do
      line=$(grep -h "^FLAT $mode $corner $check $scope " "$out/${mode}_$corner.txt" 2> /dev/null || true)
      if ! [[ "$line" =~ ^FLAT\ [a-z]+\ [a-z]+\ [a-z]+\ [a-z]+\ (-?[0-9.]+)\ ps ]]; then
        echo "FLAT FAIL: no $check $scope figure for $mode $corner, see $log" | tee -a "$summary"
        failed=1
        continue
      fi
      echo "$line" >> "$summary"
      if awk -v slack="${BASH_REMATCH[1]}" 'BEGIN { exit !(slack < 0) }'; then
        echo "FLAT FAIL: $mode $corner $check $scope slack ${BASH_REMATCH[1]} ps" | tee -a "$summary"
        failed=1
      fi
    done
  done
done
grep -v 'FLAT FAIL' "$summary" | cut -d' ' -f1-7 || true
if [ "$failed" -ne 0 ]; then
  echo "FLAT FAIL, see $summary"
  exit 1
fi
echo "FLAT PASS, see $summary"
