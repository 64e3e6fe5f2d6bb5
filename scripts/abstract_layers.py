#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_layers.py
# Pin and obstruction layers of a partition's abstract
# ----------------------------------------------------------------------------
"""Lists the layers of a macro's pins and obstructions in a LEF abstract.
Exits 1 if a forbidden layer is among them, or if the abstract cannot be
read."""

import argparse
import re
import sys
from collections import Counter

SHAPES = {"RECT", "POLYGON", "PATH"}
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')


class LefError(Exception):
    pass


def tokens_of(path):
    tokens = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            if "#" in line and '"' not in line:
                line = line.split("#", 1)[0]
            tokens.extend(TOKEN.findall(line))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise LefError("the file ends inside the macro")
        return self.tokens[self.index + offset]

    # The tokens up to the next ';', which must not cross an END
    def statement(self):
        start = self.index
        while self.peek() != ";":
            if self.peek() == "END":
                raise LefError("statement not read: %s" % " ".join(self.tokens[start:self.index + 2]))
            self.index += 1
        self.index += 1
        return self.tokens[start:self.index - 1]

    # Shapes of a PORT or OBS, up to its END
    def geometry(self, shapes, where):
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, 0)
            elif words[0] == "VIA":
                # Placed vias are listed by name; their layers are not looked up
                rest = [word for word in words[1:] if word != "ITERATE"]
                if rest[:1] == ["MASK"]:
                    rest = rest[2:]
                name = "via " + rest[2]
                shapes[name] = shapes.get(name, 0) + 1
            elif words[0] in SHAPES:
                if layer is None:
                    raise LefError("%s shape before any LAYER" % where)
                shapes[layer] += 1
        self.index += 1


def read_macro(path, name):
    tokens = tokens_of(path)
    reader = Reader(tokens)
    starts = [index for index in range(len(tokens) - 1)
              if tokens[index] == "MACRO" and tokens[index + 1] == name]
    if len(starts) != 1:
        raise LefError("%d macros named %s" % (len(starts), name))
    reader.index = starts[0] + 2
    pins = {}
    obstruction = {}
    size = ""
    while True:
        word = reader.peek()
        if word == "END":
            if reader.peek(1) != name:
                raise LefError("END %s inside macro %s" % (reader.peek(1), name))
            break
        if word == "PIN":
            pin = reader.peek(1)
            reader.index += 2
            shapes = {}
            while not (reader.peek() == "END" and reader.peek(1) == pin):
                if reader.peek() == "PORT":
                    reader.index += 1
                    reader.geometry(shapes, "pin %s:" % pin)
                else:
                    reader.statement()
            reader.index += 2
            pins[pin] = shapes
        elif word == "OBS":
            reader.index += 1
            reader.geometry(obstruction, "OBS:")
        elif word == "DENSITY":
            reader.index += 1
            reader.geometry({}, "DENSITY:")
        else:
            words = reader.statement()
            if words[:1] == ["SIZE"]:
                size = " ".join(words[1:])
    return pins, obstruction, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--forbid", action="append", default=[], metavar="LAYER")
    parser.add_argument("--pins", action="store_true", help="forbid the layers in pins too")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["abstract: %s" % args.lef, "macro:    %s" % args.macro]
    failed = False
    try:
        pins, obstruction, size = read_macro(args.lef, args.macro)
    except (OSError, UnicodeDecodeError, IndexError, LefError) as error:
        lines += ["", "Cannot read: %s" % error, "Result: FAIL"]
        failed = True
    else:
        pin_layers = Counter()
        pin_shapes = Counter()
        for shapes in pins.values():
            for layer, count in shapes.items():
                pin_layers[layer] += 1
                pin_shapes[layer] += count
        lines.append("size:     %s" % (size or "not given"))
        lines.append("")
        lines.append("%-12s %6s %8s %8s" % ("Layer", "Pins", "Shapes", "OBS"))
        for layer in sorted(set(pin_layers) | set(obstruction)):
            lines.append("%-12s %6d %8d %8s" % (layer, pin_layers[layer], pin_shapes[layer],
                                                obstruction.get(layer, "-")))
        lines.append("")
        lines.append("Pin layers: %s" % (" ".join(sorted(pin_layers)) or "none"))
        lines.append("OBS layers: %s" % (" ".join(sorted(obstruction)) or "none"))
        unshaped = sorted(pin for pin, shapes in pins.items() if not any(shapes.values()))
        if unshaped:
            lines.append("Pins without a shape: %s" % " ".join(unshaped))
        found = []
        for layer in args.forbid:
            if layer in obstruction:
                found.append("%s in OBS" % layer)
            if args.pins and layer in pin_layers:
                named = sorted(pin for pin, shapes in pins.items() if layer in shapes)
                found.append("%s in %d pins (%s)" % (layer, len(named), " ".join(named[:5])))
        if args.forbid:
            lines.append("Forbidden %s: %s" % ("in OBS and pins" if args.pins else "in OBS",
                                               " ".join(args.forbid)))
        failed = bool(found) or not pins
        if not pins:
            lines.append("The macro has no pin.")
        lines += ["Found: %s" % item for item in found] or ["Found: none"]
        lines.append("Result: %s" % ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write("# generated-by: scripts/abstract_layers.py, layers of %s in %s\n"
                     % (args.macro, args.lef))
        report.write(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
