#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin and scan targets of both levels
# ----------------------------------------------------------------------------
"""Holds the floorplan and placed DEF of the partition or the top, and its
flow settings, to the floorplan and scan targets. The level follows from
the design's name. Exits 1 if any check fails or cannot run."""

import argparse
import math
import os
import re
import sys

ROTATE = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

PIN_GROUPS = ["sample_", "filtered_", "error_", "cfg_", ""]

LEVELS = {"branch": "partition", "combiner": "top"}

# Targets of the top
TOP_PARTITIONS = ["u_branch_h_main", "u_branch_h_diversity", "u_branch_v_main", "u_branch_v_diversity"]
TOP_PIN_GROUPS = ["rx_h_main_", "rx_v_main_", "rx_h_diversity_", "rx_v_diversity_", "sym_h_", "sym_v_", "",
                  "s_axi_"]
TOP_ASPECT = 2.0
TOP_CHANNEL = 40.0
TOP_NORTH_GAP = 5.0
TOP_CHAINS = {"clk": 7, "aclk": 1}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYERS = LAYERS[:LAYERS.index("TopMetal1") + 1]
TOP_SUPPLY_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


def read_config(paths):
    """Settings of one or more flow settings files, later files overriding."""
    settings = {}
    for path in paths:
        read_config_file(path, settings)
    settings["PROJECT_DIR"] = os.environ.get("PROJECT_DIR",
                                             os.path.abspath(os.path.join(os.path.dirname(paths[0]), "..", "..")))
    return settings


def read_config_file(path, settings):
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*)$", text, re.M):
        name, value = match.group(1), match.group(3).split("#")[0].strip()
        if match.group(2) == "?" and name in os.environ:
            value = os.environ[name]
        settings[name] = value


def expand(settings, name):
    """Value of a setting with its $(NAME) references filled in."""
    value = settings[name]
    for _ in range(8):
        value, count = re.subn(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), os.environ.get(m.group(1), "")),
                               value)
        if not count:
            return value
    raise CheckError("%s does not expand" % name)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": "SITE"}
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            cells[name] = {
                "flop": re.search(r"\bff\s*\(", body) is not None,
                "scan": re.search(r"\btest_cell\s*\(", body) is not None,
            }
    return cells


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    if not match:
        raise CheckError("no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, masters):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
            text, re.M):
        site = masters[match.group(1)]
        x, y, count, step = (int(v) for v in match.groups()[1:])
        rows.append({"x": x / units, "y": y / units, "width": count * step / units, "height": site["height"]})

    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else None,
            "halo": "HALO" in item,
        }

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if place:
                turn = ROTATE[place.group(4)]
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [int(place.group(2)) + x for x, _ in corners]
                ys = [int(place.group(3)) + y for _, y in corners]
                shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "net": net.group(1) if net else name,
                      "direction": direction.group(1) if direction else "INPUT",
                      "placed": place is not None, "shapes": shapes}

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", "\n".join(section(text, "SPECIALNETS"))))
    signal_layers = set()
    connections = {}
    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        signal_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\w+)", item))
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        for instance, pin in nets[name]:
            connections[(instance, pin)] = name

    return {"name": design.group(1) if design else None, "die": die, "rows": rows,
            "components": components, "pins": pins,
            "special_layers": special_layers, "signal_layers": signal_layers,
            "connections": connections, "nets": nets}


def area(design, masters):
    return sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in design["components"].values())


def core(design):
    rows = design["rows"]
    if not rows:
        raise CheckError("no rows")
    return (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["width"] for r in rows), max(r["y"] + r["height"] for r in rows))


def row_height(design):
    return min(r["height"] for r in design["rows"])


def check_utilization(floorplan, masters, settings):
    target = float(settings["START_UTILIZATION"])
    x1, y1, x2, y2 = core(floorplan)
    used = area(floorplan, masters) / ((x2 - x1) * (y2 - y1))
    return abs(used - target) <= 0.01, "%.1f%% of a %.2f x %.2f um core (target %.0f%% +-1%%)" % (
        100 * used, x2 - x1, y2 - y1, 100 * target)


def sram_boxes(design, masters, settings):
    srams = [dict(c, name=n) for n, c in design["components"].items() if c["master"] == settings["SRAM_MASTER"]]
    if len(srams) != 2:
        raise CheckError("%d SRAMs found, 2 expected" % len(srams))
    for sram in srams:
        sram["width"] = masters[sram["master"]]["width"]
        sram["height"] = masters[sram["master"]]["height"]
    return sorted(srams, key=lambda s: s["y"])


def check_orientation(design, masters, settings):
    srams = sram_boxes(design, masters, settings)
    wrong = ["%s %s" % (s["name"], s["orient"]) for s in srams if s["orient"] != "N"]
    return not wrong, ", ".join(wrong) if wrong else "both R0"


def check_position(design, masters, settings):
    lower, upper = sram_boxes(design, masters, settings)
    x1, _, _, y2 = core(design)
    pitch = row_height(design)
    faults = []
    if lower["x"] != x1 or upper["x"] != x1:
        faults.append("not against the west edge (x %.2f, %.2f, core %.2f)" % (lower["x"], upper["x"], x1))
    north = y2 - (upper["y"] + upper["height"])
    if not 0 <= north < pitch:
        faults.append("upper SRAM %.2f um below the north edge" % north)
    channel = upper["y"] - (lower["y"] + lower["height"])
    if abs(channel - float(settings["SRAM_CHANNEL"])) > pitch:
        faults.append("channel %.2f um" % channel)
    summary = "x %.2f, north gap %.2f um, channel %.2f um" % (lower["x"], north, channel)
    return not faults, "; ".join(faults) if faults else summary


def check_channel(design, masters, settings):
    lower, upper = sram_boxes(design, masters, settings)
    pitch = row_height(design)

    def spans(row):
        return row["x"] <= lower["x"] and row["x"] + row["width"] >= lower["x"] + lower["width"]

    bottom = lower["y"] + lower["height"]
    top = upper["y"]
    channel = sorted(r["y"] for r in design["rows"] if spans(r) and r["y"] >= bottom and r["y"] + pitch <= top)
    below = [r for r in design["rows"] if spans(r) and 0 <= lower["y"] - (r["y"] + pitch) < pitch]
    faults = []
    if not channel:
        faults.append("no rows")
    else:
        if top - (channel[-1] + pitch) >= pitch:
            faults.append("%.2f um between the upper SRAM and the rows" % (top - channel[-1] - pitch))
        if channel[0] - bottom >= pitch:
            faults.append("%.2f um between the lower SRAM and the rows" % (channel[0] - bottom))
        if len(channel) != round((channel[-1] - channel[0]) / pitch) + 1:
            faults.append("rows missing")
    if not below:
        faults.append("no row against the lower SRAM's pins")
    halos = [s["name"] for s in (lower, upper) if s["halo"]]
    if halos:
        faults.append("halo on " + ", ".join(halos))
    return not faults, "; ".join(faults) if faults else "%d full rows, no halo" % len(channel)


def signal_pins(design):
    return {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}


def check_pin_edge(design, masters, settings):
    y_min = design["die"][1]
    off = [n for n, p in signal_pins(design).items()
           if not p["placed"] or not p["shapes"] or any(abs(s[2] - y_min) > 1e-6 for s in p["shapes"])]
    return not off, "%d off the south edge: %s" % (len(off), " ".join(sorted(off)[:8])) if off else \
        "%d pins" % len(signal_pins(design))


def check_pin_layers(design, masters, settings):
    allowed = settings["IO_PLACER_V"].split()
    wrong = sorted(n for n, p in signal_pins(design).items() if any(s[0] not in ("Metal2", "Metal4") for s in p["shapes"]))
    faults = wrong[:8]
    if sorted(allowed) != ["Metal2", "Metal4"]:
        faults.insert(0, "IO_PLACER_V is %s" % " ".join(allowed))
    return not faults, " ".join(faults) if faults else "Metal2 and Metal4"


def check_pin_groups(design, masters, settings):
    spans = []
    for prefix in PIN_GROUPS:
        xs = [p["shapes"][0][1] for n, p in signal_pins(design).items() if p["shapes"]
              and (n.startswith(prefix) if prefix else not any(n.startswith(g) for g in PIN_GROUPS[:-1]))]
        if not xs:
            raise CheckError("no pins for group '%s'" % prefix)
        spans.append((min(xs), max(xs)))
    ordered = all(a[1] < b[0] for a, b in zip(spans, spans[1:]))
    return ordered, " < ".join("%s %.0f-%.0f" % (g or "other", a, b) for g, (a, b) in zip(PIN_GROUPS, spans))


def check_frozen_pins(design, masters, settings, path):
    if not os.path.exists(path):
        raise CheckError("no frozen pin file %s" % path)
    frozen = {}
    for name, layer, x, y in re.findall(
            r"place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(\S+) (\S+)\}", open(path).read()):
        frozen[name] = (layer, float(x), float(y))
    pins = signal_pins(design)
    if not frozen:
        raise CheckError("no position read from %s" % path)
    moved = []
    for name in sorted(set(pins) | set(frozen)):
        shapes = pins.get(name, {}).get("shapes")
        if name not in frozen or not shapes or len(shapes) != 1:
            moved.append(name)
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        want = frozen[name]
        if layer != want[0] or abs((x1 + x2) / 2 - want[1]) > 1e-3 or abs((y1 + y2) / 2 - want[2]) > 1e-3:
            moved.append(name)
    return not moved, "%d of %d moved: %s" % (len(moved), len(frozen), " ".join(moved[:8])) if moved else \
        "%d pins at their frozen positions" % len(frozen)


def check_layers(design, masters, settings):
    faults = []
    if settings.get("MIN_ROUTING_LAYER") != "Metal2" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append("routing layers %s-%s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    grid = design["special_layers"]
    if "TopMetal1" not in grid or grid - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}:
        faults.append("grid on " + " ".join(sorted(grid)))
    signal = design["signal_layers"] - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    if signal:
        faults.append("signals on " + " ".join(sorted(signal)))
    supply = {s[0] for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND") for s in p["shapes"]}
    if supply != {"TopMetal1"}:
        faults.append("supply pins on " + " ".join(sorted(supply)))
    return not faults, "; ".join(faults) if faults else "signals Metal2-Metal5, grid up to TopMetal1"


def reaches_scan_input(design, net, flops):
    for instance, pin in design["nets"].get(net, []):
        if instance in flops and pin == "SCD":
            return True
        master = design["components"].get(instance, {}).get("master", "")
        if "_buf_" in master and pin == "A" and reaches_scan_input(design, design["connections"].get((instance, "X")), flops):
            return True
    return False


def tie_driven(design, instance, pin, kind):
    """True if the pin's net is driven by a tie cell of the kind (tielo, tiehi) alone."""
    net = design["connections"].get((instance, pin))
    pins = design["nets"].get(net, [])
    ties = [i for i, p in pins if p in ("L_LO", "L_HI")]
    others = [i for i, p in pins if p in ("Q", "X", "Y") or i == "PIN"]
    return (len(ties) == 1 and not others and
            design["components"].get(ties[0], {}).get("master", "").endswith(kind))


def split_spares(design, flops, settings):
    """Flops in use, and faults of the spare flops, which no chain may take."""
    prefix = settings.get("SPARE_PREFIX")
    if not prefix:
        raise CheckError("SPARE_PREFIX is not set")
    spares = sorted(n for n in flops if n.startswith(prefix))
    faults = []
    for name in spares:
        held = [tie_driven(design, name, pin, "tielo") for pin in ("CLK", "SCD", "SCE")]
        held.append(tie_driven(design, name, "RESET_B", "tiehi"))
        if not all(held):
            faults.append("spare flop %s is not held (clock, scan input and enable low, reset high)" % name)
    used = {n: c for n, c in flops.items() if not n.startswith(prefix)}
    return used, spares, faults


def check_scan(design, masters, settings, cells):
    flops = {n: c for n, c in design["components"].items() if cells.get(c["master"], {}).get("flop")}
    if not flops:
        raise CheckError("no flops found")
    flops, spares, spare_faults = split_spares(design, flops, settings)
    plain = sorted(n for n, c in flops.items() if not cells[c["master"]]["scan"])
    loose = sorted(n for n in flops if n not in plain and (n, "SCD") not in design["connections"])
    chains = sum(1 for n, p in design["pins"].items()
                 if n.startswith("scan_in[") and reaches_scan_input(design, p["net"], flops))
    faults = spare_faults[:3]
    if plain:
        faults.append("%d plain flops: %s" % (len(plain), " ".join(plain[:5])))
    if loose:
        faults.append("%d scan inputs open: %s" % (len(loose), " ".join(loose[:5])))
    if chains != int(settings["SCAN_CHAINS"]):
        faults.append("%d chains start at scan_in" % chains)
    return not faults, "; ".join(faults) if faults else "%d scan flops on %d chains, %d held spare flops" % (
        len(flops), chains, len(spares))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def partitions(design, masters):
    found = {n: dict(c, name=n, width=masters[c["master"]]["width"], height=masters[c["master"]]["height"])
             for n, c in design["components"].items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    if not found:
        raise CheckError("no partitions found")
    return sorted(found.values(), key=lambda p: (p["x"] is None, p["x"]))


# The rows of the top end below the partitions, so the core is taken from
# the south and west margins of the rows, which the outline makes equal on
# all four sides.
def top_core(design):
    x1, y1, _, _ = core(design)
    die = design["die"]
    return x1, y1, die[2] - (x1 - die[0]), die[3] - (y1 - die[1])


def check_aspect(design, masters, settings):
    x1, y1, x2, y2 = design["die"]
    ratio = (x2 - x1) / (y2 - y1)
    return abs(ratio / TOP_ASPECT - 1) <= 0.01, "die %.2f x %.2f um, %.3f:1" % (x2 - x1, y2 - y1, ratio)


def check_partition_row(design, masters, settings):
    row = partitions(design, masters)
    names = [p["name"] for p in row]
    faults = []
    if names != TOP_PARTITIONS:
        faults.append("west to east " + " ".join(names))
    loose = ["%s %s" % (p["name"], p["status"]) for p in row if p["status"] != "FIXED"]
    if loose:
        faults.append("not fixed: " + ", ".join(loose))
    turned = ["%s %s" % (p["name"], p["orient"]) for p in row if p["orient"] != "N"]
    if turned:
        faults.append("not R0: " + ", ".join(turned))
    if len({p["y"] for p in row}) != 1:
        faults.append("not in one row: y " + " ".join("%.2f" % p["y"] for p in row))
    return not faults, "; ".join(faults) if faults else "%d partitions FIXED and R0, y %.2f um" % (
        len(row), row[0]["y"])


def check_partition_edge(design, masters, settings):
    row = partitions(design, masters)
    x1, _, x2, y2 = top_core(design)
    faults = []
    gaps = [y2 - (p["y"] + p["height"]) for p in row]
    far = ["%s %.2f um" % (p["name"], gap) for p, gap in zip(row, gaps) if not 0 <= gap <= TOP_NORTH_GAP]
    if far:
        faults.append("north gap " + ", ".join(far))
    if row[0]["x"] < x1 or row[-1]["x"] + row[-1]["width"] > x2:
        faults.append("row %.2f-%.2f um outside the core %.2f-%.2f um" % (
            row[0]["x"], row[-1]["x"] + row[-1]["width"], x1, x2))
    return not faults, "; ".join(faults) if faults else "north gap %.2f-%.2f um to the core edge at %.2f um" % (
        min(gaps), max(gaps), y2)


def check_partition_channels(design, masters, settings):
    row = partitions(design, masters)
    limit = min(TOP_CHANNEL, float(settings["PARTITION_CHANNEL"]))
    channels = [b["x"] - (a["x"] + a["width"]) for a, b in zip(row, row[1:])]
    faults = ["%.2f um east of %s" % (c, a["name"]) for c, a in zip(channels, row) if not 0 <= c <= limit]
    if float(settings["PARTITION_CHANNEL"]) > TOP_CHANNEL:
        faults.append("PARTITION_CHANNEL is %s" % settings["PARTITION_CHANNEL"])
    halos = [p["name"] for p in row if p["halo"]]
    if halos:
        faults.append("halo on " + ", ".join(halos))
    return not faults, "; ".join(faults) if faults else "channels %s um, limit %.0f um, no halo" % (
        " ".join("%.2f" % c for c in channels), limit)


def pin_x(pin):
    return min(s[1] for s in pin["shapes"])


def top_group(name):
    for group in TOP_PIN_GROUPS:
        if group and name.startswith(group):
            return group
    return ""


def check_top_pin_order(design, masters, settings):
    pins = {n: p for n, p in signal_pins(design).items() if p["shapes"]}
    spans = []
    for group in TOP_PIN_GROUPS:
        xs = [pin_x(p) for n, p in pins.items() if top_group(n) == group]
        if not xs:
            raise CheckError("no pins for group '%s'" % group)
        spans.append((min(xs), max(xs)))
    labels = [(g or "other").rstrip("_") for g in TOP_PIN_GROUPS]
    faults = ["%s not west of %s" % (a, b) for a, b, (_, east), (west, _)
              in zip(labels, labels[1:], spans, spans[1:]) if east >= west]

    buses = {}
    for name, pin in pins.items():
        bit = re.match(r"(.+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), pin_x(pin)))
    for bus, bits in sorted(buses.items()):
        xs = [x for _, x in sorted(bits)]
        if any(a >= b for a, b in zip(xs, xs[1:])):
            faults.append("%s out of bit order" % bus)
    summary = " < ".join("%s %.0f-%.0f" % (label, a, b) for label, (a, b) in zip(labels, spans))
    return not faults, "; ".join(faults) if faults else "%s; %d buses in bit order" % (summary, len(buses))


def check_axi_east(design, masters, settings):
    pins = {n: p for n, p in signal_pins(design).items() if p["shapes"]}
    axi = [pin_x(p) for n, p in pins.items() if n.startswith("s_axi_")]
    other = [(pin_x(p), n) for n, p in pins.items() if not n.startswith("s_axi_")]
    if not axi or not other:
        raise CheckError("no AXI pins or no other pins")
    east = sorted(n for x, n in other if x >= min(axi))
    return not east, "east of the AXI port: %s" % " ".join(east[:8]) if east else \
        "AXI %.0f-%.0f um, other pins end at %.0f um" % (min(axi), max(axi), max(other)[0])


def check_top_pin_layers(design, masters, settings):
    signal = {s[0] for p in signal_pins(design).values() for s in p["shapes"]}
    supply = {s[0] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for s in p["shapes"]}
    faults = []
    if not signal or signal - set(TOP_SIGNAL_LAYERS):
        faults.append("signal pins on " + " ".join(sorted(signal)))
    if supply != {TOP_SUPPLY_LAYER}:
        faults.append("supply pins on " + " ".join(sorted(supply)))
    return not faults, "; ".join(faults) if faults else "signal pins on %s, supply pins on %s" % (
        " ".join(sorted(signal)), TOP_SUPPLY_LAYER)


def check_top_layers(design, masters, settings):
    faults = []
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if lowest not in TOP_SIGNAL_LAYERS or highest != TOP_SIGNAL_LAYERS[-1]:
        faults.append("routing layers %s-%s" % (lowest, highest))
    grid = design["special_layers"]
    if TOP_SUPPLY_LAYER not in grid or grid - set(LAYERS):
        faults.append("grid on " + " ".join(sorted(grid)))
    signal = design["signal_layers"] - set(TOP_SIGNAL_LAYERS)
    if signal:
        faults.append("signals on " + " ".join(sorted(signal)))
    return not faults, "; ".join(faults) if faults else "signals %s-%s, grid %s" % (
        lowest, highest, " ".join(l for l in LAYERS if l in grid))


def check_strip_utilization(floorplan, masters, settings):
    target = float(settings["STRIP_UTILIZATION"])
    cells = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                for c in floorplan["components"].values() if masters[c["master"]]["class"] != "BLOCK")
    strip = sum(r["width"] * r["height"] for r in floorplan["rows"])
    if not strip:
        raise CheckError("no rows")
    row = partitions(floorplan, masters)
    over = [r for r in floorplan["rows"] if r["y"] + r["height"] > min(p["y"] for p in row)]
    used = cells / strip
    faults = []
    if abs(used - target) > 0.01:
        faults.append("%.1f%% of the strip (target %.0f%% +-1%%)" % (100 * used, 100 * target))
    if over:
        faults.append("%d rows reach the partitions" % len(over))
    _, y1, _, y2 = core(floorplan)
    return not faults, "; ".join(faults) if faults else "%.1f%% of a %.2f um strip, %.0f um2 (target %.0f%% +-1%%)" % (
        100 * used, y2 - y1, cells, 100 * target)


# Scan chains are followed through the buffers that placement and the
# stitch put on them.
def is_buffer(design, instance):
    master = design["components"].get(instance, {}).get("master", "")
    return "_buf_" in master or "_dlygate" in master


def is_inverter(design, instance):
    return "_inv_" in design["components"].get(instance, {}).get("master", "")


def endpoints(design, net, seen=None, inverted=False):
    """Loads behind a net through buffers and pairs of inverters. A load
    reached through an odd count of inverters is not a load of the net's
    value and is left out."""
    seen = set() if seen is None else seen
    found = []
    if net is None or (net, inverted) in seen:
        return found
    seen.add((net, inverted))
    for instance, pin in design["nets"].get(net, []):
        if is_buffer(design, instance) and pin == "A":
            found += endpoints(design, design["connections"].get((instance, "X")), seen, inverted)
        elif is_inverter(design, instance) and pin == "A":
            found += endpoints(design, design["connections"].get((instance, "Y")), seen, not inverted)
        elif inverted:
            continue
        elif instance != "PIN" or design["pins"].get(pin, {}).get("direction") == "OUTPUT":
            found.append((instance, pin))
    return found


def source(design, masters, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return instance, pin
            continue
        master = masters.get(design["components"].get(instance, {}).get("master"), {})
        if master.get("pins", {}).get(pin) == "OUTPUT":
            return instance, pin
    return None


def origin(design, masters, net):
    """Source behind a net through buffers and pairs of inverters, or None
    (also behind an odd count of inverters)."""
    inverted = False
    for _ in range(64):
        driver = source(design, masters, net)
        if driver is not None and is_inverter(design, driver[0]):
            inverted = not inverted
        elif driver is None or not is_buffer(design, driver[0]):
            return None if inverted else driver
        net = design["connections"].get((driver[0], "A"))
    return None


def clock_port(design, masters, instance):
    net = design["connections"].get((instance, "CLK"))
    for _ in range(32):
        driver = source(design, masters, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        pins = masters[design["components"][driver[0]]["master"]]["pins"]
        net = next((design["connections"].get((driver[0], p)) for p in ("CLK", "A") if p in pins), None)
    return None


def partition_chain_limit(settings, masters, cells):
    partition = [m for m in masters.values() if m["class"] == "BLOCK"]
    chains = {len([p for p in m["pins"] if p.startswith("scan_in[")]) for m in partition}
    if len(chains) != 1 or not min(chains):
        raise CheckError("partition scan inputs: %s" % sorted(chains))
    netlist = expand(settings, "BRANCH_NETLIST")
    prefix = settings.get("SPARE_PREFIX")
    if not prefix:
        raise CheckError("SPARE_PREFIX is not set")
    flops = sum(1 for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", open(netlist).read(), re.M)
                if cells.get(master, {}).get("scan") and not name.startswith(prefix))
    if not flops:
        raise CheckError("no scan flops in %s" % netlist)
    return int(math.ceil(flops / float(min(chains)))), min(chains)


def check_top_scan(design, masters, settings, cells):
    flops = {n: c for n, c in design["components"].items() if cells.get(c["master"], {}).get("flop")}
    if not flops:
        raise CheckError("no flops found")
    flops, spares, spare_faults = split_spares(design, flops, settings)
    plain = sorted(n for n, c in flops.items() if not cells[c["master"]]["scan"])
    faults = spare_faults[:3]
    if plain:
        faults.append("%d plain flops: %s" % (len(plain), " ".join(plain[:5])))

    limit, per_partition = partition_chain_limit(settings, masters, cells)
    first = int(settings["SCAN_FIRST_CHAIN"])
    wanted = {"clk": int(settings["SCAN_CLK_CHAINS"]), "aclk": int(settings["SCAN_ACLK_CHAINS"])}
    if wanted != TOP_CHAINS:
        faults.append("settings ask for %s" % wanted)
    if first != per_partition * len(partitions(design, masters)):
        faults.append("SCAN_FIRST_CHAIN is %d" % first)

    # Partition chains
    for chain in range(first):
        into = [e for e in endpoints(design, design["pins"].get("scan_in[%d]" % chain, {}).get("net"))
                if e[0] in design["components"] and masters[design["components"][e[0]]["master"]]["class"] == "BLOCK"
                and e[1].startswith("scan_in[")]
        out = origin(design, masters, design["pins"].get("scan_out[%d]" % chain, {}).get("net"))
        if len(into) != 1 or out is None or not out[1].startswith("scan_out[") or \
                masters[design["components"][out[0]]["master"]]["class"] != "BLOCK":
            faults.append("chain %d does not pass through a partition" % chain)

    # Top chains
    chained = set()
    lengths = {}
    for chain in range(first, first + sum(TOP_CHAINS.values())):
        tail = "scan_out[%d]" % chain
        net = design["pins"].get("scan_in[%d]" % chain, {}).get("net")
        members = []
        while True:
            nexts = [e for e in endpoints(design, net) if (e[0] in flops and e[1] == "SCD") or e == ("PIN", tail)]
            if len(nexts) != 1 or nexts[0][0] in chained:
                faults.append("chain %d breaks after %d flops" % (chain, len(members)))
                break
            if nexts[0][0] == "PIN":
                break
            members.append(nexts[0][0])
            chained.add(nexts[0][0])
            net = design["connections"].get((nexts[0][0], "Q"))
        domains = {clock_port(design, masters, f) for f in members}
        if len(domains) != 1:
            faults.append("chain %d on clocks %s" % (chain, " ".join(sorted(str(d) for d in domains))))
        lengths[chain] = (domains.pop() if len(domains) == 1 else None, len(members))

    counts = {clock: sum(1 for d, _ in lengths.values() if d == clock) for clock in TOP_CHAINS}
    if counts != TOP_CHAINS:
        faults.append("chains by clock %s" % counts)
    long = ["%d (%d)" % (c, n) for c, (_, n) in sorted(lengths.items()) if n > limit]
    if long:
        faults.append("longer than %d: %s" % (limit, " ".join(long)))
    off = sorted(set(flops) - chained - set(plain))
    if off:
        faults.append("%d scan flops on no top chain: %s" % (len(off), " ".join(off[:5])))
    summary = "%d scan flops, %d partition chains, top chains %s (limit %d), %d held spare flops" % (
        len(flops), first, " ".join("%s:%d" % (d, n) for _, (d, n) in sorted(lengths.items())), limit,
        len(spares))
    return not faults, "; ".join(faults) if faults else summary


def pin_positions(configs):
    """The frozen pin positions beside the last settings file that has them."""
    for path in reversed(configs):
        candidate = os.path.join(os.path.dirname(path), "pin_positions.tcl")
        if os.path.exists(candidate):
            return candidate
    return os.path.join(os.path.dirname(configs[-1]), "pin_positions.tcl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings; a speed grade's after its design's")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    results = []
    try:
        settings = read_config(args.config)
        masters = read_lef(args.lef)
        cells = read_liberty(args.liberty)
        floorplan = read_def(args.floorplan, masters)
        placed = read_def(args.placed, masters)
    except Exception as error:
        print("FAIL  inputs: %s" % error)
        return 1

    names = {settings.get("DESIGN_NAME"), floorplan["name"], placed["name"]}
    if len(names) != 1 or not names <= set(LEVELS):
        print("FAIL  inputs: design names %s" % " ".join(sorted(str(n) for n in names)))
        return 1
    level = LEVELS[names.pop()]

    if level == "partition":
        checks = [
            ("start utilization", lambda: check_utilization(floorplan, masters, settings)),
            ("SRAM orientation", lambda: check_orientation(placed, masters, settings)),
            ("SRAM position", lambda: check_position(placed, masters, settings)),
            ("SRAM channel rows", lambda: check_channel(placed, masters, settings)),
            ("pins on south edge", lambda: check_pin_edge(placed, masters, settings)),
            ("pin layers", lambda: check_pin_layers(placed, masters, settings)),
            ("pin groups", lambda: check_pin_groups(placed, masters, settings)),
            ("pin positions", lambda: check_frozen_pins(placed, masters, settings, pin_positions(args.config))),
            ("routing layers", lambda: check_layers(placed, masters, settings)),
            ("scan flops", lambda: check_scan(placed, masters, settings, cells)),
        ]
    else:
        checks = [
            ("die aspect", lambda: check_aspect(placed, masters, settings)),
            ("partition row", lambda: check_partition_row(placed, masters, settings)),
            ("partition north edge", lambda: check_partition_edge(placed, masters, settings)),
            ("partition channels", lambda: check_partition_channels(placed, masters, settings)),
            ("pins on south edge", lambda: check_pin_edge(placed, masters, settings)),
            ("pin order", lambda: check_top_pin_order(placed, masters, settings)),
            ("AXI pins east", lambda: check_axi_east(placed, masters, settings)),
            ("pin layers", lambda: check_top_pin_layers(placed, masters, settings)),
            ("routing layers", lambda: check_top_layers(placed, masters, settings)),
            ("scan flops", lambda: check_top_scan(placed, masters, settings, cells)),
        ]
        if "STRIP_UTILIZATION" in settings:
            checks.insert(0, ("strip utilization", lambda: check_strip_utilization(floorplan, masters, settings)))
    for name, check in checks:
        try:
            passed, detail = check()
        except Exception as error:
            passed, detail = False, "cannot run: %s" % error
        results.append(passed)
        print("%-5s %-20s %s" % ("PASS" if passed else "FAIL", name, detail))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
