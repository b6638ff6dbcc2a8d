#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : die windows covered by several drc draws
# ============================================================================
"""Usage: drc_windows.py TOTAL FOLDER...

Each FOLDER is the drc folder of one `signoff run --only drc` draw. A window
is located by the centre of the shapes of its cut GDS that lie inside a
20 um box, and windows of different draws closer than 4 um count as one.
"""
import sys
from pathlib import Path

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    best = None
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 20 or box.height() > 20:
            continue
        if best is None or region.count() > best[0]:
            best = (region.count(), box.center())
    if best is None:
        raise SystemExit(f"drc_windows: no layer of {path} lies inside one window")
    return best[1].x, best[1].y


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    total = int(sys.argv[1])
    found = []
    for folder in sys.argv[2:]:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {folder}")
        fresh = 0
        for path in files:
            x, y = window_centre(path)
            if not any(abs(x - u) < 4 and abs(y - v) < 4 for u, v in found):
                found.append((x, y))
                fresh += 1
        print(f"{folder}: {len(files)} windows, {fresh} not drawn before, "
              f"{len(found)} of {total} covered ({100.0 * len(found) / total:.1f}%)")
    print(f"DRC WINDOWS {len(found)} of {total}")


if __name__ == "__main__":
    main()
