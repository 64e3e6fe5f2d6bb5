#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin and scan targets of a placed partition
# ----------------------------------------------------------------------------
"""Holds a partition's floorplan and placed DEF, and its flow settings, to
the floorplan and scan targets. Exits 1 if any check fails or cannot run."""

import argparse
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


class CheckError(Exception):
    pass


def read_config(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for match in re.finditer(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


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
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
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
            "halo": "HALO" in item,
        }

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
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

    return {"die": die, "rows": rows, "components": components, "pins": pins,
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


def check_scan(design, masters, settings, cells):
    flops = {n: c for n, c in design["components"].items() if cells.get(c["master"], {}).get("flop")}
    if not flops:
        raise CheckError("no flops found")
    plain = sorted(n for n, c in flops.items() if not cells[c["master"]]["scan"])
    loose = sorted(n for n in flops if n not in plain and (n, "SCD") not in design["connections"])
    chains = sum(1 for n, p in design["pins"].items()
                 if n.startswith("scan_in[") and reaches_scan_input(design, p["net"], flops))
    faults = []
    if plain:
        faults.append("%d plain flops: %s" % (len(plain), " ".join(plain[:5])))
    if loose:
        faults.append("%d scan inputs open: %s" % (len(loose), " ".join(loose[:5])))
    if chains != int(settings["SCAN_CHAINS"]):
        faults.append("%d chains start at scan_in" % chains)
    return not faults, "; ".join(faults) if faults else "%d scan flops on %d chains" % (len(flops), chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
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

    checks = [
        ("start utilization", lambda: check_utilization(floorplan, masters, settings)),
        ("SRAM orientation", lambda: check_orientation(placed, masters, settings)),
        ("SRAM position", lambda: check_position(placed, masters, settings)),
        ("SRAM channel rows", lambda: check_channel(placed, masters, settings)),
        ("pins on south edge", lambda: check_pin_edge(placed, masters, settings)),
        ("pin layers", lambda: check_pin_layers(placed, masters, settings)),
        ("pin groups", lambda: check_pin_groups(placed, masters, settings)),
        ("routing layers", lambda: check_layers(placed, masters, settings)),
        ("scan flops", lambda: check_scan(placed, masters, settings, cells)),
    ]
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
