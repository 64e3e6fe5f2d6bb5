#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py
# Power by group and clock tree capacitance of a level
# ----------------------------------------------------------------------------
"""Split a sign-off power file by group, and measure the clock tree.

The power file is the sign-off run's per-instance table. Each instance is
put in one group: SRAMs, registers of a unit, clock tree (buffers and
clock gates on clock nets), and combinational logic of a unit. A gate or
buffer of the data path belongs to the unit of the nearest register or
macro that it feeds.

The clock tree is traced from the clock port through buffers, inverters
and clock gates. Its nets are the ungated trunk, or the subtree of one
clock gate. Each part gets its buffer count, its capacitance (wire from the
SPEF and sink pins from the Liberty) and its switched capacitance per
cycle, which is the switching power of its drivers over V^2 f.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|sdf)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")
BLOCK = re.compile(r"^(?!sg13g2_|RM_)")
FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE = re.compile(r"sg13g2_tie")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk", "aclk"}


# ============================================================================
# Readers
# ============================================================================
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            if pin.group(2).strip():
                connections[pin.group(1)] = clean(pin.group(2))
        instances[name] = (cell, connections)
    if not instances:
        sys.exit(f"power_split: no instances read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: unparsed line in {path}: {line!r}")
            power[clean(fields[0])] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    if not power:
        sys.exit(f"power_split: no rows in {path}")
    return power


def read_spef_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = clean(value)
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                caps[names.get(net, clean(net))] = float(total) * 1000.0
    if not caps:
        sys.exit(f"power_split: no nets read from {path}")
    return caps


def read_pin_caps(paths):
    caps = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin and (cell, pin) not in caps:
                caps[(cell, pin)] = float(match.group(1)) * 1000.0
    return caps


# ============================================================================
# Clock tree
# ============================================================================
def trace_clock(instances, clock_ports):
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    domain_of_net = {port: f"trunk {port}" for port in clock_ports}
    domain_of_cell = {}
    queue = collections.deque(clock_ports)
    while queue:
        net = queue.popleft()
        domain = domain_of_net[net]
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if CLOCK_GATE.search(cell) and pin == "CLK":
                domain_of_cell[name] = domain
                child = pins.get("GCLK")
                if child and child not in domain_of_net:
                    domain_of_net[child] = name
                    queue.append(child)
            elif BUFFER.search(cell) and pin == "A":
                domain_of_cell[name] = domain
                child = pins.get("X") or pins.get("Y")
                if child and child not in domain_of_net:
                    domain_of_net[child] = domain
                    queue.append(child)
    return domain_of_net, domain_of_cell, sinks


def clock_report(instances, power, net_caps, pin_caps, clock_ports, volts, frequency):
    domain_of_net, domain_of_cell, sinks = trace_clock(instances, clock_ports)
    parts = collections.defaultdict(lambda: {"buffers": 0, "wire_ff": 0.0, "pin_ff": 0.0,
                                             "registers": 0, "switching_w": 0.0, "cells_w": 0.0})
    for net, domain in domain_of_net.items():
        part = parts[domain]
        part["wire_ff"] += net_caps.get(net, 0.0)
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            part["pin_ff"] += pin_caps.get((cell, pin), 0.0)
            if pin in CLOCK_PINS and (SEQUENTIAL.search(cell) or MACRO.search(cell) or BLOCK.search(cell)):
                part["registers"] += 1
    for name, domain in domain_of_cell.items():
        cell = instances[name][0]
        part = parts[domain]
        if BUFFER.search(cell):
            part["buffers"] += 1
        if name in power:
            part["cells_w"] += power[name][3]
    # switched capacitance: the switching power of the nets that a part's
    # cells drive, plus the port's own net on the trunk
    for name, (cell, pins) in instances.items():
        output = pins.get("X") or pins.get("Y") or pins.get("GCLK")
        if output in domain_of_net and name in power and name in domain_of_cell:
            parts[domain_of_net[output]]["switching_w"] += power[name][2]
    scale = 1e15 / (volts * volts * frequency)
    rows = []
    for domain, part in parts.items():
        rows.append((domain, part["buffers"], part["registers"], part["wire_ff"] + part["pin_ff"],
                     part["switching_w"] * scale, part["cells_w"] * 1000.0))
    rows.sort(key=lambda row: (not row[0].startswith("trunk"), -row[4]))
    return rows, domain_of_cell


# ============================================================================
# Groups
# ============================================================================
def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def group_report(instances, power, clock_cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # nearest register or macro downstream, by a search backward from them
    owner = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if (SEQUENTIAL.search(cell) or MACRO.search(cell) or BLOCK.search(cell)) and unit_of(name):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                    queue.append((net, unit_of(name)))
    seen_nets = set()
    while queue:
        net, unit = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in owner or driver in clock_cells:
            continue
        cell, pins = instances[driver]
        if SEQUENTIAL.search(cell) or MACRO.search(cell) or CLOCK_GATE.search(cell):
            continue
        owner[driver] = unit
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((source, unit))

    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, total) in power.items():
        if FILLER.search(cell):
            group = "filler and antenna cells"
        elif MACRO.search(cell):
            group = "SRAMs"
        elif BLOCK.search(cell):
            group = f"partitions ({cell})"
        elif name in clock_cells or CLOCK_GATE.search(cell):
            group = "clock tree (buffers, gates)"
        elif SEQUENTIAL.search(cell):
            group = f"registers {unit_of(name) or 'top'}"
        elif TIE.search(cell):
            group = "tie cells"
        else:
            group = f"logic {owner.get(name, 'ports')}"
        groups[group][0] += 1
        groups[group][1] += total * 1000.0
    return sorted(groups.items(), key=lambda item: -item[1][1])


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="per-instance power file of sign-off")
    parser.add_argument("--spef", required=True, help="typical parasitics")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", help="clock port (repeatable; default clk)")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--period-ns", type=float, default=7.272)
    parser.add_argument("--gates", type=int, default=12, help="gated subtrees listed one by one")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    missing = [name for name, row in power.items()
               if name not in instances and not FILLER.search(row[0])]
    if missing:
        sys.exit(f"power_split: {len(missing)} instances of the power file are not in the netlist "
                 f"({', '.join(missing[:3])})")
    net_caps = read_spef_caps(arguments.spef)
    pin_caps = read_pin_caps(arguments.liberty)
    rows, clock_cells = clock_report(instances, power, net_caps, pin_caps, arguments.clock or ["clk"],
                                     arguments.volts, 1e9 / arguments.period_ns)
    groups = group_report(instances, power, clock_cells)

    total = sum(value[1] for _, value in groups)
    print("Power by group (mW)")
    print(f"{'group':36s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for group, (count, milliwatts) in groups:
        print(f"{group:36s} {count:7d} {milliwatts:8.3f} {100 * milliwatts / total:6.1f}%")
    print(f"{'total':36s} {sum(v[0] for _, v in groups):7d} {total:8.3f}")
    print()

    print("Clock tree by part")
    print(f"{'part':40s} {'buffers':>7s} {'sinks':>6s} {'cap fF':>9s} {'switched fF':>11s} {'cells mW':>9s}")
    trunk = [row for row in rows if row[0].startswith("trunk")]
    gated = [row for row in rows if not row[0].startswith("trunk")]
    for row in trunk + gated[:arguments.gates]:
        print(f"{row[0]:40s} {row[1]:7d} {row[2]:6d} {row[3]:9.0f} {row[4]:11.0f} {row[5]:9.3f}")
    rest = gated[arguments.gates:]
    if rest:
        print(f"{f'{len(rest)} more gated subtrees':40s} {sum(r[1] for r in rest):7d} {sum(r[2] for r in rest):6d} "
              f"{sum(r[3] for r in rest):9.0f} {sum(r[4] for r in rest):11.0f} {sum(r[5] for r in rest):9.3f}")
    print(f"{'all gated subtrees':40s} {sum(r[1] for r in gated):7d} {sum(r[2] for r in gated):6d} "
          f"{sum(r[3] for r in gated):9.0f} {sum(r[4] for r in gated):11.0f} {sum(r[5] for r in gated):9.3f}")


if __name__ == "__main__":
    main()
