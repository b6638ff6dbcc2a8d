#!/bin/bash
# ============================================================================
# eco_run.sh : repair session on the routed database, with retry
# ============================================================================
# flow/eco.tcl unroutes the nets whose wires are cut on a pin at a gcell
# edge, which is where DRT-1231 came from on pins that the repair never
# touched. The retry stays as a guard: when the route still stops with
# DRT-1231, the session is run again from its input with that pin's net
# unrouted up front, at most three times, because a second route in the
# same session after the error did not converge. Each pin so found is
# written to unroute_pins.txt in the stage folder, which flow/eco.tcl reads
# beside ECO_UNROUTE_PINS. The attempt that routed is written to
# attempts.txt and to the end of eco.log.
set -u
dir=$STAGE_DIR
: > "$dir/unroute_pins.txt"
rm -f "$dir/attempts.txt"
for attempt in 1 2 3; do
  log=$dir/eco_$attempt.log
  if $OPENROAD -log "$log" flow/eco.tcl; then
    cp "$log" "$dir/eco.log"
    echo "eco_run: routed at attempt $attempt of 3" | tee -a "$dir/eco.log"
    echo "$attempt" > "$dir/attempts.txt"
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
