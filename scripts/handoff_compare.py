#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : hand-off views against a base release
# ============================================================================
import argparse
import collections
import difflib
import os
import re
import sys

# LEF coordinates are kept as integers of this many per micron, finer than
# any database unit of the kit.
LEF_SCALE = 10000


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"CHECK FAIL: {text}")

    def title(self, text):
        self.add()
        self.add(text)
        self.add("-" * len(text))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_tokens(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def scaled(value):
    return round(float(value) * LEF_SCALE)


def lef_shape(statement, layer):
    # RECT and POLYGON may carry a MASK number ahead of the points.
    kind, values = statement[0], statement[1:]
    if values[:1] == ["MASK"]:
        kind, values = f"{kind} MASK {values[1]}", values[2:]
    if kind.startswith("RECT"):
        if len(values) != 4:
            raise Unreadable(f"RECT with {len(values)} values on {layer}")
        x1, y1, x2, y2 = (scaled(value) for value in values)
        points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    elif kind.startswith("POLYGON"):
        points = tuple(scaled(value) for value in values)
    else:
        points = tuple(values)
    return (layer, kind, points)


def shape_text(shape):
    layer, kind, points = shape
    values = " ".join(f"{value / LEF_SCALE:g}" if isinstance(value, int) else value for value in points)
    return f"{layer} {kind} {values}"


def read_lef(path, design):
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes_until_end():
        # Shapes of a PORT or OBS up to its bare END
        nonlocal position
        layer = None
        shapes = []
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON", "VIA"):
                if layer is None and words[0] != "VIA":
                    raise Unreadable(f"{words[0]} before any LAYER")
                shapes.append(lef_shape(words, layer))
            else:
                shapes.append((layer, " ".join(words), ()))
        position += 1
        return shapes

    macro = None
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO" and tokens[position + 1] == design:
                position += 2
                macro = {"statements": {}, "pins": {}, "obs": []}
                while not (tokens[position] == "END" and tokens[position + 1] == design):
                    word = tokens[position]
                    if word == "PIN":
                        name = tokens[position + 1]
                        position += 2
                        pin = {"statements": {}, "shapes": []}
                        while not (tokens[position] == "END" and tokens[position + 1] == name):
                            if tokens[position] == "PORT":
                                position += 1
                                pin["shapes"].extend(shapes_until_end())
                            else:
                                words = statement()
                                pin["statements"][words[0]] = " ".join(words)
                        position += 2
                        if name in macro["pins"]:
                            raise Unreadable(f"PIN {name} given twice")
                        macro["pins"][name] = pin
                    elif word == "OBS":
                        position += 1
                        macro["obs"].extend(shapes_until_end())
                    else:
                        words = statement()
                        macro["statements"][words[0]] = " ".join(words)
                position += 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while not (tokens[position] == "END" and tokens[position + 1] == word):
                    position += 1
                position += 2
            elif word == "END" and tokens[position + 1] == "LIBRARY":
                break
            elif word == "MACRO":
                raise Unreadable(f"macro {tokens[position + 1]}, not {design}")
            else:
                statement()
    except (IndexError, ValueError) as error:
        raise Unreadable(f"ends inside a statement ({error})")
    if macro is None:
        raise Unreadable(f"no MACRO {design}")
    return macro


def outline(macro):
    size = macro["statements"].get("SIZE", "").split()
    if len(size) != 4 or size[2] != "BY":
        raise Unreadable("no SIZE")
    return scaled(size[1]), scaled(size[3])


def inside(shape, width, height):
    _, kind, points = shape
    if not points or not isinstance(points[0], int):
        return False
    xs, ys = points[0::2], points[1::2]
    return min(xs) >= 0 and min(ys) >= 0 and max(xs) <= width and max(ys) <= height


def compare_lef(report, views, base, design, obs_layers):
    name = f"{design}.lef"
    report.title(f"LEF {name}")
    try:
        new = read_lef(os.path.join(views, name), design)
        old = read_lef(os.path.join(base, name), design)
        width, height = outline(new)
    except OSError as error:
        report.fail(f"{name} cannot be compared: {error.filename}: {error.strerror}")
        return {}
    except Unreadable as error:
        report.fail(f"{name} cannot be compared: {error}")
        return {}

    # Macro statements
    keywords = ["SIZE", "FOREIGN", "ORIGIN"]
    keywords += sorted((set(old["statements"]) | set(new["statements"])) - set(keywords))
    for keyword in keywords:
        before = old["statements"].get(keyword, "none")
        after = new["statements"].get(keyword, "none")
        if before == after:
            report.add(f"{keyword:<10} equal: {after}")
        else:
            report.fail(f"LEF {keyword} differs: base '{before}', views '{after}'")

    # Pins
    only_base = sorted(set(old["pins"]) - set(new["pins"]))
    only_views = sorted(set(new["pins"]) - set(old["pins"]))
    for pin in only_base:
        report.fail(f"LEF pin {pin} is in the base only")
    for pin in only_views:
        report.fail(f"LEF pin {pin} is in the views only")
    moved = 0
    for pin in sorted(set(new["pins"]) & set(old["pins"])):
        before, after = old["pins"][pin], new["pins"][pin]
        if before["statements"] != after["statements"]:
            report.fail(f"LEF pin {pin} statements differ: base {sorted(before['statements'].values())}, "
                        f"views {sorted(after['statements'].values())}")
        removed = collections.Counter(before["shapes"]) - collections.Counter(after["shapes"])
        added = collections.Counter(after["shapes"]) - collections.Counter(before["shapes"])
        if removed or added:
            moved += 1
            shapes = [f"base {shape_text(shape)}" for shape in sorted(removed.elements(), key=shape_text)]
            shapes += [f"views {shape_text(shape)}" for shape in sorted(added.elements(), key=shape_text)]
            report.fail(f"LEF pin {pin} shapes differ: {', '.join(shapes)}")
    shared = len(set(new["pins"]) & set(old["pins"]))
    report.add(f"{'PIN':<10} {shared} pins in both, {len(only_base)} in the base only, "
               f"{len(only_views)} in the views only, {moved} with other shapes")

    # Obstructions
    report.add()
    report.add(f"Obstruction shapes by layer, changes allowed on {' '.join(obs_layers)} inside "
               f"{width / LEF_SCALE:g} by {height / LEF_SCALE:g} um:")
    report.add()
    report.add(f"  {'layer':<8} {'base':>8} {'views':>8} {'added':>8} {'removed':>8}  note")
    old_obs = collections.Counter(old["obs"])
    new_obs = collections.Counter(new["obs"])
    layers = []
    for shape in list(old["obs"]) + list(new["obs"]):
        if shape[0] not in layers:
            layers.append(shape[0])
    counts = {}
    problems = []
    for layer in layers:
        before = collections.Counter({shape: count for shape, count in old_obs.items() if shape[0] == layer})
        after = collections.Counter({shape: count for shape, count in new_obs.items() if shape[0] == layer})
        added = after - before
        removed = before - after
        outside = [shape for shape in (added + removed).elements() if not inside(shape, width, height)]
        note = ""
        if (added or removed) and layer not in obs_layers:
            note = "changed on a frozen layer"
        elif outside:
            note = f"changed shapes outside the outline: {len(outside)}"
        counts[layer] = (sum(added.values()), sum(removed.values()))
        report.add(f"  {layer:<8} {sum(before.values()):>8} {sum(after.values()):>8} "
                   f"{sum(added.values()):>8} {sum(removed.values()):>8}  {note}".rstrip())
        if note:
            first = sorted(outside or (added + removed).elements(), key=shape_text)[0]
            problems.append(f"LEF OBS on {layer}: {note}, for example {shape_text(first)}")
    if problems:
        report.add()
    for problem in problems:
        report.fail(problem)
    return counts


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def liberty_group(tokens, position, kind, arguments):
    group = {"kind": kind, "args": arguments, "simple": {}, "complex": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            # The value ends at its semicolon, which write_timing_model leaves
            # out after the cell area.
            group["simple"][name] = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1, name, values)
                group["groups"].append(child)
            else:
                group["complex"][name] = values
                if tokens[position] == ";":
                    position += 1
        else:
            raise Unreadable(f"'{name}' followed by '{tokens[position]}'")
    return group, position + 1


def read_liberty(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    try:
        if tokens[:2] != ["library", "("]:
            raise Unreadable("no library group")
        end = tokens.index(")")
        library, _ = liberty_group(tokens, end + 2, "library", tokens[2:end])
    except (IndexError, ValueError) as error:
        raise Unreadable(f"ends inside a group ({error})")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells")
    if library["simple"].get("time_unit") != "1ps" or \
            library["complex"].get("capacitive_load_unit") != ["1", "fF"]:
        raise Unreadable("units other than 1ps and 1fF")
    return cells[0]


def liberty_pins(group):
    pins = {}
    for child in group["groups"]:
        if child["kind"] == "pin":
            for name in child["args"]:
                pins[name] = child
        elif child["kind"] in ("bus", "bundle"):
            pins.update(liberty_pins(child))
    return pins


def numbers(values):
    try:
        return [float(value) for text in values for value in text.split(",") if value.strip()]
    except ValueError as error:
        raise Unreadable(f"table entry not a number ({error})")


def arcs_of(pin):
    arcs = {}
    for timing in (child for child in pin["groups"] if child["kind"] == "timing"):
        key = (timing["simple"].get("related_pin", "-"), timing["simple"].get("timing_type", "-"),
               timing["simple"].get("timing_sense", "-"), timing["simple"].get("when", ""))
        count = sum(1 for known in arcs if known[:4] == key)
        tables = {}
        for table in timing["groups"]:
            tables[table["kind"]] = {name: numbers(values) for name, values in table["complex"].items()}
        arcs[key + (count,)] = tables
    return arcs


def arc_text(pin, key):
    related, kind, sense, when, count = key
    text = f"{pin}, {kind}" if related == "-" else f"{pin} from {related}, {kind}"
    if sense != "-":
        text += f", {sense}"
    if when:
        text += f", when {when}"
    if count:
        text += f", arc {count + 1}"
    return text


def compare_liberty(report, views, base, name):
    report.title(f"Liberty {name}")
    try:
        new = read_liberty(os.path.join(views, name))
        old = read_liberty(os.path.join(base, name))
        old_pins, new_pins = liberty_pins(old), liberty_pins(new)
        old_pin_arcs = {pin: arcs_of(group) for pin, group in old_pins.items()}
        new_pin_arcs = {pin: arcs_of(group) for pin, group in new_pins.items()}
    except OSError as error:
        report.fail(f"{name} cannot be compared: {error.filename}: {error.strerror}")
        return None
    except Unreadable as error:
        report.fail(f"{name} cannot be compared: {error}")
        return None
    if new["args"] != old["args"]:
        report.fail(f"{name}: cell {old['args']} in the base, {new['args']} in the views")

    for pin in sorted(set(old_pins) - set(new_pins)):
        report.fail(f"{name}: pin {pin} is in the base only")
    for pin in sorted(set(new_pins) - set(old_pins)):
        report.fail(f"{name}: pin {pin} is in the views only")

    worst_time = (0.0, "")
    worst_load = (0.0, "")
    differing = []
    arc_count = 0
    for pin in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[pin], new_pins[pin]

        # Pin attributes
        for attribute in sorted(set(before["simple"]) | set(after["simple"])):
            value_before = before["simple"].get(attribute)
            value_after = after["simple"].get(attribute)
            if value_before == value_after:
                continue
            if attribute == "capacitance" and value_before is not None and value_after is not None:
                change = float(value_after) - float(value_before)
                differing.append((f"{pin} pin capacitance", abs(change), "fF", ""))
                if abs(change) > worst_load[0]:
                    worst_load = (abs(change), f"{pin}")
            else:
                report.fail(f"{name}: pin {pin} {attribute} is {value_before or 'absent'} in the base, "
                            f"{value_after or 'absent'} in the views")

        # Arcs
        old_arcs, new_arcs = old_pin_arcs[pin], new_pin_arcs[pin]
        for key in sorted(old_arcs.keys() - new_arcs.keys()):
            report.fail(f"{name}: arc {arc_text(pin, key)} is in the base only")
        for key in sorted(new_arcs.keys() - old_arcs.keys()):
            report.fail(f"{name}: arc {arc_text(pin, key)} is in the views only")
        for key in sorted(old_arcs.keys() & new_arcs.keys()):
            arc_count += 1
            tables_before, tables_after = old_arcs[key], new_arcs[key]
            if tables_before.keys() != tables_after.keys():
                report.fail(f"{name}: arc {arc_text(pin, key)} has tables {sorted(tables_before)} in the "
                            f"base, {sorted(tables_after)} in the views")
                continue
            largest = (0.0, "")
            for table in sorted(tables_before):
                for part in sorted(set(tables_before[table]) | set(tables_after[table])):
                    values_before = tables_before[table].get(part, [])
                    values_after = tables_after[table].get(part, [])
                    # Values at other indices cannot be compared.
                    if part != "values" and values_before != values_after:
                        report.fail(f"{name}: arc {arc_text(pin, key)} {table} has {part} {values_before} "
                                    f"in the base, {values_after} in the views")
                        continue
                    if len(values_before) != len(values_after):
                        report.fail(f"{name}: arc {arc_text(pin, key)} {table} has "
                                    f"{len(values_before)} values in the base, {len(values_after)} in the views")
                        continue
                    for value_before, value_after in zip(values_before, values_after):
                        change = abs(value_after - value_before)
                        if change > largest[0]:
                            largest = (change, table)
            if largest[0] > 0:
                differing.append((arc_text(pin, key), largest[0], "ps", largest[1]))
                if largest[0] > worst_time[0]:
                    worst_time = (largest[0], f"{arc_text(pin, key)}, {largest[1]}")

    arcs_changed = sum(1 for item in differing if item[2] == "ps")
    loads_changed = sum(1 for item in differing if item[2] == "fF")
    report.add(f"{len(set(old_pins) & set(new_pins))} pins and {arc_count} arcs in both, "
               f"{arcs_changed} arcs and {loads_changed} pin capacitances with other values")
    if differing:
        report.add()
        report.add(f"  {'arc or pin':<72} {'largest':>12}  table")
        for text, change, unit, table in differing:
            report.add(f"  {text:<72} {change:>9.3f} {unit}  {table}".rstrip())
    report.add()
    report.add(f"Largest difference: {worst_time[0]:.3f} ps"
               + (f" ({worst_time[1]})" if worst_time[1] else "")
               + f", pin capacitance {worst_load[0]:.4f} fF"
               + (f" ({worst_load[1]})" if worst_load[1] else ""))
    return worst_time, worst_load, arcs_changed, loads_changed


# ----------------------------------------------------------------------------
# Text views
# ----------------------------------------------------------------------------
def read_lines(report, path, name):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        report.fail(f"{name} cannot be compared: {error.filename}: {error.strerror}")
        return None


def line_differences(before, after):
    lines = []
    changed = 0
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    for tag, first_before, last_before, first_after, last_after in matcher.get_opcodes():
        if tag == "equal":
            continue
        for number in range(first_before, last_before):
            lines.append(f"  {number + 1:>5} base   {before[number]}")
        for number in range(first_after, last_after):
            lines.append(f"  {number + 1:>5} views  {after[number]}")
        changed += max(last_before - first_before, last_after - first_after)
    return lines, changed


def compare_text(report, views, base, name, must_match):
    before = read_lines(report, os.path.join(base, name), name)
    after = read_lines(report, os.path.join(views, name), name)
    if before is None or after is None:
        return None
    lines, changed = line_differences(before, after)
    if not lines:
        report.add(f"{name:<24} equal, {len(after)} lines")
        return 0
    counted = f"{changed} line" + ("s" if changed != 1 else "")
    if must_match:
        report.fail(f"{name} differs from the base in {counted}")
    else:
        report.add(f"{name:<24} {counted} differ from the base")
    for line in lines:
        report.add(line)
    return changed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("base")
    parser.add_argument("design")
    parser.add_argument("report")
    parser.add_argument("--obs-layers", default="M1 M2 M3 M4 M5 M6 M7")
    arguments = parser.parse_args()
    design = arguments.design
    obs_layers = arguments.obs_layers.split()

    report = Report()
    report.add("# generated by scripts/handoff_compare.py, do not edit")
    report.add("Hand-off views against the base release")
    report.add(f"{'views':<10} {arguments.views}")
    report.add(f"{'base':<10} {arguments.base}")

    obs = compare_lef(report, arguments.views, arguments.base, design, obs_layers)

    liberty = {}
    for name in (f"{design}_ss.lib", f"{design}_ff.lib", f"{design}_shift_ss.lib", f"{design}_shift_ff.lib"):
        liberty[name] = compare_liberty(report, arguments.views, arguments.base, name)

    report.title("SDC")
    sdc_changes = {}
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            name = f"{design}_{mode}_{corner}.sdc"
            sdc_changes[name] = compare_text(report, arguments.views, arguments.base, name, False)

    report.title("Pin list")
    compare_text(report, arguments.views, arguments.base, f"{design}.pins", True)

    # Summary
    report.title("Summary")
    added = sum(count[0] for count in obs.values())
    removed = sum(count[1] for count in obs.values())
    changed = " ".join(f"{layer} +{count[0]} -{count[1]}" for layer, count in obs.items() if any(count))
    report.add(f"{'LEF':<10} OBS shapes {added} added and {removed} removed" + (f" ({changed})" if changed else ""))
    compared = {name: result for name, result in liberty.items() if result}
    if not compared:
        report.add(f"{'Liberty':<10} no model compared")
    else:
        arcs = ", ".join(f"{name} {result[2]}" for name, result in compared.items())
        report.add(f"{'Liberty':<10} arcs with other values: {arcs}")
        worst = max((result[0][0], name, result[0][1]) for name, result in compared.items())
        if worst[0] > 0:
            report.add(f"{'':<10} largest arc difference {worst[0]:.3f} ps in {worst[1]} ({worst[2]})")
        else:
            report.add(f"{'':<10} largest arc difference 0 ps")
        worst = max((result[1][0], name, result[1][1]) for name, result in compared.items())
        if worst[0] > 0:
            report.add(f"{'':<10} largest pin capacitance difference {worst[0]:.4f} fF in {worst[1]} ({worst[2]})")
        else:
            report.add(f"{'':<10} largest pin capacitance difference 0 fF")
    counted = [f"{name} {count}" for name, count in sdc_changes.items() if count is not None]
    report.add(f"{'SDC':<10} lines that differ: {', '.join(counted) or 'no SDC compared'}")
    report.add(f"{'Others':<10} {design}.gds, {design}.v, {design}.spef, the slack pairs and the spare map "
               f"are not compared, because a metal-only change may alter them")
    report.add()
    if report.failures:
        report.add(f"{len(report.failures)} of the checks failed")
        report.add("HANDOFF COMPARE FAIL")
    else:
        report.add("HANDOFF COMPARE PASS")

    text = "\n".join(report.lines) + "\n"
    with open(arguments.report + ".new", "w") as file:
        file.write(text)
    os.replace(arguments.report + ".new", arguments.report)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
