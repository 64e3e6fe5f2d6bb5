#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_pins.py
# Asynchronous flop pins held by constant ties
# ----------------------------------------------------------------------------
"""Reads gate netlists in Verilog and the Liberty files of their cells, and
checks that the asynchronous clear and set pin of every flip-flop and latch
is held at its inactive level by a tie cell or a literal constant, directly
or through buffers and inverters. Every reset of the design acts through D,
so nothing else may reach these pins. The flops of a reset synchronizer,
named by --port-clear PATTERN=PORT, are the exception: their clear pins
must be driven by that input port of the top and by nothing else. Exits 1
if a pin is driven otherwise, if a pattern matches no flop, or if the check
cannot run."""

import argparse
import collections
import fnmatch
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>\S)
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BRACE = re.compile(r"[{}]")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
def groups(text, kind):
    """Yields (name, body) of each top-level group of one kind in text."""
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
            raise CheckError(f"unbalanced braces in {kind} {match.group(1)}")
        yield match.group(1).strip(), text[match.end():end]
        position = end + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def async_pins(expression):
    # A clear or preset written as PIN, !PIN or PIN' is active high or low.
    # Anything else gives its pins with no inactive level.
    plain = expression.replace(" ", "")
    match = re.fullmatch(r"(!?)(\w+)(')?", plain)
    if match:
        active_low = bool(match.group(1)) != bool(match.group(3))
        return [(match.group(2), "1" if active_low else "0")]
    return [(pin, None) for pin in re.findall(r"[A-Za-z_]\w*", plain)]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for _, library_body in groups(text, "library"):
            for name, body in groups(library_body, "cell"):
                pins = {}
                for kind in ("pin", "bus"):
                    for pin, pin_body in groups(body, kind):
                        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
                sequential = None
                asynchronous = []
                for kind in ("ff", "latch"):
                    for _, state_body in groups(body, kind):
                        sequential = kind
                        for key in ("clear", "preset"):
                            expression = attribute(state_body, key)
                            for pin, level in async_pins(expression) if expression else []:
                                # A scan cell repeats its ff group in test_cell
                                if (key, pin, level) not in asynchronous:
                                    asynchronous.append((key, pin, level))
                inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
                outputs = {pin: function for pin, (direction, function) in pins.items()
                           if direction == "output"}
                tie = None
                if not inputs and len(outputs) == 1 and list(outputs.values())[0] in ("0", "1"):
                    tie = list(outputs.values())[0]
                follower = None
                if len(inputs) == 1 and len(outputs) == 1:
                    function = re.sub(r"[()\s]", "", list(outputs.values())[0] or "")
                    if function == inputs[0]:
                        follower = (inputs[0], False)
                    elif function in ("!" + inputs[0], inputs[0] + "'"):
                        follower = (inputs[0], True)
                cells[name] = {"outputs": set(outputs), "sequential": sequential,
                               "asynchronous": asynchronous, "tie": tie, "follower": follower}
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# ============================================================================
# Netlist
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.constants = {}
        self.instances = []       # (type, name, {pin: [bits]} or [[bits], ...])
        self.drivers = collections.defaultdict(list)


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if match.lastgroup == "number":
            token = token.replace(" ", "")
        elif match.lastgroup == "escaped" and SIMPLE.fullmatch(token[1:]):
            token = token[1:]
        tokens.append(token)
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield ["endmodule"]
            current = []
        else:
            current.append(token)


def split_top(tokens, separator=","):
    """Splits a token list at separators outside brackets."""
    parts, current, depth = [], [], 0
    for token in tokens:
        if token in "([{" and len(token) == 1:
            depth += 1
        elif token in ")]}" and len(token) == 1:
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def number_bits(token):
    if "'" not in token:
        return list(format(int(token), "032b"))
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * width
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2),
                                    f"0{width}b"))
    else:
        bits = list(format(int(digits), "b"))
    size = int(size) if size else max(len(bits), 32)
    bits = ["0"] * max(0, size - len(bits)) + bits
    return bits[-size:]


def net_range(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))
    return [None]


def expression_bits(module, tokens):
    """Bits of an expression, most significant first. A bit is ("net", name,
    index) or ("const", value)."""
    tokens = list(tokens)
    if not tokens:
        return []
    if tokens[0] == "{":
        inner = tokens[1:-1]
        # Replication {N{...}}
        if len(inner) > 1 and inner[1] == "{" and re.fullmatch(r"\d+", inner[0]):
            return expression_bits(module, inner[1:]) * int(inner[0])
        bits = []
        for part in split_top(inner):
            bits += expression_bits(module, part)
        return bits
    if re.match(r"\d", tokens[0]) or tokens[0].startswith("'"):
        return [("const", bit) for bit in number_bits(tokens[0])]
    name = tokens[0].strip()
    if len(tokens) == 1:
        return [("net", name, index) for index in net_range(module, name)]
    if tokens[1] == "[" and tokens[-1] == "]":
        select = tokens[2:-1]
        if ":" in select:
            colon = select.index(":")
            msb, lsb = int("".join(select[:colon])), int("".join(select[colon + 1:]))
            step = -1 if msb >= lsb else 1
            return [("net", name, index) for index in range(msb, lsb + step, step)]
        return [("net", name, int("".join(select)))]
    raise CheckError(f"cannot read expression {' '.join(tokens)} in module {module.name}")


def read_declaration(module, tokens):
    kind = tokens[0]
    rest = [token for token in tokens[1:] if token not in ("wire", "reg", "signed", "logic")]
    bounds = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        colon = rest.index(":")
        bounds = (int("".join(rest[1:colon])), int("".join(rest[colon + 1:close])))
        rest = rest[close + 1:]
    for part in split_top(rest):
        if not part:
            continue
        name = part[0].strip()
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        elif kind in ("supply0", "supply1"):
            module.constants[name] = kind[-1]
        if "=" in part:
            target = [("net", name, index) for index in net_range(module, name)]
            value = expression_bits(module, part[part.index("=") + 1:])
            for bit, source in zip(target, value[-len(target):]):
                module.drivers[bit].append(("assign", source))


def read_instance(module, tokens):
    cell = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        for offset, token in enumerate(tokens[position + 1:], position + 1):
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                position = offset + 1
                break
    name = tokens[position].strip()
    body = tokens[tokens.index("(", position) + 1:-1]
    parts = [part for part in split_top(body) if part]
    if parts and parts[0][0] == ".":
        connections = {}
        for part in parts:
            connections[part[1]] = expression_bits(module, part[3:-1])
    else:
        connections = [expression_bits(module, part) for part in parts]
    module.instances.append((cell, name, connections))


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(tokenize(open(path).read())):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = modules[statement[1]] = Module(statement[1])
            header = statement[3:-1] if len(statement) > 3 else []
            for part in split_top(header):
                if part and part[0] in ("input", "output", "inout"):
                    read_declaration(module, part)
                    module.ports.append(part[-1].strip())
                elif part:
                    module.ports.append(part[0].strip())
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DECLARATIONS:
            read_declaration(module, statement)
        elif head == "assign":
            for part in split_top(statement[1:]):
                equal = part.index("=")
                target = expression_bits(module, part[:equal])
                value = expression_bits(module, part[equal + 1:])
                for bit, source in zip(target, value[-len(target):]):
                    module.drivers[bit].append(("assign", source))
        else:
            read_instance(module, statement)
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


# ============================================================================
# Drivers
# ============================================================================
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.parents = collections.defaultdict(list)
        self.unknown = collections.Counter()
        self.memo = {}
        for module in modules.values():
            for cell, name, connections in module.instances:
                if cell in modules:
                    child = modules[cell]
                    ports = self.port_bits(child, connections)
                    self.parents[cell].append((module, ports))
                    for port_bit, bit in ports.items():
                        if child.directions.get(port_bit[1]) == "output":
                            module.drivers[bit].append(("down", child, port_bit))
                elif cell in cells:
                    for pin, bits in self.named(connections, cell).items():
                        if pin in cells[cell]["outputs"]:
                            for bit in bits:
                                module.drivers[bit].append(("cell", cell, name))
                else:
                    self.unknown[cell] += 1

    @staticmethod
    def named(connections, cell):
        if isinstance(connections, list):
            raise CheckError(f"cell {cell} is connected by position")
        return connections

    @staticmethod
    def port_bits(child, connections):
        if isinstance(connections, list):
            connections = dict(zip(child.ports, connections))
        ports = {}
        for port, bits in connections.items():
            port_bits = [("net", port, index) for index in net_range(child, port)]
            for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                ports[port_bit] = bit
        return ports

    def resolve(self, module, bit, seen=()):
        """Returns (value or None, source, buffers) for one bit."""
        key = (module.name, bit)
        if key in self.memo:
            return self.memo[key]
        if key in seen:
            return None, "a loop", 0
        seen = seen + (key,)
        if bit[0] == "const":
            result = (bit[1] if bit[1] in "01" else None, "a literal constant", 0)
        elif bit[1] in module.constants:
            result = (module.constants[bit[1]], "a supply net", 0)
        elif module.directions.get(bit[1]) == "input":
            result = self.resolve_port(module, bit, seen)
        elif len(module.drivers.get(bit, [])) != 1:
            count = len(module.drivers.get(bit, []))
            result = (None, f"net {self.show(bit)} with {count} drivers", 0)
        else:
            result = self.resolve_driver(module, module.drivers[bit][0], seen)
        self.memo[key] = result
        return result

    def resolve_port(self, module, bit, seen):
        parents = self.parents.get(module.name)
        if not parents:
            return None, f"input port {self.show(bit)}", 0
        results = []
        for parent, ports in parents:
            if bit not in ports:
                return None, f"unconnected port {self.show(bit)} of {module.name}", 0
            results.append(self.resolve(parent, ports[bit], seen))
        values = {value for value, _, _ in results}
        if len(values) == 1 and None not in values:
            sources = " and ".join(sorted({source for _, source, _ in results}))
            return values.pop(), sources, max(buffers for _, _, buffers in results)
        for value, source, buffers in results:
            if value is None:
                return value, source, buffers
        return None, f"port {self.show(bit)} of {module.name}, held at 0 and 1 by its parents", 0

    def resolve_driver(self, module, driver, seen):
        if driver[0] == "assign":
            return self.resolve(module, driver[1], seen)
        if driver[0] == "down":
            return self.resolve(driver[1], driver[2], seen)
        cell, name = driver[1], driver[2]
        info = self.cells[cell]
        if info["tie"]:
            return info["tie"], cell, 0
        if info["follower"]:
            pin, inverts = info["follower"]
            instance = next(item for item in module.instances if item[1] == name)
            bits = instance[2].get(pin, [])
            if len(bits) != 1:
                return None, f"{cell} {name} with input {pin} open", 0
            value, source, buffers = self.resolve(module, bits[0], seen)
            if value is not None and inverts:
                value = "1" if value == "0" else "0"
            return value, source, buffers + 1
        return None, f"{cell} {name}", 0

    @staticmethod
    def show(bit):
        if bit[0] == "const":
            return bit[1]
        return bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"


# ============================================================================
# Check
# ============================================================================
def port_clear_rule(name, rules):
    """Returns the port that must clear the flop of this instance, or None."""
    bare = name.lstrip("\\")
    for pattern, port in rules:
        if fnmatch.fnmatchcase(bare, pattern):
            return port
    return None


def check(path, cells, rules=(), rule_tops=()):
    modules = read_netlist(path)
    design = Design(modules, cells)
    children = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in children]
    if rule_tops and not set(tops) & set(rule_tops):
        rules = ()

    sequential = collections.Counter()
    pins = collections.Counter()
    held = collections.Counter()
    tie_cells = set()
    buffered = 0
    port_cleared = collections.Counter()
    faults = []
    for module in modules.values():
        for cell, name, connections in module.instances:
            info = cells.get(cell)
            if not info or not info["sequential"]:
                continue
            sequential[cell] += 1
            for kind, pin, inactive in info["asynchronous"]:
                pins[kind] += 1
                bits = design.named(connections, cell).get(pin, [])
                if len(bits) != 1:
                    faults.append(f"{module.name}: {cell} {name} pin {pin} is open")
                    continue
                value, source, buffers = design.resolve(module, bits[0])
                port = port_clear_rule(name, rules) if kind == "clear" else None
                if port is not None:
                    if value is None and source == f"input port {port}":
                        port_cleared[port] += 1
                    else:
                        verb = "driven" if value is None else "held"
                        faults.append(f"{module.name}: {cell} {name} pin {pin} is {verb} by {source}, "
                                      f"not by input port {port}")
                    continue
                if value is None:
                    faults.append(f"{module.name}: {cell} {name} pin {pin} is driven by {source}")
                elif inactive is not None and value != inactive:
                    faults.append(f"{module.name}: {cell} {name} pin {pin} is held active ({value})")
                else:
                    held[source] += 1
                    buffered += buffers > 0
                    driver = design.modules[module.name].drivers.get(bits[0])
                    if driver and driver[0][0] == "cell":
                        tie_cells.add((module.name, driver[0][2]))

    prefix = "check_reset_pins:"
    print(f"{prefix} {path} (top {', '.join(tops)})")
    flops = ", ".join(f"{cell} {count}" for cell, count in sorted(sequential.items()))
    print(f"{prefix}   {sum(sequential.values())} flip-flops and latches ({flops or 'none'})")
    print(f"{prefix}   {pins['clear']} clear pins and {pins['preset']} set pins")
    for source, count in sorted(held.items()):
        print(f"{prefix}   {count} held inactive by {source}")
    for port, count in sorted(port_cleared.items()):
        print(f"{prefix}   {count} synchronizer clear pins driven by input port {port}")
    for pattern, port in rules:
        matched = sum(1 for module in modules.values() for _, name, _ in module.instances
                      if fnmatch.fnmatchcase(name.lstrip("\\"), pattern))
        if matched == 0:
            faults.append(f"--port-clear {pattern} matches no instance")
    print(f"{prefix}   driver cells at the pins: {len(tie_cells)}, "
          f"pins reached through buffers or inverters: {buffered}")
    if design.unknown:
        unknown = ", ".join(f"{cell} {count}" for cell, count in sorted(design.unknown.items()))
        print(f"{prefix}   cells without a Liberty model: {unknown}")
    for fault in faults[:20]:
        print(f"{prefix}   {fault}")
    if len(faults) > 20:
        print(f"{prefix}   and {len(faults) - 20} more")
    print(f"{prefix}   {len(faults)} pins driven otherwise")
    if not sequential:
        faults.append("no flip-flop found")
        print(f"{prefix}   no flip-flop found, so the netlist or the Liberty files are wrong")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--port-clear", action="append", default=[], metavar="PATTERN=PORT",
                        help="flops whose instance name matches PATTERN are cleared by input PORT")
    parser.add_argument("--top", action="append", default=[], metavar="NAME",
                        help="apply --port-clear only to netlists with this top (repeatable)")
    parser.add_argument("netlists", nargs="+", help="gate netlists in Verilog")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1

    start = time.time()
    passed = True
    try:
        cells = read_liberty(args.liberty)
        rules = []
        for rule in args.port_clear:
            pattern, _, port = rule.partition("=")
            if not pattern or not port:
                raise ValueError(f"--port-clear {rule!r} is not PATTERN=PORT")
            rules.append((pattern, port))
        for path in args.netlists:
            passed = check(path, cells, rules, args.top) and passed
    except (CheckError, OSError, ValueError) as error:
        print(f"check_reset_pins: cannot run: {error}")
        print("check_reset_pins: FAIL")
        return 1
    verdict = "PASS" if passed else "FAIL"
    count = len(args.netlists)
    print(f"check_reset_pins: {verdict}, {count} netlist{'s' if count > 1 else ''} "
          f"({time.time() - start:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
