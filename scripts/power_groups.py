#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power by group and kind
# ============================================================================
import csv
import sys
import tomllib

GROUPS = [
    ("clock", "Clock network"),
    ("register", "Registers"),
    ("combinational", "Combinational, without hold buffers"),
    ("hold", "Hold buffers"),
    ("macro", "Macros"),
]
KINDS = [("switching_w", "Switching"), ("internal_w", "Internal"), ("leakage_w", "Leakage")]


def fail(reason):
    print(f"power_groups: {reason}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: power_groups.py CLASSES_TSV INSTANCES_TSV LIMITS_TOML")
    classes_path, instances_path, limits_path = sys.argv[1:]

    # The sign-off adds a stated power per macro to the macro's Liberty
    # power, so it is read here and shown in a column of its own.
    with open(limits_path, "rb") as handle:
        stated_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not stated_mw:
        fail(f"{limits_path}: no power.macro_mw table")

    with open(classes_path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["instance", "group"]:
        fail(f"{classes_path}: no instance/group header")
    groups = {}
    for row in rows[1:]:
        if len(row) != 2 or row[1] not in dict(GROUPS):
            fail(f"{classes_path}: unparsed line {row}")
        groups[row[0]] = row[1]

    sums = {(group, kind): 0.0 for group, _ in GROUPS for kind, _ in KINDS}
    counts = {group: 0 for group, _ in GROUPS}
    stated = {group: 0.0 for group, _ in GROUPS}
    total_column = 0.0
    with open(instances_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{instances_path}: header {header}")
        for row in reader:
            if len(row) != len(expected):
                fail(f"{instances_path}: unparsed line {row}")
            record = dict(zip(expected, row))
            group = groups.get(record["instance"])
            if group is None:
                fail(f"{instances_path}: {record['instance']} not in the database")
            try:
                values = {kind: float(record[kind]) for kind, _ in KINDS}
                total_column += float(record["total_w"])
            except ValueError:
                fail(f"{instances_path}: unparsed line {row}")
            counts[group] += 1
            if group == "macro":
                if record["cell"] not in stated_mw:
                    fail(f"{record['cell']} has no stated power in {limits_path}")
                stated[group] += stated_mw[record["cell"]] * 1e-3
            for kind, value in values.items():
                sums[(group, kind)] += value

    total = sum(sums.values())
    if abs(total - total_column) > 1e-9:
        fail(f"kinds add to {total * 1e3:.4f} mW, total column {total_column * 1e3:.4f} mW")

    grand = total + sum(stated.values())

    # Table in mW
    width = [38, 10, 10, 10, 10, 10, 10, 8]
    rule = "  ".join("=" * w for w in width)
    heading = ["Group", "Instances"] + [label for _, label in KINDS] + ["Stated", "Total", "Share"]
    print(rule)
    print("  ".join(f"{text:<{w}}" for text, w in zip(heading, width)).rstrip())
    print(rule)
    kind_totals = {kind: 0.0 for kind, _ in KINDS}
    for group, label in GROUPS:
        values = [sums[(group, kind)] * 1e3 for kind, _ in KINDS]
        for (kind, _), value in zip(KINDS, values):
            kind_totals[kind] += value
        row_total = sum(values) + stated[group] * 1e3
        cells = [label, f"{counts[group]:,}"] + [f"{v:.2f}" for v in values]
        cells += [f"{stated[group] * 1e3:.2f}" if stated[group] else "",
                  f"{row_total:.2f}", f"{100 * row_total / (grand * 1e3):.1f}%"]
        print("  ".join(f"{text:<{w}}" for text, w in zip(cells, width)).rstrip())
    print(rule)
    cells = ["Total", f"{sum(counts.values()):,}"] + [f"{kind_totals[k]:.2f}" for k, _ in KINDS]
    cells += [f"{sum(stated.values()) * 1e3:.2f}", f"{grand * 1e3:.2f}", "100.0%"]
    print("  ".join(f"{text:<{w}}" for text, w in zip(cells, width)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
