#!/usr/bin/env python3
# ============================================================================
# handoff_latency.py : sync decision to first derotated sample
# ============================================================================

import argparse
import glob
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

import coherent_test  # noqa: E402

LIMIT = 12


def fail(message):
    print("handoff_latency: " + message)
    print("HANDOFF LATENCY FAIL")
    return 1


def read_log(folder):
    """Decision rises (D) and first derotated samples (R) of one run, by clk_core edge."""
    decisions = []
    starts = []
    with open(os.path.join(folder, "run.log")) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "D":
                decisions.append((int(fields[2]), int(fields[1])))
            elif fields and fields[0] == "R":
                starts.append(int(fields[1]))
    return sorted(decisions), sorted(starts)


def stimulus_decisions(folder):
    with open(os.path.join(folder, "decisions.mem")) as file:
        return sum(1 for line in file if line.strip() and set(line.strip()) != {"f"})


def main():
    parser = argparse.ArgumentParser(description="handoff latency of the coherent unit test")
    parser.add_argument("--limit", type=int, default=LIMIT, help="largest latency in clk_core cycles")
    parser.add_argument("replacements", nargs="*",
                        help="files used in place of the unit test sources of the same name")
    arguments = parser.parse_args()

    # Build folder and source overrides
    # The unit test reads both as module globals, so they are set before
    # its main() runs and none of its code is repeated here.
    coherent_test.BUILD = os.path.abspath(os.environ.get(
        "OUTPUT_DIR", os.path.join(ROOT, "build", "handoff_latency")))
    for replacement in arguments.replacements:
        if not os.path.isfile(replacement):
            return fail("%s is missing" % replacement)
        names = [name for name in coherent_test.SOURCES
                 if os.path.basename(name) == os.path.basename(replacement)]
        if not names:
            return fail("%s is not a source of the coherent unit test" % replacement)
        index = coherent_test.SOURCES.index(names[0])
        coherent_test.SOURCES[index] = os.path.abspath(replacement)
        print("handoff_latency: %s in place of %s" % (replacement, names[0]))

    for log in glob.glob(os.path.join(coherent_test.BUILD, "*", "run.log")):
        os.remove(log)

    # Unit test
    try:
        unit_status = coherent_test.main()
    except Exception as error:  # a failed Verilator build raises here
        return fail("coherent unit test did not run (%s)" % error)

    # Latency in the seeded runs
    # The first samples carry no channel, so they are paired with the
    # decisions in order, which holds for any fixed latency.
    latencies = []
    problems = []
    folders = sorted(glob.glob(os.path.join(coherent_test.BUILD, "seed*")))
    for folder in folders:
        name = os.path.basename(folder)
        if not os.path.isfile(os.path.join(folder, "run.log")):
            problems.append("%s: no simulation log" % name)
            continue
        decisions, starts = read_log(folder)
        wanted = stimulus_decisions(folder)
        if not (len(decisions) == len(starts) == wanted):
            problems.append("%s: %d decisions in the stimulus, %d seen, %d first samples" % (
                name, wanted, len(decisions), len(starts)))
        run_latencies = [start - edge for (edge, _), start in zip(decisions, starts)]
        latencies += run_latencies
        print("%s: %d decisions, latency %s" % (name, len(run_latencies), sorted(set(run_latencies))))

    # Reset run
    # A decision cut by the reset has no first sample, so order pairing does
    # not hold there. Every first sample must instead follow a decision by
    # the latency of the seeded runs, and each decision so matched counts as
    # measured at that latency.
    reset_folder = os.path.join(coherent_test.BUILD, "reset")
    reset_unmatched = 0
    if latencies and os.path.isfile(os.path.join(reset_folder, "run.log")):
        decisions, starts = read_log(reset_folder)
        edges = {edge for edge, _ in decisions}
        matched = [start for start in starts if start - latencies[0] in edges]
        reset_unmatched = len(decisions) - len(matched)
        print("reset: %d decisions, %d first samples, %d of them %d cycles after a decision" % (
            len(decisions), len(starts), len(matched), latencies[0]))
        if len(matched) < len(starts):
            unexplained = sorted(set(starts) - set(matched))
            problems.append("reset: first sample at edge %d follows no decision by %d cycles" % (
                unexplained[0], latencies[0]))
        latencies += [latencies[0]] * len(matched)
    else:
        problems.append("reset: no simulation log")

    # Verdict
    print("coherent unit test: %s" % ("PASS" if unit_status == 0 else "FAIL"))
    for problem in problems:
        print("handoff_latency: " + problem)
    if not latencies:
        return fail("no decision seen")
    figures = sorted(set(latencies))
    summary = "clk_core cycles over %d decisions (limit %d, %d decisions of the reset run unmatched)" % (
        len(latencies), arguments.limit, reset_unmatched)
    if problems or len(figures) > 1 or figures[-1] > arguments.limit:
        print("HANDOFF LATENCY FAIL: %s %s" % ("/".join(str(value) for value in figures), summary))
        return 1
    print("HANDOFF LATENCY PASS: %d %s" % (figures[0], summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
