#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : self-contained SDC of one mode and corner
# ============================================================================
import argparse
import os
import re
import sys

HELPER = re.compile(r"^source\s+\S+")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
COLLECTION = re.compile(r"^set\s+(\w+)\s+(\[.*\])\s*$")
LOOP = re.compile(r"^foreach\s+(\w+)\s+\{([^}]*)\}\s+\{\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")


def logical_lines(text):
    # Physical lines joined where they end in a backslash
    lines = []
    pending = []
    for line in text.splitlines():
        pending.append(line)
        if line.endswith("\\"):
            continue
        lines.append(pending)
        pending = []
    if pending:
        lines.append(pending)
    return lines


def number(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text


def generate(source, latencies, keep_driving_cell):
    with open(source) as file:
        text = file.read()

    clocks = {}
    collections = {}
    out = []
    lines = logical_lines(text)
    index = 0

    # Banner of the source is replaced by the hand-off banner
    while index < len(lines) and lines[index][0].startswith("#"):
        index += 1

    while index < len(lines):
        physical = lines[index]
        joined = " ".join(part.rstrip("\\").strip() for part in physical)
        index += 1

        if HELPER.match(joined):
            continue

        match = ARRIVAL.match(joined)
        if match:
            variable, clock = match.groups()
            if clock not in latencies:
                sys.exit(f"handoff_sdc: no latency measured for {clock}")
            clocks[variable] = clock
            continue

        match = LOOP.match(joined)
        if match:
            variable, items = match.groups()
            body = []
            while index < len(lines) and lines[index][0].strip() != "}":
                body.append(lines[index])
                index += 1
            index += 1
            for item in items.split():
                for part in body:
                    out.extend(line.strip().replace(f"${variable}", item) for line in part)
            continue

        match = COLLECTION.match(joined)
        if match and not joined.startswith("set_"):
            variable, expression = match.groups()
            collections[variable] = expression
            continue

        if not keep_driving_cell and joined.startswith("set_driving_cell"):
            continue

        match = PORT_DELAY.match(joined)
        if match:
            command, variable, side, budget, rest = match.groups()
            clock = clocks[variable]
            mean, early, late, reference = latencies[clock]
            latency = late if side == "-max" else early
            value = float(budget) + latency if command == "set_input_delay" else float(budget) - latency
            for name, expression in collections.items():
                rest = rest.replace(f"${name}", expression)
            out.append(f"{command} -clock {clock} {side} {number(value)} {rest}")
            continue

        if "$" in joined:
            for name, expression in collections.items():
                joined = joined.replace(f"${name}", expression)
            out.append(joined)
            continue

        out.extend(physical)

    for line in out:
        code = line.split("#", 1)[0]
        for token in ("$", "{*}", "at_mean_arrival", "foreach"):
            if token in code:
                sys.exit(f"handoff_sdc: '{token}' left in: {line}")
        if HELPER.match(code.strip()):
            sys.exit(f"handoff_sdc: a sourced file is left in: {line}")
    return out


def read_latencies(path):
    # {clock: (mean, early, late, reference register)}
    latencies = {}
    with open(path) as file:
        for line in file:
            if line.strip():
                clock, mean, early, late, reference = line.split()
                latencies[clock] = (float(mean), float(early), float(late), reference)
    if not latencies:
        sys.exit(f"handoff_sdc: {path} is empty")
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("corner", choices=["ss", "ff"])
    parser.add_argument("latencies", help="arrivals measured at that corner alone")
    parser.add_argument("output")
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()

    latencies = read_latencies(args.latencies)
    body = generate(args.source, latencies, not args.no_driving_cell)

    name = args.output.rsplit("/", 1)[-1]
    mode = "functional" if "func" in args.source else "scan shift"
    corner = args.corner.upper()
    rule = "# " + "=" * 76
    header = [rule, f"# {name} : {mode} mode constraints of the routed block at {corner}", rule]
    header += [
        f"# Generated by flow/handoff_sdc.py from {args.source},",
        f"# so edit that file instead. The port delays hold at {corner} alone, and the",
        "# other corner has a file of its own. They count from the clock port. The",
        "# flow SDC counts each budget from the clock arrival at one register near",
        "# the mean, late for -max and early for -min, so each input budget here",
        f"# adds, and each output budget subtracts, that arrival at {corner}. Arrivals",
        "# in ps:",
        f"#   {'clock':<10} {'register':<44} {'early':>8} {'late':>8}",
    ]
    for clock, (mean, early, late, reference) in latencies.items():
        header.append(f"#   {clock:<10} {reference:<44} {early:8.1f} {late:8.1f}")
    if args.no_driving_cell:
        header += [
            "# The port driving cell is left out, because write_timing_model would",
            "# count it into every arc of the model.",
        ]

    footer = [
        "",
        "# " + "-" * 76,
        "# Routed block",
        "# " + "-" * 76,
        "set_propagated_clock [all_clocks]",
    ]

    lines = []
    for line in header + body + footer:
        if line.strip() or (lines and lines[-1].strip()):
            lines.append(line)
    with open(args.output + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"handoff_sdc: {args.output} from {args.source} at {corner}")


if __name__ == "__main__":
    main()
