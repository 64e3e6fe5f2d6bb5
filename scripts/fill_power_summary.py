#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_power_summary.py
# Power goals of each level with the fill
# ----------------------------------------------------------------------------
"""Adds to each level's sign-off power, which leaves the fill out, the rise
that the router's extraction with the fill gives over the same extraction
without it, at sign-off's workload activity. A top gains its own rise and
that of each partition copy. Exits 1 if a goal is missed with the judged
treatment, or if a figure cannot be read."""

import argparse
import json
import sys

# Goals of the specification, mW
GOALS = {"branch": 22.28, "branch_eco": 22.80, "branch_meco": 22.80,
         "combiner": 112.30, "combiner_eco": 114.38, "combiner_meco": 114.38,
         "branch_150": 24.87, "combiner_150": 124.78}
TOP_OWN_GOAL = 23.18
# The 150 MHz grade's bound on the top's own logic: 23.18 mW times 150/137.5
TOP_OWN_GOALS = {"combiner_150": 25.29}
PARTITION_COPIES = 4


def total_mw(path):
    total = 0.0
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit("fill_power_summary.py: %s is not a power table" % path)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("fill_power_summary.py: unread line in %s: %s" % (path, line.strip()))
            total += float(fields[5])
    return total * 1e3


def signoff_own_mw(level):
    with open("build/signoff/%s/power/instances.tsv" % level) as table:
        if table.readline().split("\t")[:2] != ["instance", "cell"]:
            sys.exit("fill_power_summary.py: build/signoff/%s/power/instances.tsv is not a power table" % level)
        return sum(float(line.split("\t")[5]) for line in table) * 1e3


def signoff_mw(level):
    with open("build/signoff/%s/report.json" % level) as report:
        return float(json.load(report)["figures"]["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--treatments", nargs="+", required=True)
    parser.add_argument("--judged", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    own = {}
    for level in args.levels:
        for treatment in args.treatments:
            own[level, treatment] = total_mw("%s/%s/%s.tsv" % (args.out, level, treatment))

    lines = ["# generated-by: scripts/fill_power_summary.py, power at the workload with the fill",
             "%-14s %-9s %10s %10s %10s %10s %10s %s" % ("level", "fill", "signoff", "rise", "with fill",
                                                        "goal", "top's own", "verdict")]
    misses = 0
    for level in args.levels:
        partition = "branch" + level[len("combiner"):] if level.startswith("combiner") else None
        for treatment in args.treatments:
            rise = own[level, treatment] - own[level, "none"]
            top_own = "-"
            top_fail = False
            if partition:
                if (partition, treatment) not in own:
                    sys.exit("fill_power_summary.py: %s needs %s" % (level, partition))
                own_mw = signoff_own_mw(level) + own[level, treatment] - own[level, "none"]
                top_own = "%.3f" % own_mw
                top_fail = own_mw > TOP_OWN_GOALS.get(level, TOP_OWN_GOAL)
                rise += PARTITION_COPIES * (own[partition, treatment] - own[partition, "none"])
            power = signoff_mw(level) + rise
            verdict = "pass" if power <= GOALS[level] and not top_fail else "FAIL"
            if treatment == args.judged and verdict == "FAIL":
                misses += 1
            lines.append("%-14s %-9s %10.3f %+10.3f %10.3f %10.2f %10s %s" % (
                level, treatment, signoff_mw(level), rise, power, GOALS[level], top_own,
                verdict if treatment == args.judged else "(" + verdict + ")"))
    lines.append("")
    lines.append("The top's own logic is sign-off's sum of the top's cells plus its own rise, against"
                 " %.2f mW (%s). Only the %s treatment is judged; the others are in brackets." % (
                     TOP_OWN_GOAL, ", ".join("%s %.2f mW" % item for item in sorted(TOP_OWN_GOALS.items())),
                     args.judged))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
