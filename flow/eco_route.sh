#!/bin/sh
# The ECO's reroute (flow/eco_route.tcl), run by the ECO stage as
#   sh flow/eco_route.sh OPENROAD-COMMAND...
# with LEVEL and OUT_DIR set. The detailed router can stop with DRT-1231 on a
# pin that it finds no access point for once a net beside new cells is
# ripped up (slice run 8: u_lane_array.psum_data[4]_reg/D, on a net the ECO
# had not changed). The pin goes on a list whose nets lose their wires at the
# next start, and the reroute starts again from the edited database; a pin
# that comes back, another error, or a fifth attempt fails the stage.
set -u
pins=$OUT_DIR/eco_route_pins.txt
: > "$pins"
attempt=1
while :; do
  log=$OUT_DIR/eco_route_$attempt.log
  if "$@" flow/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "eco_route: attempt $attempt failed without DRT-1231"
    exit 1
  fi
  if grep -qxF "$pin" "$pins"; then
    echo "eco_route: $pin has no access point again"
    exit 1
  fi
  if [ "$attempt" -ge 5 ]; then
    echo "eco_route: still failing after $attempt attempts"
    exit 1
  fi
  echo "$pin" >> "$pins"
  echo "eco_route: attempt $attempt stopped at $pin; its net is routed anew in attempt $((attempt + 1))"
  attempt=$((attempt + 1))
done
