#!/bin/bash
# ============================================================================
# eco_run.sh : the repair session on the routed database, with DRT-1231 retry
# ============================================================================
# On a routed block the detailed router can stop in pin access with
# DRT-1231 on a pin whose net the repair never touched. A second route in
# the same session after the error did not converge, so the session is run
# again from its input with that pin's net unrouted up front, at most three
# times. Each pin so found is written to unroute_pins.txt in the stage
# folder, which flow/eco.tcl reads beside ECO_UNROUTE_PINS.
set -u
dir=$STAGE_DIR
: > "$dir/unroute_pins.txt"
for attempt in 1 2 3; do
  log=$dir/eco_$attempt.log
  if $OPENROAD -log "$log" flow/eco.tcl; then
    cp "$log" "$dir/eco.log"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1 | tr -d '\\')
  if [ -z "$pin" ]; then
    echo "eco_run: attempt $attempt failed without DRT-1231, see $log"
    exit 1
  fi
  echo "eco_run: attempt $attempt stopped with DRT-1231 on $pin; the next attempt unroutes its net first"
  echo "$pin" >> "$dir/unroute_pins.txt"
done
echo "eco_run: three attempts stopped with DRT-1231"
exit 1
