#!/bin/bash
# release 1.2: the route step of flow/lp_hold_buffers.tcl, repeated while the
# detailed router stops on a pin without an access point (DRT-1231). In run 20
# the router stopped so on a pin 130 um from the edit, on a net that the edit
# had not touched, an hour into the stage. Each such pin is added to a list
# kept beside the edited database and named by its digest, so that an attempt
# on the same edited database takes the wires of every pin's net found so far.
# At most LP_HOLD_ROUTE_ATTEMPTS attempts (3); any other failure stops at once.
set -u
build=${BUILD:?}
attempts=${LP_HOLD_ROUTE_ATTEMPTS:-3}
digest=$(sha256sum "$build/5_6_hold_edit.odb" | cut -c1-12)
pins="$build/5_6_hold_access_pins_$digest.txt"
touch "$pins"
for attempt in $(seq 1 "$attempts"); do
  log="$build/logs/lp_hold_route_attempt_$attempt.log"
  echo "attempt $attempt: $(wc -l < "$pins") pins without access found before"
  if LP_HOLD_BUFFER_STEP=route LP_HOLD_ACCESS_PINS="$pins" \
      openroad -no_init -no_splash -exit flow/lp_hold_buffers.tcl > "$log" 2>&1; then
    echo "attempt $attempt: routed"
    exit 0
  fi
  pin=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" | head -n 1 | awk '{ print $3 }')
  if [ -z "$pin" ]; then
    tail -n 20 "$log"
    echo "attempt $attempt: failed, not on a pin without access"
    exit 1
  fi
  if grep -qxF "$pin" "$pins"; then
    echo "attempt $attempt: $pin had no access point again"
    exit 1
  fi
  echo "$pin" >> "$pins"
  echo "attempt $attempt: $pin has no access point, its net is routed again next"
done
echo "no route after $attempts attempts"
exit 1
