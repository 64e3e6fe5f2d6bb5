#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py
# Spare groups of a layout, their use and reach
# ----------------------------------------------------------------------------
"""Lists each spare group of a routed DEF with its place, its mix and the
spares in use, and gives the farthest distance from a cell in use to the
nearest group and the largest fanout of a spare tie net. Exits 1 if the DEF
holds no spares or a tie net drives more than the fanout limit."""

import argparse
import collections
import math
import re
import sys

SKIPPED_MASTERS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antennanp")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("spare_map.py: no %s section" % name)
    return [item for item in match.group(1).split(";") if item.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--rst", help="table of the groups for the integration notes")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    cells = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not place or words[2] not in sizes:
            continue
        width, height = sizes[words[2]]
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells[words[1]] = (words[2], x + width / 2, y + height / 2, width * height)

    pins = collections.defaultdict(list)
    for item in section(text, "NETS"):
        name = item.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            pins[name].append((instance, pin))

    groups = collections.OrderedDict()
    for name in sorted(cells):
        if name.startswith(args.prefix):
            groups.setdefault(name[:len(args.prefix)] + name[len(args.prefix):].split("_")[0], []).append(name)
    if not groups:
        sys.exit("spare_map.py: no cell starts with %s" % args.prefix)

    used = set()
    tie_fanout = 0
    tie_worst = ""
    for net, members in pins.items():
        if any(pin in ("L_LO", "L_HI") and instance.startswith(args.prefix) for instance, pin in members):
            loads = len(members) - 1
            if loads > tie_fanout:
                tie_fanout, tie_worst = loads, net
        if not net.startswith(args.prefix):
            used.update(instance for instance, _ in members if instance.startswith(args.prefix))

    rows = []
    centres = []
    area = 0.0
    for group, names in groups.items():
        xs = [cells[n][1] for n in names]
        ys = [cells[n][2] for n in names]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        centres.append(centre)
        area += sum(cells[n][3] for n in names)
        mix = collections.Counter(cells[n][0].replace("sg13g2_", "") for n in names)
        in_use = sorted(n[len(group) + 1:] for n in names if n in used)
        rows.append((group, centre, len(names), " ".join("%s x%d" % (m, c) if c > 1 else m
                                                         for m, c in sorted(mix.items())),
                     " ".join(in_use) or "none"))

    reach = 0.0
    farthest = ""
    for name, (master, x, y, _) in cells.items():
        if (name.startswith(args.prefix) or not master.startswith("sg13g2_") or
                master.startswith(SKIPPED_MASTERS) or "tie" in master):
            continue
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > reach:
            reach, farthest = nearest, name

    spares = sum(len(names) for names in groups.values())
    print("%-10s %9s %9s %5s  %s" % ("Group", "X um", "Y um", "Cells", "In use"))
    for group, (x, y), count, _, in_use in rows:
        print("%-10s %9.1f %9.1f %5d  %s" % (group, x, y, count, in_use))
    print("")
    print("Groups %d, spare cells %d, %.0f um2" % (len(groups), spares, area))
    print("Spare cells in use: %d" % len(used))
    print("Farthest cell from a group: %.1f um (%s)" % (reach, farthest))
    print("Largest spare tie fanout: %d (%s), limit %d" % (tie_fanout, tie_worst, args.fanout))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. generated-by: scripts/spare_map.py from %s\n\n" % args.def_file)
            if args.title:
                out.write("%s\n\n" % args.title)
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Group\n     - X (um)\n     - Y (um)\n     - Cells\n     - In use\n")
            for group, (x, y), count, _, in_use in rows:
                out.write("   * - ``%s``\n     - %.1f\n     - %.1f\n     - %d\n     - %s\n"
                          % (group, x, y, count, in_use))
    if tie_fanout > args.fanout:
        sys.exit("spare_map.py: tie net %s drives %d pins" % (tie_worst, tie_fanout))


if __name__ == "__main__":
    main()
