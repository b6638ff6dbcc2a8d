#!/bin/bash
# ============================================================================
# compare_cones.sh : registers whose next state differs between netlists
# ============================================================================
# Usage: OUT_DIR=folder [PINS="pattern ..."] compare_cones.sh RELEASE.v REVISED.v
#
# Each netlist is cut at its flip-flops, clock gates and macros, whose pins
# become ports named after the instance. Combinational cells take their
# functions from the SS Liberty files. The input pins that PINS selects
# (instance/pin patterns, every output port by default) are then proved
# equal in the two cut netlists, so every unproven one is a register, macro
# or output whose input function differs. Cones through the multipliers of
# two syntheses are too hard for the prover, so PINS is kept to the units
# that a change can reach.
set -euo pipefail

release=$1
revised=$2
out=${OUT_DIR:?OUT_DIR must name a folder}
platform=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
libraries=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libraries="$libraries read_liberty -ignore_miss_func $(ls "$platform"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*);"
  done
  libraries="$libraries read_liberty -lib $(ls "$platform"/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib*);"
done
for macro in fakeram_256x64 fakeram7_64x256 fakeregfile_128x64; do
  libraries="$libraries read_liberty -lib $platform/$macro.lib;"
done

# ----------------------------------------------------------------------------
# Cut netlists
# ----------------------------------------------------------------------------
cut() {
  yosys -q -l "$out/cut_$2.log" -p "$libraries
    read_verilog $1
    hierarchy -top demod
    flatten
    expose -evert t:*_ASAP7_75t_* t:fake*
    rename -hide w:* i:* o:* %u %d
    opt_clean -purge
    rename demod $2
    write_rtlil $out/$2.il"
}
cut "$release" release
cut "$revised" revised

# ----------------------------------------------------------------------------
# Common ports
# ----------------------------------------------------------------------------
# A final netlist has scan inputs, spare cells and lockup latches that a
# synthesized one lacks. Ports of one netlist only, and outputs that PINS
# leaves out, become private wires, since equiv_make pairs every public
# name. Ports of one netlist only are counted.
python3 - "$out" "${PINS:-*}" <<'PYTHON'
import fnmatch
import re
import sys

folder = sys.argv[1]
selected = sys.argv[2].split()
pattern = re.compile(r"^(\s*wire (?:width \d+ )?)(input|output) \d+ (\S+)$")

def ports(name):
    with open(f"{folder}/{name}.il") as handle:
        return {match.group(3) for match in map(pattern.match, handle) if match}

def wanted(port, direction):
    instance, dot, pin = port.lstrip("\\").rpartition(".")
    name = f"{instance}/{pin}" if dot else pin
    return direction == "input" or any(fnmatch.fnmatchcase(name, pattern) for pattern in selected)

release, revised = ports("release"), ports("revised")
common = release & revised
for name, own in (("release", release), ("revised", revised)):
    with open(f"{folder}/{name}.il") as source:
        lines = source.readlines()
    hidden = set()
    for line in lines:
        match = pattern.match(line.rstrip("\n"))
        if match and (match.group(3) not in common or not wanted(match.group(3), match.group(2))):
            hidden.add(match.group(3))
    with open(f"{folder}/{name}_common.il", "w") as target:
        for line in lines:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(3) in hidden:
                line = f"{match.group(1)}{match.group(3)}\n"
            if "\\" in line:
                line = " ".join("$" + token[1:] if token in hidden else token
                                for token in line.rstrip("\n").split(" ")) + "\n"
            target.write(line)
    with open(f"{folder}/{name}_only.txt", "w") as handle:
        handle.writelines(f"{port}\n" for port in sorted(own - common))
PYTHON

# ----------------------------------------------------------------------------
# Proof port by port
# ----------------------------------------------------------------------------
yosys -q -l "$out/equiv.log" -p "
  read_rtlil $out/release_common.il
  read_rtlil $out/revised_common.il
  equiv_make release revised equiv
  hierarchy -top equiv
  equiv_simple
  tee -q -o $out/status.txt equiv_status"

found=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$out/status.txt")
unproven=$(grep -c '^ *Unproven \$equiv ' "$out/status.txt" || true)
if [ -z "$found" ] || [ "$found" -eq 0 ]; then
  echo "CHECK FAIL: no compared ports in $out/status.txt"
  exit 1
fi

only_release=$(wc -l < "$out/release_only.txt")
only_revised=$(wc -l < "$out/revised_only.txt")

echo "# generated by eco/compare_cones.sh"
echo "release netlist  $release"
echo "revised netlist  $revised"
echo "compared ports   $found (flip-flop, clock gate and macro pins, and outputs)"
echo "proved equal     $((found - unproven))"
echo "not proved equal $unproven"
echo "ports of one netlist only, not compared: release $only_release, revised $only_revised"
echo
echo "Pins not proved equal, whose input function the change reaches:"
sed -n 's/^ *Unproven \$equiv .*: \\\(.*\)_gold \\.*/  \1/p' "$out/status.txt" | sort -V
