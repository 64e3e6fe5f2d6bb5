#!/usr/bin/env python3
"""Summary of place_timing.tcl reports: slack histogram and failing endpoints.

Each report is given as LABEL=FILE. The summary gives, for each report, the
worst slack, the failing endpoints and their total negative slack, a
histogram of endpoint slack in 0.1 ns bins, and the failing endpoints
grouped by unit (the endpoint's register, without bit indices) and by
cause (what starts the path: a port, an SRAM or a register group). A report
that is missing, empty of its header or holds a line that does not parse
fails the run.
"""
import argparse
import collections
import re
import sys

BINS = [-0.5 + 0.1 * i for i in range(16)]   # -0.5 .. +1.0


class ReportError(Exception):
    pass


def read_report(path):
    worst = None
    limit = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# worst\t"):
                worst = float(line.split("\t")[1])
                continue
            if line.startswith("# endpoints\t"):
                fields = line.split("\t")
                count, limit = int(fields[1]), float(fields[3])
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                raise ReportError("%s:%d: %d fields, 8 expected" % (path, number, len(fields)))
            rows.append(dict(slack=float(fields[0]), start=fields[1], end=fields[2], depth=int(fields[3]),
                             cap=float(fields[4]), fanout=int(fields[5]), driver=fields[6], slew=float(fields[7])))
    if worst is None or limit is None:
        raise ReportError("%s: no header" % path)
    if count != len(rows):
        raise ReportError("%s: %d endpoints in the header, %d lines" % (path, count, len(rows)))
    return worst, limit, rows


def register_group(name):
    """u_fir.tap_q[1][20]$_DFF_P_/D -> u_fir.tap_q"""
    name = name.split("/")[0]
    name = name.split("$")[0]
    return re.sub(r"\[[^\]]*\]", "", name)


def cause(row):
    start = row["start"]
    if "/" not in start:
        return "port %s" % re.sub(r"\[.*", "", start)
    if "sram" in start.lower():
        return "SRAM read"
    return "from %s" % register_group(start)


def summary(label, path):
    worst, limit, rows = read_report(path)
    failing = [r for r in rows if r["slack"] < 0]
    lines = ["%s (%s)" % (label, path), "",
             "worst setup slack %.3f ns, %d failing endpoints, total negative slack %.3f ns" %
             (worst, len(failing), sum(r["slack"] for r in failing)), "",
             "endpoint slack histogram (endpoints within %.2f ns):" % limit]
    counts = collections.Counter()
    for row in rows:
        edge = max([b for b in BINS if b <= row["slack"]] or [BINS[0] - 0.1])
        counts[round(edge, 1)] += 1
    for edge in sorted(counts):
        low = "below %.1f" % BINS[0] if edge < BINS[0] else "%+.1f .. %+.1f" % (edge, edge + 0.1)
        lines.append("  %-16s %5d %s" % (low, counts[edge], "#" * min(60, counts[edge] // 2 or 1)))
    lines += ["", "failing endpoints by unit and cause:",
              "  %-34s %-40s %5s %8s %6s %8s" % ("unit (endpoint)", "cause (startpoint)", "ends", "worst", "depth",
                                                 "max cap")]
    groups = collections.defaultdict(list)
    for row in failing:
        groups[(register_group(row["end"]), cause(row))].append(row)
    for (unit, why), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        lines.append("  %-34s %-40s %5d %8.3f %6d %8.4f" % (
            unit, why, len(members), min(r["slack"] for r in members), max(r["depth"] for r in members),
            max(r["cap"] for r in members)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = []
    try:
        for item in args.reports:
            if "=" not in item:
                raise ReportError("%s: LABEL=FILE expected" % item)
            label, path = item.split("=", 1)
            text += summary(label, path) + [""]
    except (OSError, ReportError, ValueError) as error:
        print("place_timing_summary: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
