#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py
# Fan-in cones of changed endpoints for a layout ECO
# ----------------------------------------------------------------------------
"""Compares a new gate netlist with the netlist of the routed start layout
and writes the patch that brings the new logic into the layout.

An endpoint is an input pin of a register, clock gate or macro, or an output
port. It has changed if its instance is new, or if its cone in the new
netlist reads an instance that is new. The endpoints found so must be exactly
those that --endpoint names, so that an RTL change that reaches further than
its written list stops the ECO.

Each changed endpoint's cone is copied up to register and macro outputs,
ports and tie cells. The patch names the copied cells, the new registers
and the endpoints to reconnect, one to a line:

    cell NAME MASTER PIN=REF ...       copied combinational cell
    register NAME MASTER PIN=REF ...   new register, clock gate or macro
    endpoint INSTANCE PIN REF          start instance pin to reconnect

REF is net:NAME (a net that the patch creates), pin:INSTANCE/PIN (the net on
an output pin of the start layout), port:NAME, tie:MASTER or const:0 and
const:1. Names are written as the layout database spells them. Exits 1 if
the endpoints differ from the list or if the netlists cannot be read."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>\S)
""", re.X)

BRACE = re.compile(r"[{}]")
PREFIX = "eco_"


class PatchError(Exception):
    pass


# ============================================================================
# Liberty and LEF
# ============================================================================
def groups(text, kind):
    """Yields (name, body) of each group of one kind at the top of text."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end = brace.start()
                break
        else:
            raise PatchError(f"unbalanced braces in {kind} {match.group(1)}")
        yield match.group(1).strip(), text[match.end():end]
        position = end + 1


def read_liberty(paths):
    """Kind of each cell: logic, tie or state (registers, gates, macros)."""
    kinds = {}
    state = re.compile(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        text = open(path).read()
        for _, library in groups(text, "library"):
            for name, body in groups(library, "cell"):
                if state.search(body):
                    kinds[name] = "state"
                    continue
                inputs = [pin for pin, pin_body in groups(body, "pin")
                          if re.search(r"direction\s*:\s*\"?input", pin_body)]
                kinds[name] = "logic" if inputs else "tie"
    return kinds


def read_lef(paths):
    """Output pins of each master, bus bits included."""
    outputs = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return outputs


# ============================================================================
# Verilog
# ============================================================================
def database_name(token):
    """Spells a Verilog identifier as the layout database does."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    """One flat module: ports, vectors and instances with their pin bits."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.instances = {}
        self.parse(open(path).read())
        self.nets = self.inputs | self.outputs
        for _, pins in self.instances.values():
            self.nets.update(pins.values())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [match.group() for match in TOKEN.finditer(text)]
        position = 0
        modules = 0

        def expect(symbol):
            nonlocal position
            if tokens[position] != symbol:
                raise PatchError(f"{self.path}: '{symbol}' expected, '{tokens[position]}' found")
            position += 1

        def bits():
            """Reads one expression and returns its bits, most significant first."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while tokens[position] != "}":
                    result += bits()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return result
            if re.match(r"\d", token):
                position += 1
                value = re.sub(r"[\s_]", "", token)
                if "'" not in value:
                    raise PatchError(f"{self.path}: unsized constant {value}")
                width, digits = value.split("'")
                digits = digits.lstrip("sS")
                if digits[0] not in "bB":
                    number = int(digits[1:], {"d": 10, "h": 16, "o": 8}[digits[0].lower()])
                    digits = "b" + format(number, "b").zfill(int(width))
                return [f"const:{bit}" for bit in digits[1:].zfill(int(width))[-int(width):]]
            name = database_name(token)
            position += 1
            if tokens[position] == "[":
                position += 1
                high = int(tokens[position])
                position += 1
                low = high
                if tokens[position] == ":":
                    low = int(tokens[position + 1])
                    position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise PatchError(f"{self.path}: more than one module")
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                vector = None
                if tokens[position] == "[":
                    vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = database_name(tokens[position])
                    position += 1
                    if vector:
                        self.vectors[name] = vector
                        high, low = vector
                        step = -1 if high >= low else 1
                        names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        names = [name]
                    if token == "input":
                        self.inputs.update(names)
                    elif token == "output":
                        self.outputs.update(names)
                    elif token == "inout":
                        raise PatchError(f"{self.path}: inout port {name}")
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            else:
                master = token
                name = database_name(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connected = [] if tokens[position] == ")" else bits()
                    expect(")")
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for index, bit in enumerate(connected):
                            pins[f"{pin}[{len(connected) - 1 - index}]"] = bit
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)


# ============================================================================
# Cones
# ============================================================================
def plain(name):
    return name.replace("\\", "")


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


class Patch:

    def __init__(self, netlist, start, kinds, outputs):
        self.netlist = netlist
        self.kinds = kinds
        self.outputs = outputs
        self.start = set(start.instances)
        self.start_nets = start.nets
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in kinds or master not in outputs:
                raise PatchError(f"{name}: no Liberty or LEF for {master}")
            for pin, net in pins.items():
                if pin in outputs[master] and not net.startswith("const:"):
                    if net in self.drivers:
                        raise PatchError(f"net {net} has several drivers")
                    self.drivers[net] = (name, pin)

    def kind(self, name):
        return self.kinds[self.netlist.instances[name][0]]

    def is_new(self, name):
        return name not in self.start

    def sources(self, net, logic, found, seen):
        """Walks a net back to the cone's sources, collecting its logic cells."""
        if net in seen:
            return
        seen.add(net)
        if net.startswith("const:") or net in self.netlist.inputs:
            found.add(net)
            return
        if net not in self.drivers:
            raise PatchError(f"net {net} has no driver")
        name, pin = self.drivers[net]
        if self.kind(name) == "tie":
            found.add(f"tie:{self.netlist.instances[name][0]}")
            return
        if self.kind(name) == "state":
            found.add((name, pin))
            return
        logic.add(name)
        master, pins = self.netlist.instances[name]
        for input_pin, input_net in pins.items():
            if input_pin not in self.outputs[master]:
                self.sources(input_net, logic, found, seen)

    def endpoints(self):
        """Input pins of state cells and output ports, with their nets."""
        for name, (master, pins) in sorted(self.netlist.instances.items()):
            if self.kinds[master] == "state":
                for pin, net in sorted(pins.items()):
                    if pin not in self.outputs[master]:
                        yield name, pin, net
        for port in sorted(self.netlist.outputs):
            yield "", port, port

    def changed(self):
        result = []
        for name, pin, net in self.endpoints():
            logic, found = set(), set()
            self.sources(net, logic, found, set())
            reads_new = any(isinstance(source, tuple) and self.is_new(source[0]) for source in found)
            if (name and self.is_new(name)) or reads_new:
                result.append((name, pin, net))
        return result

    def reference(self, net, copied):
        if net.startswith("const:"):
            return net
        if net in self.netlist.inputs:
            return f"port:{net}"
        name, pin = self.drivers[net]
        kind = self.kind(name)
        if kind == "tie":
            return f"tie:{self.netlist.instances[name][0]}"
        if name in copied or self.is_new(name):
            return f"net:{self.new_net(net, name)}"
        return f"pin:{name}/{pin}"

    def new_net(self, net, driver):
        # A new register's output keeps its name, as the flow's registers
        # do, unless the start layout has a net of that name. Nets inside
        # the cones get the prefix.
        if self.kind(driver) == "state" and net not in self.start_nets:
            return net
        return PREFIX + net

    def write(self, path, changed):
        copied = set()
        new_state = set()
        for name, pin, net in changed:
            found = set()
            self.sources(net, copied, found, set())
            if name and self.is_new(name):
                new_state.add(name)
            for source in found:
                if isinstance(source, tuple) and self.is_new(source[0]):
                    new_state.add(source[0])
        # New state cells bring their own input cones, such as a new clock
        # gate ahead of new registers.
        pending = list(new_state)
        while pending:
            master, pins = self.netlist.instances[pending.pop()]
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    continue
                found = set()
                self.sources(net, copied, found, set())
                for source in found:
                    if isinstance(source, tuple) and self.is_new(source[0]) \
                            and source[0] not in new_state:
                        new_state.add(source[0])
                        pending.append(source[0])

        def pin_list(name):
            master, pins = self.netlist.instances[name]
            fields = []
            for pin, net in sorted(pins.items()):
                if pin in self.outputs[master]:
                    fields.append(f"{pin}=net:{self.new_net(net, name)}")
                else:
                    fields.append(f"{pin}={self.reference(net, copied)}")
            return master, " ".join(fields)

        with open(path, "w") as patch:
            patch.write(f"# generated-by: flow/eco/cones.py from {self.netlist.path}\n")
            for name in sorted(new_state):
                master, fields = pin_list(name)
                patch.write(f"register {name} {master} {fields}\n")
            for name in sorted(copied):
                master, fields = pin_list(name)
                patch.write(f"cell {PREFIX}{name} {master} {fields}\n")
            for name, pin, net in changed:
                if name and not self.is_new(name):
                    patch.write(f"endpoint {name} {pin} {self.reference(net, copied)}\n")
                elif not name:
                    patch.write(f"endpoint PORT {pin} {self.reference(net, copied)}\n")
        return copied, new_state


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="new gate netlist")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--endpoint", action="append", default=[],
                        help="INSTANCE/PIN of a changed endpoint, * as wildcard")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        start = Netlist(options.start)
        patch = Patch(netlist, start, read_liberty(options.liberty), read_lef(options.lef))
        changed = patch.changed()
    except (OSError, PatchError, IndexError, KeyError, ValueError) as error:
        print(f"cones.py: {error}", file=sys.stderr)
        return 1

    patterns = [pattern(text) for text in options.endpoint]
    found = {plain(f"{name}/{pin}" if name else pin) for name, pin, _ in changed}
    listed = set()
    for name, pin, _ in patch.endpoints():
        text = plain(f"{name}/{pin}" if name else pin)
        if any(regex.match(text) for regex in patterns):
            listed.add(text)
    unused = [text for text, regex in zip(options.endpoint, patterns)
              if not any(regex.match(item) for item in listed)]

    copied, new_state = patch.write(options.patch, changed)
    with open(options.report, "w") as report:
        report.write(f"# generated-by: flow/eco/cones.py from {options.netlist}\n")
        report.write(f"changed endpoints  {len(found)}\n")
        report.write(f"listed endpoints   {len(listed)}\n")
        report.write(f"copied cells       {len(copied)}\n")
        report.write(f"new state cells    {len(new_state)}\n\n")
        for text in sorted(found - listed):
            report.write(f"changed, not listed  {text}\n")
        for text in sorted(listed - found):
            report.write(f"listed, not changed  {text}\n")
        for text in unused:
            report.write(f"pattern matches nothing  {text}\n")
        for text in sorted(found & listed):
            report.write(f"endpoint  {text}\n")

    if found != listed or unused:
        print(f"cones.py: the changed endpoints differ from the list, see {options.report}",
              file=sys.stderr)
        return 1
    print(f"cones.py: {len(found)} endpoints, {len(copied)} copied cells, "
          f"{len(new_state)} new state cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
