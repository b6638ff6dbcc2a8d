#!/bin/bash
# ============================================================================
# metal_eco_run.sh : metal-only ECO sessions, GDS and report
# ============================================================================
set -u
dir=$STAGE_DIR
report=$dir/metal_eco.rpt
: > "$dir/unroute_pins.txt"
: > "$dir/steps.txt"

timed() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" || { echo "metal_eco_run: $name failed"; exit 1; }
  printf "%-28s %8d\n" "$name" $((SECONDS - start)) >> "$dir/steps.txt"
}

# ----------------------------------------------------------------------------
# Patch and route
# ----------------------------------------------------------------------------
# The router can stop in pin access with DRT-1231 on a pin of a net that
# the patch never touched, and a second route in the same session does not
# converge. The session is run again from the start copy with that pin's
# net unrouted up front, at most three times.
routed=0
for attempt in 1 2 3; do
  log=$dir/metal_eco_$attempt.log
  start=$SECONDS
  if $OPENROAD -log "$log" flow/metal_eco.tcl; then
    cp "$log" "$dir/metal_eco.log"
    routed=1
    break
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1 | tr -d '\\')
  if [ -z "$pin" ]; then
    echo "metal_eco_run: attempt $attempt failed without DRT-1231, see $log"
    exit 1
  fi
  echo "metal_eco_run: attempt $attempt stopped with DRT-1231 on $pin; the next attempt unroutes its net first"
  printf "%-28s %8d\n" "attempt $attempt, DRT-1231" $((SECONDS - start)) >> "$dir/steps.txt"
  echo "$pin" >> "$dir/unroute_pins.txt"
done
if [ $routed -ne 1 ]; then
  echo "metal_eco_run: three attempts stopped with DRT-1231"
  exit 1
fi

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
gds() {
  $PYTHON_EXE flow/gds.py "$dir/final.def" "$dir/final.gds" > "$dir/gds.log" 2>&1 || { tail -20 "$dir/gds.log"; return 1; }
}
timed "gds" gds

# ----------------------------------------------------------------------------
# Slack before and after
# ----------------------------------------------------------------------------
slack() {
  local database=$1 corner=$2
  INPUT=$dir/$database.odb SPEF=$dir/$database.spef CORNER=$corner NETS=$dir/touched_nets.txt \
    OUT=$dir/slack_${database}_$corner.txt \
    $OPENROAD -log "$dir/timing_${database}_$corner.log" flow/metal_eco_timing.tcl
}
for database in start final; do
  for corner in ss ff; do
    timed "timing, $database $corner" slack $database $corner
  done
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
{
  echo "metal-only ECO"
  echo "patch     $PATCH"
  echo "start     $START"
  echo "database  $dir/final.odb"
  echo
  echo "placement  $(cat "$dir/placement.txt")"
  echo
  echo "touched nets ($(wc -l < "$dir/touched_nets.txt")): name, new or rerouted, loads"
  sed 's/^/  /' "$dir/touched_nets.txt"
  echo
  echo "slack through the touched nets, ps, functional mode (before: start database)"
  awk '
    FNR == 1 { file++ }
    { key = $1; if (!(key in order)) { order[key] = ++count; names[count] = key }
      setup[key, file] = $2; hold[key, file] = $3 }
    END {
      printf "  %-30s %17s %17s %17s %17s\n", "", "setup SS", "hold SS", "setup FF", "hold FF"
      printf "  %-30s %8s %8s %8s %8s %8s %8s %8s %8s\n", "net", "before", "after", "before", "after", "before", "after", "before", "after"
      for (i = 1; i <= count; i++) {
        key = names[i]
        printf "  %-30s %8s %8s %8s %8s %8s %8s %8s %8s\n", key,
          setup[key, 1], setup[key, 3], hold[key, 1], hold[key, 3],
          setup[key, 2], setup[key, 4], hold[key, 2], hold[key, 4]
      }
    }' "$dir/slack_start_ss.txt" "$dir/slack_start_ff.txt" "$dir/slack_final_ss.txt" "$dir/slack_final_ff.txt" || exit 1
  echo
  echo "steps, seconds"
  sed 's/^/  /' "$dir/steps.txt"
} > "$report.new" || exit 1
mv "$report.new" "$report"
cat "$report"
