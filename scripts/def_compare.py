#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_compare.py
# Two DEF files of a level equal but for fill
# ----------------------------------------------------------------------------
"""Compares a level's DEF before and after fill, statement by statement,
and passes only if nothing but the FILLS section and the comments differ.
Exits 1 on any other difference, or if either file cannot be read."""

import argparse
import hashlib
import re
import sys
from collections import Counter

# Statements outside the sections
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
          "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "HISTORY"}

# Sections of DEF 5.8
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}

# Sections keyed by item name
NAMED = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS",
         "NETS", "SCANCHAINS", "GROUPS"}

# Keywords of wiring, placement and pin shapes. SHAPE, STYLE and MASK
# follow a plus inside a wire, and do not start a new group.
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}
PIN_SHAPES = {"PORT", "LAYER", "POLYGON", "VIA"}

ASPECTS = {
    "COMPONENTS": ("master", "status", "location", "orientation", "other"),
    "PINS": ("net", "shapes", "placement", "other"),
    "SPECIALNETS": ("connections", "wiring", "other"),
    "NETS": ("connections", "wiring", "other"),
}

# Words that start a property definition
PROPERTY_OBJECTS = {"DESIGN", "REGION", "GROUP", "COMPONENT", "COMPONENTPIN", "NET", "SPECIALNET",
                    "ROW", "NONDEFAULTRULE"}
STARTS = HEADER | SECTIONS | PROPERTY_OBJECTS | {"-"}

SHOWN = 20
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
COMMENT = re.compile(r'(?:^|\s)#')


class DefError(Exception):
    pass


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def split_comment(line):
    if '"' not in line:
        match = COMMENT.search(line)
        if not match:
            return line, None
        start = line.index("#", match.start())
        return line[:start], line[start:].strip()
    quoted = False
    for index, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted and (index == 0 or line[index - 1].isspace()):
            return line[:index], line[index:].strip()
    return line, None


# Statements as ("statement", line, tokens), and the END lines that close a
# section or the design as ("end", line, tokens)
def events(path, comments):
    current = []
    start = 0
    try:
        stream = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise DefError("cannot open: %s" % error)
    with stream:
        number = 0
        try:
            for number, line in enumerate(stream, 1):
                if "#" in line:
                    line, comment = split_comment(line)
                    if comment is not None:
                        comments.append(comment)
                tokens = TOKEN.findall(line) if '"' in line else line.split()
                if not tokens:
                    continue
                if not current and tokens[0] == "END" and ";" not in tokens:
                    yield "end", number, tokens
                    continue
                if not current:
                    start = number
                    if tokens[0] not in STARTS:
                        raise DefError("line %d: unknown statement or section %s" % (number, tokens[0]))
                if tokens[-1] == ";" and tokens.count(";") == 1:
                    current.extend(tokens)
                    yield "statement", start, current
                    current = []
                    continue
                for token in tokens:
                    if not current and token not in STARTS:
                        raise DefError("line %d: unknown statement or section %s" % (number, token))
                    current.append(token)
                    if token == ";":
                        yield "statement", start, current
                        current = []
                        start = number
        except UnicodeDecodeError as error:
            raise DefError("line %d: not text: %s" % (number + 1, error))
    if current:
        raise DefError("line %d: statement without its ';' at the end of the file" % start)


class Section:
    def __init__(self, name, declared):
        self.name = name
        self.declared = declared
        self.keys = []
        self.items = {}
        self.layers = Counter()


class Design:
    def __init__(self, path):
        self.path = path
        self.comments = []
        self.history = []
        self.header = []
        self.rows = {}
        self.row_order = []
        self.grids = []
        self.die = None
        self.sections = {}
        self.order = []


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
def plus_groups(text):
    parts = text.split(" + ")
    return parts[0], parts[1:]


def component(text):
    head, groups = plus_groups(text)
    words = head.split()
    if len(words) < 3:
        raise DefError("component without a master: %s" % text[:80])
    status = location = orientation = ""
    other = []
    for group in groups:
        words_of_group = group.split()
        if words_of_group and words_of_group[0] in PLACEMENT:
            status = words_of_group[0]
            if status != "UNPLACED":
                if len(words_of_group) < 6 or words_of_group[1] != "(" or words_of_group[4] != ")":
                    raise DefError("component placement not read: %s" % text[:80])
                location = "%s %s" % (words_of_group[2], words_of_group[3])
                orientation = " ".join(words_of_group[5:])
        else:
            other.append(group)
    return words[1], (words[2], status, location, orientation, " + ".join(other))


def pin(text):
    head, groups = plus_groups(text)
    net = []
    shapes = []
    placement = []
    other = []
    for group in groups:
        keyword = group.split(None, 1)[0] if group.strip() else ""
        if keyword == "NET":
            net.append(group)
        elif keyword in PIN_SHAPES:
            shapes.append(group)
        elif keyword in PLACEMENT:
            placement.append(group)
        else:
            other.append(group)
    return head.split()[1], (" + ".join(net), digest(" + ".join(shapes)), " + ".join(placement),
                             " + ".join(other))


def net(text):
    head, groups = plus_groups(text)
    wiring = []
    other = []
    in_wire = False
    for group in groups:
        keyword = group.split(None, 1)[0] if group.strip() else ""
        if keyword in WIRE_OPTIONS and in_wire:
            wiring[-1] += " + " + group
            continue
        in_wire = keyword in WIRING
        if in_wire:
            wiring.append(group)
        else:
            other.append(group)
    words = head.split()
    paths = sum(1 + wire.count(" NEW ") for wire in wiring)
    return words[1], (digest(" ".join(words[2:])), digest(" + ".join(wiring)),
                      digest(" + ".join(other))), head.count("("), paths


def fill(section, tokens):
    if len(tokens) < 4:
        raise DefError("fill not read: %s" % " ".join(tokens)[:80])
    if tokens[1] == "LAYER":
        shapes = tokens.count("RECT") + tokens.count("POLYGON")
        if shapes == 0:
            raise DefError("fill without a shape: %s" % " ".join(tokens)[:80])
        section.layers[tokens[2]] += shapes
    elif tokens[1] == "VIA":
        section.layers["via " + tokens[2]] += tokens.count("(")
    else:
        raise DefError("fill not read: %s" % " ".join(tokens)[:80])


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
def read_section(design, reader, name, tokens):
    if name in design.sections:
        raise DefError("section %s appears twice" % name)
    if len(tokens) != 3 or not tokens[1].isdigit():
        raise DefError("section %s: count not read: %s" % (name, " ".join(tokens)))
    section = Section(name, int(tokens[1]))
    design.sections[name] = section
    design.order.append(name)
    count = 0
    nets = name in ("NETS", "SPECIALNETS")
    for kind, number, item in reader:
        if kind == "end":
            if item != ["END", name]:
                raise DefError("line %d: %s inside section %s" % (number, " ".join(item), name))
            break
        count += 1
        if name == "PROPERTYDEFINITIONS":
            key = " ".join(item[:2])
        elif item[0] != "-":
            raise DefError("line %d: item of %s does not start with '-'" % (number, name))
        elif name == "FILLS":
            fill(section, item)
            continue
        elif name == "PINPROPERTIES":
            key = " ".join(item[1:3])
        elif name in NAMED:
            key = item[1]
        else:
            key = str(count)
        text = " ".join(item[:-1])
        if name == "COMPONENTS":
            key, record = component(text)
        elif name == "PINS":
            key, record = pin(text)
        elif nets:
            key, record, pins, paths = net(text)
            section.layers["connections"] += pins
            section.layers["wire paths"] += paths
        else:
            record = (digest(text),)
        if key in section.items:
            key = "%s (%d)" % (key, count)
        section.keys.append(key)
        section.items[key] = record
    else:
        raise DefError("section %s has no END" % name)
    if count != section.declared:
        raise DefError("section %s declares %d items and holds %d" % (name, section.declared, count))


def read_design(path):
    design = Design(path)
    reader = events(path, design.comments)
    ended = False
    try:
        for kind, number, tokens in reader:
            if ended:
                raise DefError("line %d: text after END DESIGN" % number)
            if kind == "end":
                if tokens != ["END", "DESIGN"]:
                    raise DefError("line %d: %s outside a section" % (number, " ".join(tokens)))
                ended = True
                continue
            keyword = tokens[0]
            text = " ".join(tokens)
            if keyword in SECTIONS:
                read_section(design, reader, keyword, tokens)
            elif keyword == "HISTORY":
                design.history.append(text)
            elif keyword == "ROW":
                if len(tokens) < 3 or tokens[1] in design.rows:
                    raise DefError("line %d: row not read or named twice" % number)
                design.rows[tokens[1]] = text
                design.row_order.append(tokens[1])
            elif keyword in ("TRACKS", "GCELLGRID"):
                design.grids.append(text)
            elif keyword in HEADER:
                if keyword == "DIEAREA":
                    design.die = text
                else:
                    design.header.append(text)
            else:
                raise DefError("line %d: unknown statement or section %s" % (number, keyword))
    except DefError as error:
        raise DefError("%s: %s" % (path, error))
    if not ended:
        raise DefError("%s: no END DESIGN" % path)
    if design.die is None:
        raise DefError("%s: no DIEAREA" % path)
    return design


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.rows = []
        self.details = []
        self.failures = 0

    def row(self, name, before, after, compared, verdict):
        self.rows.append("%-20s %9s %9s  %-8s %s" % (name, before, after, verdict, compared))

    def differ(self, name, lines):
        self.failures += 1
        self.details.append("%s:" % name)
        for line in lines[:SHOWN]:
            self.details.append("  " + line)
        if len(lines) > SHOWN:
            self.details.append("  ... and %d more" % (len(lines) - SHOWN))


def compare_lists(result, name, compared, before, after):
    if before == after:
        result.row(name, len(before), len(after), compared, "same")
        return
    lines = ["before: %s" % line for line in before if line not in after]
    lines += ["after:  %s" % line for line in after if line not in before]
    if not lines:
        lines = ["same statements in another order"]
    result.row(name, len(before), len(after), compared, "DIFFER")
    result.differ(name, lines)


def compare_items(result, name, compared, before, after):
    if before is None or after is None:
        present = before or after
        result.row(name, len(before.keys) if before else "-", len(after.keys) if after else "-",
                   compared, "DIFFER")
        result.differ(name, ["section only in the %s file (%d items)"
                             % ("before" if before else "after", len(present.keys))])
        return
    aspects = ASPECTS.get(name, ("statement",))
    lines = []
    missing = [key for key in before.keys if key not in after.items]
    added = [key for key in after.keys if key not in before.items]
    lines += ["%s only before" % key for key in missing]
    lines += ["%s only after" % key for key in added]
    changed = Counter()
    for key in before.keys:
        if key not in after.items:
            continue
        old = before.items[key]
        new = after.items[key]
        if old == new:
            continue
        differing = [aspect for aspect, one, other in zip(aspects, old, new) if one != other]
        changed.update(differing)
        text = "%s: %s changed" % (key, ", ".join(differing))
        shown = [(aspect, one, other) for aspect, one, other in zip(aspects, old, new)
                 if one != other and isinstance(one, str)]
        if shown:
            text += " (" + "; ".join("%s %r -> %r" % item for item in shown) + ")"
        lines.append(text)
    if not lines and before.keys != after.keys:
        lines.append("same items in another order")
    counts = ", ".join("%s %d" % (key, value) for key, value in sorted(before.layers.items()))
    if counts:
        compared += "; before: " + counts
    if lines:
        result.row(name, len(before.keys), len(after.keys), compared, "DIFFER")
        summary = ", ".join("%d %s" % (changed[aspect], aspect) for aspect in aspects if changed[aspect])
        if missing:
            summary = ", ".join(filter(None, [summary, "%d only before" % len(missing)]))
        if added:
            summary = ", ".join(filter(None, [summary, "%d only after" % len(added)]))
        if summary:
            lines.insert(0, "changed: " + summary)
        result.differ(name, lines)
    else:
        result.row(name, len(before.keys), len(after.keys), compared, "same")


def compare(before, after):
    result = Result()

    # Header
    compare_lists(result, "header", "VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN, UNITS",
                  before.header, after.header)
    compare_lists(result, "DIEAREA", before.die, [before.die], [after.die])
    rows_before = [before.rows[name] for name in before.row_order]
    rows_after = [after.rows[name] for name in after.row_order]
    compare_lists(result, "ROW", "name, site, origin, orientation, repeat, step", rows_before, rows_after)
    compare_lists(result, "TRACKS, GCELLGRID", "every statement, in order", before.grids, after.grids)

    # Sections
    order_before = [name for name in before.order if name != "FILLS"]
    order_after = [name for name in after.order if name != "FILLS"]
    if order_before != order_after:
        result.differ("section order", ["before: " + " ".join(before.order),
                                        "after:  " + " ".join(after.order)])
    described = {
        "COMPONENTS": "name, master, placement status, location, orientation, other",
        "PINS": "name, net, layer shapes and ports, placement, other",
        "SPECIALNETS": "name, connections, special wiring, other",
        "NETS": "name, connections, regular wiring, other",
    }
    for name in dict.fromkeys(order_before + order_after):
        compare_items(result, name, described.get(name, "every item whole"),
                      before.sections.get(name), after.sections.get(name))

    # Fill
    fill_before = before.sections.get("FILLS")
    fill_after = after.sections.get("FILLS")
    shapes_before = sum(fill_before.layers.values()) if fill_before else 0
    shapes_after = sum(fill_after.layers.values()) if fill_after else 0
    if fill_after is None and fill_before is not None:
        result.row("FILLS", shapes_before, "-", "fill shapes", "DIFFER")
        result.differ("FILLS", ["the fill of the before file is gone"])
    else:
        if fill_after is None:
            verdict = "none"
        elif fill_before is None:
            verdict = "added"
        else:
            verdict = "same" if fill_before.layers == fill_after.layers else "changed"
        result.row("FILLS", shapes_before, shapes_after, "fill shapes by layer, allowed to change", verdict)

    # Comments and HISTORY, which may carry the date or the tool's version
    for name, old, new in (("comments", before.comments, after.comments),
                           ("HISTORY", before.history, after.history)):
        verdict = "same" if old == new else "allowed"
        result.row(name, len(old), len(new), "not compared: may carry the date or the tool's version",
                   verdict)
    return result, fill_after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF without the new fill")
    parser.add_argument("after", help="DEF with it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--require-fill", action="store_true", help="fail if the after file has no fill")
    parser.add_argument("--fill-layer", action="append", default=[], metavar="LAYER",
                        help="a layer that may hold fill; fill on any other fails")
    args = parser.parse_args()

    lines = ["before: %s" % args.before, "after:  %s" % args.after, ""]
    try:
        before = read_design(args.before)
        after = read_design(args.after)
        result, fill_after = compare(before, after)
    except DefError as error:
        lines.append("Cannot compare: %s" % error)
        lines.append("Result: FAIL")
        failed = True
    else:
        lines.append("%-20s %9s %9s  %-8s %s" % ("Section", "Before", "After", "Result", "Compared"))
        lines += result.rows
        lines.append("")
        if fill_after is not None:
            lines.append("Fill shapes in after, by layer:")
            for layer, count in sorted(fill_after.layers.items()):
                lines.append("  %-12s %9d" % (layer, count))
            lines.append("")
        if before.comments != after.comments or before.history != after.history:
            lines.append("Allowed differences (comments and HISTORY):")
            lines += ["  before: %s" % line for line in before.comments + before.history
                      if line not in after.comments + after.history][:SHOWN]
            lines += ["  after:  %s" % line for line in after.comments + after.history
                      if line not in before.comments + before.history][:SHOWN]
            lines.append("")
        if result.failures:
            lines.append("Differences:")
            lines += result.details
            lines.append("")
        unfilled = args.require_fill and fill_after is None
        stray = sorted(layer for layer in (fill_after.layers if fill_after else {})
                       if args.fill_layer and layer not in args.fill_layer)
        if stray:
            result.failures += 1
            lines.append("Fill on layers that may hold none: %s" % " ".join(stray))
            lines.append("")
        failed = bool(result.failures) or unfilled
        if result.failures:
            lines.append("Result: FAIL, %d of the checks above failed" % result.failures)
        elif unfilled:
            lines.append("Result: FAIL, the after file has no fill")
        else:
            lines.append("Result: PASS, only the fill differs")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write("# generated-by: scripts/def_compare.py, %s against %s\n" % (args.after, args.before))
        report.write(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
