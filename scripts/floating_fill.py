#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floating_fill.py
# Floating fill nets folded into ground capacitance
# ----------------------------------------------------------------------------
"""Folds the fill nets of an extracted SPEF into ground capacitance on their neighbours."""

import argparse
import sys
from collections import defaultdict


def resolve(node, names):
    """The net, instance or port name that a SPEF node belongs to."""
    head = node.split(":", 1)[0]
    return names.get(head, head)


def read_fill_totals(lines, names, is_fill):
    totals = {}
    for line in lines:
        if line.startswith("*D_NET"):
            _, net, total = line.split()[:3]
            name = names.get(net, net)
            if is_fill(name):
                totals[name] = float(total)
    return totals


def fold_net(block, names, is_fill, totals, counts):
    """The lines of one signal net's D_NET block with its fill couplings folded."""
    header = block[0].split()
    starts = [index for index, line in enumerate(block) if line.startswith("*CAP")]
    if not starts:
        return block
    cap_start = starts[0]
    cap_end = next(index for index in range(cap_start + 1, len(block)) if block[index].startswith("*"))

    ground = {}
    order = []
    couplings = []
    to_fill = defaultdict(list)
    for line in block[cap_start + 1:cap_end]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 3:
            node, value = fields[1], float(fields[2])
            if node not in ground:
                order.append(node)
                ground[node] = 0.0
            ground[node] += value
        elif len(fields) == 4:
            node, other, value = fields[1], fields[2], float(fields[3])
            fill = resolve(other, names)
            if is_fill(fill):
                to_fill[fill].append((node, value))
            else:
                couplings.append((node, other, value))
        else:
            raise ValueError(f"unexpected capacitance line in {header[1]}: {line.strip()}")

    # A coupling c to a fill of total capacitance C puts c(C-c)/C to ground,
    # the fill's other neighbours being taken as ground.
    for fill, parts in to_fill.items():
        if fill not in totals:
            raise ValueError(f"{header[1]} couples to {fill}, which has no D_NET")
        total = totals[fill]
        coupled = sum(value for _, value in parts)
        reduced = coupled * (total - coupled) / total if total > 0 else 0.0
        counts["coupled"] += coupled
        counts["folded"] += reduced
        for node, value in parts:
            if node not in ground:
                order.append(node)
                ground[node] = 0.0
            ground[node] += reduced * value / coupled if coupled > 0 else 0.0

    lines = [f"*D_NET {header[1]} {sum(ground.values()) + sum(value for _, _, value in couplings):.6g}\n"]
    lines.extend(block[1:cap_start + 1])
    index = 0
    for node in order:
        index += 1
        lines.append(f"{index} {node} {ground[node]:.6g}\n")
    for node, other, value in couplings:
        index += 1
        lines.append(f"{index} {node} {other} {value:.6g}\n")
    lines.extend(block[cap_end:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="name prefix of the fill nets")
    parser.add_argument("extracted")
    parser.add_argument("result")
    arguments = parser.parse_args()

    with open(arguments.extracted) as file:
        lines = file.readlines()
    is_fill = lambda name: name.startswith(arguments.prefix)

    names = {}
    section = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif section == "map" and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
    totals = read_fill_totals(lines, names, is_fill)
    fill_count = sum(1 for name in names.values() if is_fill(name))
    if not totals:
        print(f"floating_fill: no fill nets named {arguments.prefix}* in {arguments.extracted}", file=sys.stderr)
        return 1

    counts = defaultdict(float)
    out = []
    section = None
    position = 0
    while position < len(lines):
        line = lines[position]
        if line.startswith("*D_NET"):
            end = position
            while not lines[end].startswith("*END"):
                end += 1
            block = lines[position:end + 1]
            name = names.get(line.split()[1], line.split()[1])
            if not is_fill(name):
                out.extend(fold_net(block, names, is_fill, totals, counts))
                counts["nets"] += 1
            position = end + 1
            continue
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*VERSION"):
            out.append(line)
            out.append(f"// Generated by scripts/floating_fill.py from {arguments.extracted}, with the fill nets\n")
            out.append("// folded into ground capacitance\n")
            position += 1
            continue
        fields = line.split()
        if section == "map" and len(fields) == 2 and is_fill(fields[1]):
            position += 1
            continue
        if section == "ports" and fields and is_fill(fields[0]):
            position += 1
            continue
        out.append(line)
        position += 1

    with open(arguments.result, "w") as file:
        file.writelines(out)
    share = counts["folded"] / counts["coupled"] if counts["coupled"] else 0.0
    print(f"floating_fill: {len(totals)} of {fill_count} fill nets extracted, {int(counts['nets'])} signal nets, "
          f"{counts['coupled']:.4f} pF coupled to fill folded to {counts['folded']:.4f} pF to ground ({share:.1%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
