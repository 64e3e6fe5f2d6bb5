#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain flush through a gate-level netlist
# ----------------------------------------------------------------------------
"""Scan shift check of one level. Exits 1 on a fault or when the check
cannot run."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = os.path.join(ROOT, "tests", "harness")

# Chains of each level, and the clock that each chain must stay within
LEVELS = {
    "branch": {"chains": 4, "domains": ["clk"] * 4},
    "combiner": {"chains": 24, "domains": ["clk"] * 23 + ["aclk"]},
}

# Top chains 0-15 run through the four partitions, four chains each.
PARTITIONS = 4

# Netlists of the layout stages
STAGES = ["final/*.v", "route/*.v", "cts/*.v", "place/placed.v"]

# Scan flop pins of the kit
SCAN_DATA = "SCD"
SCAN_OUTPUTS = ("Q", "Q_N")
CLOCK = "CLK"

# Bits beyond the longest chain in each part of the input stream
MARGIN = 64


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Pin directions and functions of each cell, and whether it is a flop or
    a clock gate. Test cell groups are skipped."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        for match in token.finditer(text):
            group, name, close, key, value = match.groups()
            if close:
                if stack:
                    stack.pop()
                continue
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                kinds = [kind for kind, _ in stack]
                if group == "cell":
                    cells[name] = {"pins": {}, "flop": False, "gate": False, "gate_pins": {}}
                elif group == "ff" and kinds[-2] == "cell":
                    cells[stack[-2][1]]["flop"] = True
                continue
            kinds = [kind for kind, _ in stack]
            if "test_cell" in kinds or len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            if len(stack) == 3 and kinds[2] in ("pin", "bus"):
                pin = cell["pins"].setdefault(stack[2][1], {})
                if key in ("direction", "function"):
                    pin[key] = value.strip()
                elif key == "clock_gate_clock_pin":
                    cell["gate_pins"][key] = stack[2][1]
    for cell in cells.values():
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        cell["through"] = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["flop"] and not cell["gate"]:
            function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
            if function == inputs[0]:
                cell["through"] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["through"] = (inputs[0], outputs[0], True)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(word):
    size, _, rest = word.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlists(paths):
    """Modules of structural netlists: ports, vector ranges, instances with
    the bits on each pin, and assignments."""
    modules = {}
    for path in paths:
        words = tokens(path)
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            name = words[position + 1].lstrip("\\")
            end = words.index("endmodule", position)
            body = words[words.index(";", position) + 1:end]
            try:
                module = parse_module(body)
            except (IndexError, ValueError) as error:
                raise CheckError(f"cannot read module {name} of {path}: {error}")
            if name not in modules or module["instances"] or module["assigns"]:
                modules[name] = module
            position = end + 1
    return modules


def parse_module(words):
    module = {"ports": {}, "ranges": {}, "instances": [], "assigns": []}
    statements = []
    current = []
    for word in words:
        current.append(word)
        if word == ";":
            statements.append(current[:-1])
            current = []
    for statement in statements:
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = [w for w in statement[1:] if w not in ("wire", "reg", "logic", "signed")]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [w for w in rest if w != ","]:
                name = name.lstrip("\\")
                if bounds:
                    module["ranges"][name] = bounds
                if head in ("input", "output", "inout"):
                    module["ports"][name] = head
        elif head == "assign":
            equal = statement.index("=")
            module["assigns"].append((statement[1:equal], statement[equal + 1:]))
        elif len(statement) > 2 and statement[1] != "=":
            cell, position = head.lstrip("\\"), 1
            if statement[position] == "#":
                depth, position = 0, position + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = statement[position].lstrip("\\")
            pins = {}
            body = statement[position + 2:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1].lstrip("\\")
                    depth, start = 0, index + 2
                    index = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[index], 0)
                        index += 1
                        if depth == 0:
                            break
                    pins[pin] = body[start + 1:index - 1]
                else:
                    index += 1
            module["instances"].append((cell, name, pins))
    return module


def bits(expression, ranges):
    """Bits of an expression, most significant first."""
    result = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            result += constant_bits(word)
            index += 1
        else:
            name = word.lstrip("\\") if word.startswith("\\") else word
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                inside = expression[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(f"{name}[{inside[0]}]")
                index = close + 1
            elif name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                result.append(name)
                index += 1
    return result


def port_bits(module, port):
    return bits([port], module["ranges"])


class Design:
    """The flat netlist below one top module, with nets joined across the
    hierarchy and through assignments."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.blackboxes = []
        self.top = modules[top]
        self.flatten(modules, top, "", {})
        self.inputs = {}
        for port, direction in self.top["ports"].items():
            if direction == "input":
                for bit in port_bits(self.top, port):
                    self.inputs[self.find(bit)] = port
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            library = cells.get(cell, {"pins": {}})
            for pin, net in pins.items():
                direction = library["pins"].get(pin.split("[")[0], {}).get("direction", "inout")
                root = self.find(net)
                if direction in ("output", "inout"):
                    self.drivers.setdefault(root, []).append((index, pin))
                if direction in ("input", "inout"):
                    self.loads.setdefault(root, []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the name of its net.
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, modules, name, prefix, outside):
        module = modules[name]

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            for first, second in zip(bits(left, module["ranges"]), bits(right, module["ranges"])):
                self.join(net(first), net(second))
        for cell, instance, pins in module["instances"]:
            path = prefix + instance
            connected = {pin: [net(bit) for bit in bits(expression, module["ranges"])]
                         for pin, expression in pins.items()}
            if cell in modules and (modules[cell]["instances"] or modules[cell]["assigns"]):
                inner = {}
                for pin, nets in connected.items():
                    for bit, outer in zip(port_bits(modules[cell], pin), nets):
                        inner[bit] = outer
                self.flatten(modules, cell, path + "/", inner)
                continue
            flat = {}
            for pin, nets in connected.items():
                if len(nets) == 1:
                    flat[pin] = nets[0]
                else:
                    for offset, bit in enumerate(nets):
                        flat[f"{pin}[{len(nets) - 1 - offset}]"] = bit
            if cell not in self.cells:
                self.blackboxes.append(len(self.instances))
            self.instances.append((cell, path, flat))

    def kind(self, index):
        return self.cells.get(self.instances[index][0], {})


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
def scan_sinks(design, net, ends, seen):
    """Scan inputs that a net reaches, directly or through buffers and
    inverters, with the number of inversions on the way."""
    found = []
    stack = [(design.find(net), 0)]
    while stack:
        root, inversions = stack.pop()
        if root in seen:
            continue
        seen.add(root)
        if root in ends:
            found.append((("port", ends[root]), inversions))
        for index, pin in design.loads.get(root, []):
            cell = design.kind(index)
            if cell.get("flop") and pin == SCAN_DATA:
                found.append((("flop", index), inversions))
            elif cell.get("through") and pin == cell["through"][0]:
                output = design.instances[index][2].get(cell["through"][1])
                if output:
                    stack.append((design.find(output), inversions + cell["through"][2]))
            elif index in design.blackboxes and pin.startswith("scan_in"):
                found.append((("blackbox", index), inversions))
    return found


def trace_chain(design, chain, ends):
    """Flops of one chain from scan_in to scan_out, or the fault that
    stops it."""
    flops = []
    visited = set()
    nets = [f"scan_in[{chain}]"]
    while True:
        sinks = []
        for net in nets:
            sinks += scan_sinks(design, net, ends, set())
        where = design.instances[flops[-1]][1] if flops else f"scan_in[{chain}]"
        if not sinks:
            return flops, f"open after {where}"
        if len(sinks) > 1:
            return flops, f"forks after {where} into {len(sinks)} scan inputs"
        (kind, target), inversions = sinks[0]
        if inversions % 2:
            return flops, f"inverted after {where}"
        if kind == "port":
            if target != chain:
                return flops, f"ends at scan_out[{target}]"
            return flops, None
        if kind == "blackbox":
            return flops, f"enters {design.instances[target][1]}, which has no netlist"
        if target in visited:
            return flops, f"loops back to {design.instances[target][1]}"
        visited.add(target)
        flops.append(target)
        pins = design.instances[target][2]
        nets = [pins[pin] for pin in SCAN_OUTPUTS if pin in pins]


def clock_root(design, net, cache):
    """Top port or cell that drives the clock of a flop, past buffers,
    inverters and clock gates, marked with ! when inverted."""
    root = design.find(net)
    if root in cache:
        return cache[root]
    cache[root] = "loop"
    drivers = design.drivers.get(root, [])
    if root in design.inputs:
        result = design.inputs[root]
    elif len(drivers) != 1:
        result = "several drivers" if drivers else "undriven"
    else:
        index, _ = drivers[0]
        cell = design.kind(index)
        pins = design.instances[index][2]
        if cell.get("through"):
            result = clock_root(design, pins[cell["through"][0]], cache)
            if cell["through"][2]:
                result = result[1:] if result.startswith("!") else "!" + result
        elif cell.get("gate"):
            result = clock_root(design, pins[cell["gate_pins"]["clock_gate_clock_pin"]], cache)
        else:
            result = f"{design.instances[index][0]} {design.instances[index][1]}"
    cache[root] = result
    return result


def trace(design, level):
    chains = LEVELS[level]["chains"]
    ends = {design.find(f"scan_out[{chain}]"): chain for chain in range(chains)}
    result = []
    cache = {}
    for chain in range(chains):
        flops, fault = trace_chain(design, chain, ends)
        domains = sorted({clock_root(design, design.instances[i][2][CLOCK], cache) for i in flops})
        result.append({"flops": flops, "fault": fault, "domains": domains})
    return result


# ----------------------------------------------------------------------------
# Layout report
# ----------------------------------------------------------------------------
REPORT_LINE = re.compile(r"Scan chain (\d+) holds (\d+) flops")


def read_report(path):
    lengths = {}
    for line in open(path):
        match = REPORT_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"no chain lengths in {path}")
    return lengths


def newest(level, test):
    """Newest file of a level's stages that passes a test."""
    found = []
    for stage in STAGES:
        found += glob.glob(os.path.join(ROOT, "build", level, stage))
    for path in sorted(found, key=os.path.getmtime, reverse=True):
        if test(path):
            return path
    return None


def has_chains(path):
    return re.search(r"\.SCD\s*\(\s*[^\s)]", open(path).read()) is not None


def has_report(path):
    return any(REPORT_LINE.search(line) for line in open(path))


def newest_report(level):
    logs = glob.glob(os.path.join(ROOT, "build", level, "orfs", "logs", "**", "*.log"), recursive=True)
    for path in sorted(logs, key=os.path.getmtime, reverse=True):
        if has_report(path):
            return path
    return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def streams(chains, window):
    """Input bits of each chain: a walking one, the chain number and its
    complement in eight bits each, 0011 with a phase of its own, a walking
    zero, and zeros to flush the rest out."""
    result = []
    for chain in range(chains):
        code = format(chain, "08b")
        code += "".join("1" if bit == "0" else "0" for bit in code)
        stream = "1" + "0" * window + code
        stream += "".join("0011"[(cycle + chain) % 4] for cycle in range(window))
        stream += "0" + "1" * window + "0" * window
        result.append(stream)
    return result


def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    models = [
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    ]
    paths = [os.path.join(kit, "ihp-sg13g2", "libs.ref", model) for model in models]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model {path}")
    return paths


def simulate(args, level, netlists, chains, window):
    top = f"scan_shift_{level}_tb"
    inputs = streams(chains, window)
    cycles = len(inputs[0])
    vectors = os.path.join(args.out, "vectors.txt")
    with open(vectors, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(inputs[chain][cycle] for chain in reversed(range(chains))) + "\n")

    # Modules that no netlist holds, such as partitions in RTL, come from rtl/.
    lines = kit_models() + [os.path.join(ROOT, "rtl", "coshocton_pkg.sv")] + netlists
    lines += [os.path.join(HARNESS, "scan_shift.sv"), os.path.join(HARNESS, f"{top}.sv"),
              "-y " + os.path.join(ROOT, "rtl"), "+libext+.sv"]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log_path = os.path.join(args.out, "shift.log")
    command = shlex.split(args.simulate.format(files=files, top=top))
    command += [f"+vectors={vectors}", f"+cycles={cycles}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    outputs = ["" for _ in range(chains)]
    for line in open(log_path):
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN":
            for chain in range(chains):
                outputs[chain] += words[2][chains - 1 - chain].lower()
    if status != 0 or "SCAN done" not in open(log_path).read():
        raise CheckError(f"simulation exited with {status} or did not finish, see {log_path}")
    if any(len(output) != cycles for output in outputs):
        raise CheckError(f"simulation printed too few cycles, see {log_path}")
    return inputs, outputs


def measure(stream, output):
    """Smallest delay at which the output repeats the input to the end, or
    else the delay with the fewest differences and their count."""
    size = len(stream)
    for delay in range(size // 2):
        if output[delay:] == stream[:size - delay]:
            return delay, 0
    wrong, delay = min((sum(a != b for a, b in zip(output[delay:], stream)), delay)
                       for delay in range(size // 2))
    return delay, wrong


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--out", required=True, help="folder for vectors, file list, logs")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty")
    parser.add_argument("--netlist", help="netlist of the level (default: newest with chains)")
    parser.add_argument("--report", help="layout log with its chain lengths (default: newest)")
    parser.add_argument("--partition", help="partition netlist under the top "
                        "(default: newest with chains), or 'rtl'")
    parser.add_argument("--partition-report", help="layout log of the partition chains")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare flops, which may stand on no chain")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1

    os.makedirs(args.out, exist_ok=True)
    lines = []

    def say(text):
        print(f"scan_shift: {text}")
        lines.append(text)

    start = time.time()
    level = args.level
    chains = LEVELS[level]["chains"]
    failures = []
    notes = []
    try:
        # Netlists and layout reports
        netlist = args.netlist or newest(level, has_chains)
        if not netlist:
            raise CheckError(f"no {level} netlist with scan chains under build/{level}")
        netlists = [netlist]
        report = args.report or newest_report(level)
        expected = read_report(report) if report else {}
        reports = [report] if report else []
        checked = list(range(chains))
        if level == "combiner":
            partition = args.partition or newest("branch", has_chains)
            if partition in (None, "rtl"):
                checked = checked[PARTITIONS * LEVELS["branch"]["chains"]:]
                notes.append("partitions in RTL, so chains 0-15 end inside them and are "
                             "flushed at the partition level only")
            else:
                netlists.append(partition)
                partition_report = args.partition_report or newest_report("branch")
                if partition_report:
                    reports.append(partition_report)
                    for chain, length in read_report(partition_report).items():
                        for number in range(PARTITIONS):
                            expected.setdefault(number * LEVELS["branch"]["chains"] + chain, length)
        if not set(checked) <= set(expected):
            notes.append("the layout reported no length for some chains, so the netlist count stands alone")

        # Chains in the netlist, then in the simulator
        cells = read_liberty(args.liberty)
        design = Design(read_netlists(netlists), level, cells)
        traced = trace(design, level)
        lengths = [len(traced[chain]["flops"]) for chain in checked]
        window = max(lengths + list(expected.values())) + MARGIN
        inputs, outputs = simulate(args, level, netlists, chains, window)
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"cannot run: {error}")
        say("FAIL")
        open(os.path.join(args.out, "result.txt"), "w").write("\n".join(lines) + "\n")
        return 1

    # Chains
    say(f"{level}, netlists {', '.join(os.path.relpath(n, ROOT) for n in netlists)}")
    say(f"layout reports {', '.join(os.path.relpath(r, ROOT) for r in reports) or 'none'}")
    say(f"{len(inputs[0])} shift cycles of 40 ns, window {window}")
    say(f"{'chain':>5s} {'report':>7s} {'netlist':>8s} {'shift':>6s}  {'clock':8s} result")
    on_chain = set()
    for chain in checked:
        entry = traced[chain]
        on_chain.update(entry["flops"])
        count = len(entry["flops"])
        delay, wrong = measure(inputs[chain], outputs[chain])
        reported = expected.get(chain)
        clock = LEVELS[level]["domains"][chain]
        faults = []
        if entry["fault"]:
            faults.append(f"netlist: {entry['fault']}")
        if wrong:
            faults.append(f"pattern broken in {wrong} cycles at the best delay of {delay}")
        elif delay != count:
            faults.append(f"shifts through {delay} flops, the netlist has {count}")
        if reported is not None and reported != count:
            faults.append(f"layout reported {reported}, the netlist has {count}")
        if reported is not None and not wrong and reported != delay:
            faults.append(f"layout reported {reported}, the shift measured {delay}")
        if len(entry["domains"]) > 1:
            faults.append(f"mixes clocks {' and '.join(entry['domains'])}")
        elif entry["domains"] and entry["domains"][0] != clock:
            faults.append(f"clocked by {entry['domains'][0]}, not {clock}")
        shift = "-" if wrong else str(delay)
        say(f"{chain:5d} {str(reported or '-'):>7s} {count:8d} {shift:>6s}  "
            f"{'/'.join(entry['domains']) or '-':8s} {'FAIL' if faults else 'PASS'}")
        failures += [f"chain {chain}: {fault}" for fault in faults]

    # Flops on no chain
    flops = [index for index, (cell, _, _) in enumerate(design.instances)
             if cells.get(cell, {}).get("flop")]
    loose = [design.instances[index][1] for index in flops if index not in on_chain]
    spares = [name for name in loose
              if re.split(r"[./]", name.lstrip("\\"))[-1].lstrip("\\").startswith(args.spare_prefix)]
    loose = [name for name in loose if name not in spares]
    say(f"{len(flops)} flops in the netlist, {len(on_chain)} on the chains checked, "
        f"{len(spares)} spare flops on none")
    if loose:
        failures.append(f"{len(loose)} flop{'s' if len(loose) > 1 else ''} on no chain, "
                        f"such as {', '.join(loose[:3])}")

    for note in notes:
        say(f"note: {note}")
    for failure in failures:
        say(failure)
    elapsed = time.time() - start
    if failures:
        say(f"FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''} ({elapsed:.1f} s)")
    else:
        say(f"PASS, {len(checked)} chains of {level} ({elapsed:.1f} s)")
    open(os.path.join(args.out, "result.txt"), "w").write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
