#!/usr/bin/env python3
# ============================================================================
# drc_eco_windows.py : drc windows that hold rerouted wires
# ============================================================================
"""Usage: drc_eco_windows.py DEF TOUCHED_NETS FOLDER...

TOUCHED_NETS is the touched_nets.txt of a metal-only ECO stage and DEF its
final.def. Every window of 10 um that a wire or via of a touched net
crosses is listed, with the draws (drc folders of `signoff run --only drc`)
that drew it, and the coverage of the whole die over all draws. The script
exits 1 while a window with a rerouted wire has not been drawn.
"""
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import window_centre  # noqa: E402

WINDOW_UM = 10.0


def touched_nets(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[1:2] != ["removed"]:
            names.add(fields[0])
    if not names:
        raise SystemExit(f"drc_eco_windows: no net in {path}")
    return names


def wire_windows(def_path, names):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    windows = {}
    found = set()
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                last = points[-1] if points else (None, None)
                points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
            if not points:
                continue
            xs = [p[0] / units for p in points]
            ys = [p[1] / units for p in points]
            for column in range(int(min(xs) // WINDOW_UM), int(max(xs) // WINDOW_UM) + 1):
                for row in range(int(min(ys) // WINDOW_UM), int(max(ys) // WINDOW_UM) + 1):
                    windows.setdefault((column, row), set()).add(name)
    missing = names - found
    if missing:
        raise SystemExit(f"drc_eco_windows: {len(missing)} touched nets not routed in {def_path}, "
                         f"first {sorted(missing)[0]}")
    columns = math.ceil(die[2] / units / WINDOW_UM)
    rows = math.ceil(die[3] / units / WINDOW_UM)
    return windows, columns * rows


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    windows, total = wire_windows(sys.argv[1], touched_nets(sys.argv[2]))

    drawn = {}
    for folder in sys.argv[3:]:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            raise SystemExit(f"drc_eco_windows: no window GDS in {folder}")
        for path in files:
            x, y = window_centre(path)
            drawn.setdefault((int(x // WINDOW_UM), int(y // WINDOW_UM)), []).append(folder)

    print(f"windows of {WINDOW_UM:g} um with a rerouted wire: {len(windows)}")
    print(f"{'window':>10} {'x um':>6} {'y um':>6} {'nets':>5}  first drawn by")
    for key in sorted(windows, key=lambda k: (k[1], k[0])):
        first = drawn[key][0] if key in drawn else "not drawn"
        print(f"{'%d,%d' % key:>10} {key[0] * WINDOW_UM:6.0f} {key[1] * WINDOW_UM:6.0f} "
              f"{len(windows[key]):5d}  {first}")
    covered = [key for key in windows if key in drawn]
    print(f"rerouted windows drawn: {len(covered)} of {len(windows)}")
    print(f"die windows drawn: {len(drawn)} of {total} ({100.0 * len(drawn) / total:.1f}%)")
    if len(covered) < len(windows):
        print("DRC ECO WINDOWS OPEN")
        sys.exit(1)
    print("DRC ECO WINDOWS COVERED")


if __name__ == "__main__":
    main()
