#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# collect.py
# Hand-off SDC, partition budget and manifest of a level
# ----------------------------------------------------------------------------
"""Gathers the hand-off files of one level from its timing sessions."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SCRIPT = "flow/handoff/collect.py"

RULE = "# " + "-" * 76

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK_PORT = re.compile(r"^create_clock .*\[get_ports \{([^}]*)\}\]\s*$")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{([^}]*)\}\]\s*$")


class CollectError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def port_key(name):
    """Ports in name order, with bus bits by number."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def body(path):
    """Lines of a written SDC without its comments."""
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def read_arrival(path):
    """{clock: (period, mean arrival)} of one session."""
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CollectError(f"{path}: unreadable line '{line}'")
        found[fields[0]] = (float(fields[1]), float(fields[2]))
    if not found:
        raise CollectError(f"{path}: no clock")
    return found


def read_delays(path):
    """Port delays, reference pins, clock ports and held ports of a written SDC."""
    delays = {}
    references = {}
    clock_ports = set()
    held = {}
    for line in body(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            clock = CLOCK.search(line)
            if not match or not clock:
                raise CollectError(f"{path}: unreadable delay '{line}'")
            direction, value, options, ports = match.groups()
            options = options.split()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            reference = REFERENCE.search(line)
            if reference:
                references.setdefault(clock.group(1), set()).add(reference.group(1))
            for port in ports.split():
                entry = delays.setdefault(port, {"direction": direction, "clock": clock.group(1)})
                if entry["clock"] != clock.group(1):
                    entry["clock"] += " " + clock.group(1)
                for side in sides:
                    pick = max if side == "max" else min
                    entry[side] = pick(entry.get(side, float(value)), float(value))
            continue
        match = CLOCK_PORT.match(line)
        if match:
            clock_ports.update(match.group(1).split())
            continue
        match = CASE.match(line)
        if match:
            for port in match.group(2).split():
                held[port] = match.group(1)
    return delays, references, clock_ports, held


def banner(name, description):
    return [RULE, f"# {name}", f"# {description}", RULE]


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def command_sdc(arguments):
    work = Path(arguments.work)
    out = Path(arguments.out)
    design = arguments.design
    mode = arguments.mode
    corners = arguments.corners

    written = {corner: work / f"{mode}_{corner}.sdc" for corner in corners}
    arrivals = {corner: read_arrival(work / f"{mode}_{corner}.arrival") for corner in corners}
    references = {corner: read_delays(path)[1] for corner, path in written.items()}
    bodies = {corner: body(path) for corner, path in written.items()}
    shared = all(bodies[corner] == bodies[corners[0]] for corner in corners)

    if shared:
        files = {corner: out / f"{design}_{mode}.sdc" for corner in corners}
        stale = [out / f"{design}_{mode}_{corner}.sdc" for corner in corners]
    else:
        files = {corner: out / f"{design}_{mode}_{corner}.sdc" for corner in corners}
        stale = [out / f"{design}_{mode}.sdc"]
    for path in stale:
        path.unlink(missing_ok=True)

    for path in sorted(set(files.values())):
        covered = [corner for corner in corners if files[corner] == path]
        scope = "every corner" if shared else f"the {covered[0]} corner"
        lines = banner(path.name, f"Hand-off constraints of {design}, mode {mode}, {scope}")
        lines += [
            f"# Generated by {SCRIPT} from {arguments.source}, which was",
            "# read on the routed layout with one corner's libraries and parasitics",
            "# and written again by write_sdc. Do not edit.",
            "#",
            f"# Layout  {arguments.layout}",
            "#",
            "# The port budgets are resolved, and the file reads without the sign-off",
            "# helper. Its at_mean_arrival chose the register below for each clock, the",
            "# one nearest the mean clock arrival, and the port delays count from that",
            "# register's clock pin.",
            "#",
            f"# {'Corner':<7} {'Clock':<6} {'Mean arrival (ns)':>17}  Reference pin",
        ]
        for corner in covered:
            for clock, (period, mean) in sorted(arrivals[corner].items()):
                pins = sorted(references[corner].get(clock, [])) or ["none, no port counts from it"]
                lines.append(f"# {corner:<7} {clock:<6} {mean:>17.4f}  {', '.join(pins)}")
        if not shared:
            lines += [
                "#",
                "# The helper chose another register at another corner, so each corner has a",
                "# file of its own.",
            ]
        text = "\n".join(lines) + "\n\n" + written[covered[0]].read_text()
        path.write_text(text)

    published = work / f"{mode}.published"
    published.write_text("".join(f"{corner}\t{files[corner]}\n" for corner in corners))
    for path in sorted(set(files.values())):
        print(f"{design} {mode}: {path}")
    return 0


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------
def number(value, digits=4):
    return "" if value is None else f"{value:.{digits}f}"


def command_budget(arguments):
    work = Path(arguments.work)
    out = Path(arguments.out)
    corners = arguments.corners

    rows = []
    for mode in arguments.modes:
        sessions = {corner: read_delays(work / f"{mode}_{corner}.sdc") for corner in corners}
        arrivals = {corner: read_arrival(work / f"{mode}_{corner}.arrival") for corner in corners}
        delays, _, clock_ports, held = sessions[corners[0]]
        for corner in corners[1:]:
            if sessions[corner][0] != delays:
                raise CollectError(f"{mode}: the port delays differ between {corners[0]} and {corner}")

        ports = []
        for line in (work / f"{mode}_{corners[0]}.ports").read_text().splitlines():
            name, direction = line.split("\t")
            ports.append((name, direction))
        if not ports:
            raise CollectError(f"{mode}: no ports")

        for name, direction in sorted(ports, key=lambda port: port_key(port[0])):
            entry = delays.get(name)
            if entry is None:
                if name in clock_ports:
                    note = "clock"
                elif name in held:
                    note = f"held at {held[name]}"
                else:
                    note = "no budget"
                rows.append([mode, name, direction, "", "", "", "", ""] + [""] * len(corners) + [note])
                continue
            clock = entry["clock"]
            if clock not in arrivals[corners[0]]:
                raise CollectError(f"{mode}: {name} counts from {clock}, which has no arrival")
            period = arrivals[corners[0]][clock][0]
            share = 100.0 * entry["max"] / period
            latencies = [number(arrivals[corner][clock][1]) for corner in corners]
            rows.append([mode, name, direction, clock, number(period),
                         number(entry["max"]), number(entry["min"]), number(share, 1)]
                        + latencies + [""])

    header = ["mode", "port", "direction", "clock", "period_ns", "outside_max_ns", "outside_min_ns",
              "outside_pct"] + [f"latency_{corner}_ns" for corner in corners] + ["note"]
    lines = banner(out.name, f"Port budgets of the {arguments.design} partition")
    lines += [
        f"# Generated by {SCRIPT} from the sign-off modes, read on the routed",
        "# partition at each corner. Do not edit.",
        "#",
        f"# Layout  {arguments.layout}",
        "#",
        "# outside_max_ns is the time that the top takes outside the port, and",
        "# outside_pct its share of the clock's period. Both count from the clock",
        "# at the partition's registers, whose mean arrival at each corner is given",
        "# as latency. The hand-off SDC of each corner names the register that",
        "# stands for that mean. Ports with a note have no budget.",
        ",".join(header),
    ]
    lines += [",".join(row) for row in rows]
    out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.design}: {out}, {len(rows)} rows")
    return 0


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def classify(name, design, corners, modes):
    """Kind, corner and mode of a hand-off file, from its name."""
    alternatives = "|".join(re.escape(corner) for corner in corners)
    mode_names = "|".join(re.escape(mode) for mode in modes)
    stem = re.escape(design)
    patterns = [
        (rf"^{stem}\.gds$", "layout", None, None),
        (rf"^{stem}\.lef$", "abstract", None, None),
        (rf"^{stem}\.v$", "netlist", None, None),
        (rf"^{stem}_budget\.csv$", "budget", None, None),
        (rf"^{stem}_({alternatives})\.lib$", "liberty", 1, None),
        (rf"^{stem}_({alternatives})\.spef$", "parasitics", 1, None),
        (rf"^{stem}_({mode_names})\.sdc$", "constraints", None, 1),
        (rf"^{stem}_({mode_names})_({alternatives})\.sdc$", "constraints", 2, 1),
    ]
    for pattern, kind, corner, mode in patterns:
        match = re.match(pattern, name)
        if match:
            return (kind,
                    match.group(corner) if corner else "all" if kind == "constraints" else "-",
                    match.group(mode) if mode else "-")
    raise CollectError(f"{name}: not a hand-off file")


def command_manifest(arguments):
    folder = Path(arguments.folder)
    out = folder / "manifest.txt"
    entries = []
    for path in sorted(folder.iterdir()):
        if path == out or path.is_dir():
            continue
        kind, corner, mode = classify(path.name, arguments.design, arguments.corners, arguments.modes)
        entries.append((path.name, kind, corner, mode, sha256(path)))
    if not entries:
        raise CollectError(f"{folder}: no files")

    lines = banner(out.name, f"Hand-off files of level {arguments.level}")
    lines += [f"# Generated by {SCRIPT}. Do not edit.", "#"]
    for source in arguments.source:
        lines.append(f"# Source  {source}")
    lines.append("")
    width = max(len(entry[0]) for entry in entries)
    lines.append(f"{'File':<{width}}  {'Kind':<11}  {'Corner':<6}  {'Mode':<5}  SHA-256")
    for name, kind, corner, mode, digest in entries:
        lines.append(f"{name:<{width}}  {kind:<11}  {corner:<6}  {mode:<5}  {digest}")
    out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.level}: {out}, {len(entries)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--design", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--work", required=True)
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--layout", required=True)
    sdc.set_defaults(run=command_sdc)

    budget = commands.add_parser("budget")
    budget.add_argument("--design", required=True)
    budget.add_argument("--modes", nargs="+", required=True)
    budget.add_argument("--corners", nargs="+", required=True)
    budget.add_argument("--work", required=True)
    budget.add_argument("--out", required=True)
    budget.add_argument("--layout", required=True)
    budget.set_defaults(run=command_budget)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--design", required=True)
    manifest.add_argument("--modes", nargs="+", required=True)
    manifest.add_argument("--corners", nargs="+", required=True)
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--source", action="append", default=[])
    manifest.set_defaults(run=command_manifest)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (CollectError, OSError, ValueError) as error:
        print(f"collect.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
