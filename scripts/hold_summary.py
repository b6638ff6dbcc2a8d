#!/usr/bin/env python3
# ============================================================================
# hold_summary.py : hold buffer chains by class and cause
# ============================================================================
import csv
import statistics
import sys


def fail(reason):
    print(f"hold_summary: {reason}", file=sys.stderr)
    sys.exit(1)


def number(row, key):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        return None


def load(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no rows")
    for row in rows:
        if None in row.values() or number(row, "slack_ps") is None:
            fail(f"{path}: unparsed line {row}")
    return rows


def summary(rows, label):
    # Skew is the capture minus launch arrival less the reconvergence credit,
    # as the hold check sees it.
    timed = [r for r in rows if number(r, "launch_ps") is not None]
    skews = [number(r, "capture_ps") - number(r, "launch_ps") - number(r, "crpr_ps") for r in timed]
    bare = [number(r, "slack_ps") - number(r, "chain_ps") for r in rows]
    zero = [number(r, "slack_ps") - number(r, "chain_ps") + s for r, s in zip(timed, skews)]
    crossing = sum(1 for r in rows if r["launch_clock"] != r["capture_clock"])
    leaf_hops = sum(1 for r in timed if r["launch_leaf"] != r["capture_leaf"])
    tree_hops = sum(1 for r in timed if r["launch_root"] != r["capture_root"])
    print(f"{label:<22} {len(rows):>5} {statistics.median(number(r, 'chain_ps') for r in rows):>7.1f}"
          f" {statistics.median(skews) if skews else float('nan'):>7.1f}"
          f" {min(skews) if skews else float('nan'):>7.1f} {max(skews) if skews else float('nan'):>7.1f}"
          f" {sum(v >= 0 for v in bare):>3}/{len(bare):<3} {sum(v >= 0 for v in zero):>3}/{len(zero):<3}"
          f" {crossing:>5} {leaf_hops:>3}/{len(timed):<3} {tree_hops:>3}"
          f" {statistics.median(number(r, 'margin_ps') for r in rows):>6.1f}")


def main():
    if len(sys.argv) < 2:
        fail("usage: hold_summary.py CAUSES_TSV...")
    print(f"{'class, mode, corner':<22} {'paths':>5} {'chain':>7} {'skew':>7} {'min':>7} {'max':>7}"
          f" {'bare':>7} {'zero':>7} {'cross':>5} {'leaf':>7} {'tree':>3} {'margin':>6}")
    for path in sys.argv[1:]:
        rows = load(path)
        for kind in ("sram", "scan_in", "data", "other"):
            chosen = [r for r in rows if r["class"] == kind]
            if chosen:
                summary(chosen, f"{kind} {chosen[0]['mode']} {chosen[0]['corner']}")


if __name__ == "__main__":
    main()
