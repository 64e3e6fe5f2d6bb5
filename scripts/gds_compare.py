#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py
# Layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------
"""Compares the flattened shapes of two GDS files on every layer and
datatype, and counts the changed shapes: the merged polygons of the
difference each way. Base layers are those below the first metal, Activ and
GatPoly fill among them, and none of them may change. On the metal and via
layers the wires and the fill are counted apart. Exits 1 if a base layer
changed, if wires changed where they must not, or if a file cannot be read."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Wiring layers of the kit: every metal and via, pins and text included
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Metal fill's datatype on the wiring layers. Activ and GatPoly fill, on the
# same datatype, is drawn with the placement and counts as base.
FILL_DATATYPE = 22
BASE_FILL = {(1, 22), (5, 22)}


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


def kind_of(name, key):
    if key in BASE_FILL or name.split(".")[0] not in WIRING:
        return "base"
    return "fill" if key[1] == FILL_DATATYPE else "wiring"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", required=True, help="layer properties that name the layers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen-wiring", action="store_true",
                        help="fail also if a wire, pin or via changed; fill may change")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    keys = sorted({(i.layer, i.datatype) for i in before.layer_infos()} |
                  {(i.layer, i.datatype) for i in after.layer_infos()})

    lines = ["%-12s %6s %8s %10s %10s %12s" % ("Layer", "GDS", "Kind", "Removed", "Added", "Area um2")]
    base_changes = 0
    changed_layers = []
    by_layer = {}
    for key in keys:
        name = names.get(key, "?")
        kind = kind_of(name, key)
        old = region(before, before_top, key)
        new = region(after, after_top, key)
        removed = old - new
        added = new - old
        area = (removed.area() + added.area()) * before.dbu * before.dbu
        lines.append("%-12s %6s %8s %10d %10d %12.3f" % (name, "%d/%d" % key, kind, removed.count(),
                                                        added.count(), area))
        if kind != "base":
            counts = by_layer.setdefault(name.split(".")[0], {"wiring": [0, 0], "fill": [0, 0]})
            counts[kind][0] += removed.count()
            counts[kind][1] += added.count()
        if removed.count() or added.count():
            changed_layers.append(name)
            if kind == "base":
                base_changes += removed.count() + added.count()

    lines.append("")
    lines.append("Changed layers: %s" % (" ".join(changed_layers) or "none"))
    lines.append("Changed base-layer shapes: %d" % base_changes)

    # Wires and fill apart
    lines.append("")
    lines.append("%-12s %14s %14s %14s %14s" % ("Layer", "Wires removed", "Wires added", "Fill removed",
                                                "Fill added"))
    for layer in WIRING:
        if layer in by_layer:
            counts = by_layer[layer]
            lines.append("%-12s %14d %14d %14d %14d" % (layer, counts["wiring"][0], counts["wiring"][1],
                                                        counts["fill"][0], counts["fill"][1]))
    wiring_changes = sum(sum(counts["wiring"]) for counts in by_layer.values())
    fill_changes = sum(sum(counts["fill"]) for counts in by_layer.values())
    lines.append("Changed wiring shapes: %d" % wiring_changes)
    lines.append("Changed metal fill shapes: %d" % fill_changes)
    if args.frozen_wiring:
        lines.append("Wiring frozen: %s" % ("no change" if not wiring_changes else "CHANGED"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write("# generated-by: scripts/gds_compare.py, %s against %s\n" % (args.after, args.before))
        report.write(text)
    sys.stdout.write(text)
    if base_changes or (args.frozen_wiring and wiring_changes):
        sys.exit(1)


if __name__ == "__main__":
    main()
