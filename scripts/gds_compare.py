#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py
# Layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------
"""Compares the flattened shapes of two GDS files on every layer and
datatype, and counts the changed shapes: the merged polygons of the
difference each way. Base layers are those below the first metal, and none
of them may change. Exits 1 if a base layer changed or a file cannot be read."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Wiring layers of the kit: every metal and via, pins and text included
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def layer_names(lyp):
    names = {}
    for node in ElementTree.parse(lyp).getroot().iter("properties"):
        source = node.findtext("source") or ""
        name = node.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split()[0]
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        sys.exit("gds_compare.py: %s has not one top cell" % path)
    return layout, layout.top_cells()[0]


def region(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    result = db.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", required=True, help="layer properties that name the layers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    keys = sorted({(i.layer, i.datatype) for i in before.layer_infos()} |
                  {(i.layer, i.datatype) for i in after.layer_infos()})

    lines = ["%-12s %6s %8s %10s %10s %12s" % ("Layer", "GDS", "Kind", "Removed", "Added", "Area um2")]
    base_changes = 0
    changed_layers = []
    for key in keys:
        name = names.get(key, "?")
        wiring = name.split(".")[0] in WIRING
        old = region(before, before_top, key)
        new = region(after, after_top, key)
        removed = old - new
        added = new - old
        area = (removed.area() + added.area()) * before.dbu * before.dbu
        kind = "wiring" if wiring else "base"
        lines.append("%-12s %6s %8s %10d %10d %12.3f" % (name, "%d/%d" % key, kind, removed.count(),
                                                        added.count(), area))
        if removed.count() or added.count():
            changed_layers.append(name)
            if not wiring:
                base_changes += removed.count() + added.count()

    lines.append("")
    lines.append("Changed layers: %s" % (" ".join(changed_layers) or "none"))
    lines.append("Changed base-layer shapes: %d" % base_changes)
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write("# generated-by: scripts/gds_compare.py, %s against %s\n" % (args.after, args.before))
        report.write(text)
    sys.stdout.write(text)
    if base_changes:
        sys.exit(1)


if __name__ == "__main__":
    main()
