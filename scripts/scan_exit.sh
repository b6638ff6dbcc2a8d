#!/bin/sh
# ============================================================================
# scan_exit.sh : scan-mode exit from random flop contents (Verilator)
# ============================================================================
# Arguments starting with + are passed to every run. SEEDS sets the number
# of random starting states, and DESIGN_JSON names another design file,
# whose sources are listed from the project root.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/scan_exit"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell"
seeds="${SEEDS:-8}"
mkdir -p "$build"

design="${DESIGN_JSON:-$root/design.json}"
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' "$root" "$design")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --x-assign unique --x-initial unique \
  --top-module scan_exit_tb -Mdir "$build/obj" -o scan_exit \
  $sources "$root"/sim/*.sv "$root/tb/scan_exit_tb.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; exit 1; }

failed=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  "$build/obj/scan_exit" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$build/run_$seed.log" 2>&1 || true
  result=$(grep -E "^SCAN EXIT (PASS|FAIL)" "$build/run_$seed.log" || echo "SCAN EXIT FAIL: no verdict")
  echo "seed $seed: $result"
  case $result in
    "SCAN EXIT PASS") ;;
    *) failed=$((failed + 1)); grep -E "^FAIL|%Error" "$build/run_$seed.log" | head -5 ;;
  esac
  seed=$((seed + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "SCAN EXIT FAIL: $failed of $seeds starting states"
  exit 1
fi
echo "SCAN EXIT PASS: $seeds starting states"
