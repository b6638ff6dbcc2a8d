#!/bin/sh
# ============================================================================
# divider_phase_netlist.sh : divided clock phase on the routed netlist
# ============================================================================
# A .odb argument is the database whose netlist is simulated (final.odb if
# none is given), a .v argument is simulated as it is, and a +argument is
# passed to the simulation. SIMULATOR selects icarus or verilator, and
# OUTPUT_DIR moves the build folder.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${OUTPUT_DIR:-$root/build/divider_phase_netlist}"
database="$root/build/demod/eco/final.odb"
netlist=""
plusargs=""

fail() {
  echo "divider_phase_netlist: $1"
  echo "DIVIDER PHASE NETLIST FAIL"
  exit 1
}

absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# Each generated file is replaced only when its contents change, so that
# Verilator can skip an unchanged build.
update() {
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME must point at the flow installation"
platform="$FLOW_HOME/platforms/asap7"

for argument in "$@"; do
  case $argument in
    *.odb) [ -f "$argument" ] || fail "$argument is missing"; database=$(absolute "$argument") ;;
    *.v)   [ -f "$argument" ] || fail "$argument is missing"; netlist=$(absolute "$argument") ;;
    +*)    plusargs="$plusargs $argument" ;;
    *)     fail "unknown argument $argument" ;;
  esac
done

[ -n "$netlist" ] || [ -f "$database" ] || fail "$database is missing"
mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ -z "$netlist" ]; then
  netlist="$build/netlist.v"
  INPUT="$database" OUTPUT="$netlist.new" \
    openroad -no_init -no_splash -exit -log "$build/netlist.log" "$root/scripts/scan_shift_netlist.tcl" > /dev/null \
    || fail "netlist not written from $database, see $build/netlist.log"
  update "$netlist"
fi

# The shell in tb/divider_phase_netlist_tb.sv takes the name demod.
sed 's/^module demod (/module demod_netlist (/' "$netlist" > "$build/demod_netlist.v.new"
update "$build/demod_netlist.v"
grep -q '^module demod_netlist (' "$build/demod_netlist.v" || fail "no module demod in $netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog models are built on UDPs, so the models are written by
# Yosys from the functions in the SS Liberty files instead.
libraries=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries="$libraries read_liberty -ignore_miss_func $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*);"
  done
done
yosys -q -l "$build/cells.log" -p "$libraries write_verilog -noattr $build/cells.v.new" > /dev/null \
  || fail "cell models not written, see $build/cells.log"
update "$build/cells.v"

# read_liberty finds no function for a clock gate and leaves it out, so each
# one in the netlist gets a latch model here.
: > "$build/clock_gates.v.new"
for cell in $(grep -o 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  cat >> "$build/clock_gates.v.new" <<EOF
module $cell (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  reg    enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

EOF
done
update "$build/clock_gates.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Icarus is the default, because it builds and runs the netlist in about a
# minute and a half, with the flops starting at X as in the RTL run.
# Verilator takes about a minute longer to build, and every flop then starts
# from a random value instead. Its C++ is compiled without optimization,
# which saves several minutes of build for a run of a few seconds.
sources="$root/tb/divider_phase_tb.sv $root/tb/divider_phase_netlist_tb.sv
  $build/demod_netlist.v $build/cells.v $build/clock_gates.v $(ls "$root"/sim/*.sv)"

case ${SIMULATOR:-icarus} in
  icarus)
    iverilog -g2012 -o "$build/divider_phase_netlist.vvp" -s divider_phase_tb $sources \
      > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; fail "Icarus build failed, see $build/build.log"; }
    vvp -n "$build/divider_phase_netlist.vvp" $plusargs > "$build/run.log" 2>&1
    ;;
  verilator)
    verilator --binary --timing -j "${THREADS:-4}" -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module divider_phase_tb -Mdir "$build/obj" $sources \
      > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; fail "Verilator build failed, see $build/build.log"; }
    "$build/obj/Vdivider_phase_tb" +verilator+rand+reset+2 +verilator+seed+1 $plusargs > "$build/run.log" 2>&1
    ;;
  *)
    fail "unknown simulator ${SIMULATOR}"
    ;;
esac
status=$?
cat "$build/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Besides the testbench verdict, every release must match the RTL run: E0
# on clk_core edge 26 after rst_n rises, with 5 clk_quarter edges in reset.
release_edge=26
quarter_in_reset=5

[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^DIVIDER PHASE PASS' "$build/run.log" || fail "testbench verdict is not PASS"
! grep -q '^FAIL' "$build/run.log" || fail "$(grep -c '^FAIL' "$build/run.log") failure lines"

edges=$(sed -n 's/^probe edges: clk_core \([0-9]*\) clk_half \([0-9]*\) clk_quarter \([0-9]*\),.*/\1 \2 \3/p' "$build/run.log")
[ -n "$edges" ] || fail "no edge counts printed"
for count in $edges; do
  [ "$count" -gt 0 ] || fail "a divided clock probe saw no edges ($edges)"
done

releases=$(grep -c '^release [0-9]*: ' "$build/run.log")
expected="E0 is clk_core edge $release_edge after rst_n rises, $quarter_in_reset clk_quarter edges in reset"
others=$(grep '^release [0-9]*: ' "$build/run.log" | grep -vc ": $expected\$")
[ "$releases" -gt 0 ] || fail "no timed release"
[ "$others" -eq 0 ] || fail "$others of $releases timed releases differ from the RTL"

set -- $edges
echo "DIVIDER PHASE NETLIST PASS: $(sed -n 's/^DIVIDER PHASE PASS: //p' "$build/run.log"), E0 on edge $release_edge in $releases timed releases, $1 clk_core, $2 clk_half and $3 clk_quarter edges"
