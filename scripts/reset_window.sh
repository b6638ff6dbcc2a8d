#!/bin/sh
# ============================================================================
# reset_window.sh : records and reports across rst_n (Verilator)
# ============================================================================
# A .sv argument is used in place of the rtl/ file of the same name, and a
# +argument is passed to the simulation.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/reset_window"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
  esac
done

sources=""
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  file="$root/$file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
    fi
  done
  sources="$sources $file"
done

rm -rf "$build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_window_tb -Mdir "$build/obj" -o reset_window \
  $sources "$root"/sim/*.sv "$root/tb/reset_window_tb.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; exit 1; }

cd "$root"
"$build/obj/reset_window" $plusargs > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^RESET WINDOW PASS" "$build/run.log"
