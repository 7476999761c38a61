#!/usr/bin/env bash
# Detailed routing of ECO round STAGE in up to three attempts, each in a new OpenROAD session from the round's
# globally routed database (flow/eco_route.tcl). An attempt that the router stops at a pin without an access
# point (DRT-1231) adds that pin to build/flow/STAGE/access_pins.txt, and the next attempt takes up the wires of
# every net on the pin's cell as well. Any other failure, or a third stop, fails the stage.
set -o pipefail
threads=$1
stage=$2
dir=build/flow/$stage
rm -f "$dir/access_pins.txt"
touch "$dir/access_pins.txt"
rm -rf "$dir"/route_[0-9]*
for attempt in 1 2 3; do
  echo "eco_route_attempt $attempt" >> "$dir/metrics.txt"
  status=0
  FLOW_ECO_STAGE=$stage flow/run_stage.sh "$threads" "$stage/route_$attempt" flow/eco_route.tcl > /dev/null || status=$?
  cat "$dir/route_$attempt/metrics.txt" >> "$dir/metrics.txt" 2>/dev/null
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$dir/route_$attempt/route_$attempt.log")
  if [ -z "$pins" ]; then
    echo "$stage: routing attempt $attempt failed, not at a pin without an access point" >&2
    tail -20 "$dir/route_$attempt/route_$attempt.log" >&2
    exit 1
  fi
  echo "$stage: routing attempt $attempt stopped at a pin without an access point:" $pins >&2
  echo "$pins" >> "$dir/access_pins.txt"
done
echo "$stage: three routing attempts stopped at pins without an access point" >&2
exit 1
