#!/usr/bin/env bash
# Clock-tree slew of one level in every sign-off mode at SS, TT and FF
# Usage: scripts/clock_slew.sh [--tight-limit | --no-clock-limit] [--constraints DIR] [--out DIR] LEVEL ODB SPEF_DIR
# The limit is the clock-path max transition of the mode's constraints. SPEF_DIR
# holds CORNER.spef as sign-off writes them. --tight-limit adds a limit of 1 ps
# and --no-clock-limit drops the constraints' own, and both must fail.
# --constraints reads the modes' SDC files from another folder.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

fault=none
constraints=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --tight-limit) fault=tight; shift ;;
    --no-clock-limit) fault=no_limit; shift ;;
    --constraints) constraints=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: $0 [--tight-limit | --no-clock-limit] [--constraints DIR] [--out DIR] LEVEL ODB SPEF_DIR" >&2
  exit 2
fi
level=$1
odb=$(realpath -m "$2")
spef_dir=$(realpath -m "$3")
out=$(realpath -m "${out:-build/clock_slew/$level}")

command -v openroad > /dev/null || { echo "CLOCK SLEW FAIL: openroad not found" >&2; exit 1; }
: "${FLOW_HOME:?CLOCK SLEW FAIL: FLOW_HOME is not set}"
mkdir -p "$out"
rm -f "$out"/*.list "$out"/*.txt "$out"/*.rpt "$out"/*.log "$out"/*.sdc "$out"/*.setup.tcl

# Modes and corners as sign-off reads them
# One setup file a session: the mode's SDC files and variables, and the
# macros' Liberty of the corner.
python3 - signoff/$level.toml "$level" "$odb" "$spef_dir" "$out" "$constraints" > "$out/sessions.list" <<'EOF'
import os
import re
import sys
import tomllib

config, level, odb, spef_dir, out, constraints = sys.argv[1:]
roles = {"SS": "slow", "TT": "typical", "FF": "fast"}


def tcl(value):
    return '"' + re.sub(r'([\\"$\[\]])', r"\\\1", str(value)) + '"'


def tcl_list(values):
    return "[list " + " ".join(tcl(value) for value in values) + "]"


def existing(path):
    if not os.path.isfile(path):
        sys.exit(f"CLOCK SLEW FAIL: missing {path}")
    return os.path.abspath(path)


with open(config, "rb") as file:
    settings = tomllib.load(file)
modes = settings.get("mode")
if not modes:
    sys.exit(f"CLOCK SLEW FAIL: {config} has no [[mode]]")
existing(odb)
for mode in modes:
    files = mode["sdc"]
    if constraints:
        files = [os.path.join(constraints, os.path.basename(file)) for file in files]
    files = [existing(file) for file in files]
    variables = [word for pair in mode.get("vars", {}).items() for word in pair]
    for corner in mode.get("corners", list(roles)):
        if corner not in roles:
            sys.exit(f"CLOCK SLEW FAIL: corner {corner} of mode {mode['name']} is not one of {', '.join(roles)}")
        role = roles[corner]
        libraries = [existing(macro["lib"][role]) for macro in settings.get("macro", []) if "lib" in macro]
        session = f"{mode['name']}_{corner}"
        with open(f"{out}/{session}.setup.tcl", "w") as setup:
            setup.write(f"set level {tcl(level)}\n")
            setup.write(f"set mode {tcl(mode['name'])}\n")
            setup.write(f"set corner {tcl(corner)}\n")
            setup.write(f"set role {tcl(role)}\n")
            setup.write(f"set root {tcl(os.getcwd())}\n")
            setup.write(f"set odb {tcl(odb)}\n")
            setup.write(f"set spef {tcl(existing(f'{spef_dir}/{corner}.spef'))}\n")
            setup.write(f"set sdc_files {tcl_list(files)}\n")
            setup.write(f"set mode_variables {tcl_list(variables)}\n")
            setup.write(f"set macro_libraries {tcl_list(libraries)}\n")
        print(session)
EOF
mapfile -t sessions < "$out/sessions.list"
if [ ${#sessions[@]} -eq 0 ]; then
  echo "CLOCK SLEW FAIL: $level: no session to run" >&2
  exit 1
fi

# Sessions, four at a time
run_session() {
  CLOCK_SLEW_SETUP=$out/$1.setup.tcl CLOCK_SLEW_OUT=$out/$1 CLOCK_SLEW_FAULT=$fault \
    timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/clock_slew.tcl \
    > "$out/$1.log" 2>&1
}
running=0
for session in "${sessions[@]}"; do
  if [ $running -ge 4 ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_session "$session" &
  running=$((running + 1))
done
wait || true

# Summary
# A session passes only with its own PASS line.
summary=$out/summary.txt
: > "$summary"
failed=0
for session in "${sessions[@]}"; do
  if ! grep -h '^CLOCK SLEW' "$out/$session.txt" >> "$summary" 2> /dev/null; then
    echo "CLOCK SLEW FAIL: $level $session gave no result, see $out/$session.log" >> "$summary"
  fi
  grep -q '^CLOCK SLEW PASS' "$out/$session.txt" 2> /dev/null || failed=1
done
cat "$summary"
if [ $failed -ne 0 ]; then
  echo "CLOCK SLEW FAIL: $level, see $summary"
  exit 1
fi
echo "CLOCK SLEW PASS: $level, see $summary"
