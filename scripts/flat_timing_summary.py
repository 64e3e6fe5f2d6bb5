#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing_summary.py
# Inputs and verdict of the flat timing runs
# ----------------------------------------------------------------------------
"""Picks the inputs of the flat timing runs and sums up their results."""

import argparse
import hashlib
import json
import shlex
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values):
    return dict(value.split("=", 1) for value in values)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def stale_inputs(root, report, suffixes=(".def",)):
    """Inputs of a sign-off run that differ from the files as they are now."""
    stale = []
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith(suffixes):
            continue
        path = root / name
        if not path.is_file() or sha256(path) != digest:
            stale.append(name)
    return stale


def signoff_runs(folder, spef_names):
    """Finished sign-off runs below folder that extracted every corner, newest first."""
    found = []
    for report in folder.glob("*/report.json"):
        run = report.parent
        needed = [run / "layout" / "final.v"] + [run / "parasitics" / f"{name}.spef" for name in spef_names]
        if all(path.is_file() for path in needed):
            found.append(run)
    return sorted(found, key=lambda run: (run / "report.json").stat().st_mtime, reverse=True)


def pick_level(root, level, folder, chosen, corners):
    """The netlist and per-corner SPEF of one level, with a note on where they come from."""
    signoff_names = list(corners.values())
    if chosen:
        runs = [root / chosen]
    else:
        runs = signoff_runs(root / folder, signoff_names)
    for run in runs:
        report_path = run / "report.json"
        report = json.loads(report_path.read_text()) if report_path.is_file() else {}
        stale = stale_inputs(root, report)
        if stale and not chosen:
            continue
        note = "sign-off extraction"
        if stale:
            note += ", of an older " + " and ".join(stale)
        return {
            "level": level,
            "folder": folder,
            "source": str(run.relative_to(root) if run.is_relative_to(root) else run),
            "note": note,
            "report": str(report_path) if report_path.is_file() else "",
            "netlist": str(run / "layout" / "final.v"),
            "spef": {corner: str(run / "parasitics" / f"{name}.spef") for corner, name in corners.items()},
        }

    final = root / folder / "final"
    note = "layout tool's extraction, no finished sign-off run of the current DEF"
    netlist = final / "final.v"
    spefs = {corner: final / f"{corner}.spef" for corner in corners}
    layout = final / "final.def"
    if layout.is_file() and netlist.is_file() and netlist.stat().st_mtime < layout.stat().st_mtime:
        note += ", and final.v is older than final.def"
    return {
        "level": level,
        "folder": folder,
        "source": str(final.relative_to(root)),
        "note": note,
        "report": "",
        "netlist": str(netlist),
        "spef": {corner: str(path) for corner, path in spefs.items()},
    }


def own_spef(root, level, folder, spef_folder, corners):
    """A level's netlist from its final folder with the SPEF of each corner from spef_folder."""
    final = root / folder / "final"
    spefs = Path(spef_folder)
    return {
        "level": level,
        "folder": folder,
        "source": str(spefs),
        "note": f"SPEF from {spef_folder}, netlist from {final.relative_to(root)}",
        "report": "",
        "netlist": str(final / "final.v"),
        "spef": {corner: str(spefs / f"{corner}.spef") for corner in corners},
    }


def command_sources(arguments):
    root = Path(arguments.root).resolve()
    corners = pairs(arguments.corner)
    runs = pairs(arguments.run)
    spefs = pairs(arguments.spef)
    levels = []
    for level, folder in pairs(arguments.level).items():
        if level in spefs:
            levels.append(own_spef(root, level, folder, spefs[level], corners))
        else:
            levels.append(pick_level(root, level, folder, runs.get(level, ""), corners))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sources.json").write_text(json.dumps(levels, indent=2) + "\n")
    lines = []
    for entry in levels:
        lines.append(f"FLAT_NETLIST_{entry['level']}={shlex.quote(entry['netlist'])}")
        for corner, path in entry["spef"].items():
            lines.append(f"FLAT_SPEF_{entry['level']}_{corner}={shlex.quote(path)}")
    (out / "sources.env").write_text("\n".join(lines) + "\n")
    for entry in levels:
        print(f"{entry['level']:<10} {entry['source']:<28} {entry['note']}")
    return 0


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def read_clock_arrivals(path):
    arrivals = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock_arrival":
            arrivals.append(fields[1:])
    return arrivals


def read_facts(path):
    facts = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        facts[fields[0]] = fields[1:]
    return facts


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_paths(path):
    """The checks of a JSON path report; the file holds no checks where nothing is timed."""
    if not path.is_file():
        return None
    text = path.read_text().strip()
    if not text:
        return []
    return json.loads(text).get("checks", [])


def level_of(pin, instances):
    head = pin.split("/", 1)[0]
    return head if head in instances and "/" in pin else "top"


def describe(check, instances):
    levels = []
    for point in check.get("source_path", []):
        level = level_of(point.get("pin", ""), instances)
        if not levels or levels[-1] != level:
            levels.append(level)
    return {
        "slack": check["slack"] * 1e9,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "levels": levels,
        "crosses": len(set(levels)) > 1,
    }


def reason(log):
    """The last error line of a session's log."""
    if not log.is_file():
        return f"no {log}"
    text = log.read_text(errors="replace").splitlines()
    for start in ("flat_timing:", "[ERROR", "Error"):
        found = [line.strip() for line in text if line.startswith(start)]
        if found:
            return found[-1]
    return f"see {log}"


def read_limits(session, mode, corner, problems):
    """The worst slew and capacitance rows of a session's limits report."""
    status_path = session / "limits.status"
    status = status_path.read_text().strip() if status_path.is_file() else "missing"
    report = session / "limits.rpt"
    if status != "0" or not report.is_file():
        problems.append(f"{mode} {corner}: limits session ended with {status}, {reason(session / 'limits.log')}")
        return []
    worst = {}
    check = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if line.startswith("max slew"):
            check = "slew"
        elif line.startswith("max capacitance"):
            check = "capacitance"
        elif check and check not in worst and len(fields) >= 4 and number(fields[3]) is not None:
            worst[check] = [text(number(fields[3]), 4), text(number(fields[1]), 4), fields[0]]
    rows = []
    for check in ("slew", "capacitance"):
        if check not in worst:
            problems.append(f"{mode} {corner}: no {check} limit was checked")
            continue
        slack, limit, pin = worst[check]
        if number(slack) < 0:
            problems.append(f"{mode} {corner}: {check} slack {slack} at {pin}")
        rows.append([mode, corner, check, slack, limit, pin])
    return rows


def worst_of(checks, instances):
    if not checks:
        return None
    return describe(min(checks, key=lambda check: check["slack"]), instances)


def figure(report, mode, corner, side):
    if not report:
        return None
    return report.get("figures", {}).get(f"{side}_slack_{mode}_{corner}_ns")


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def command_summary(arguments):
    out = Path(arguments.out)
    corners = pairs(arguments.corner)
    instances = arguments.instances
    problems = []
    lines = []

    root = Path(arguments.root).resolve()
    if not (out / "sources.json").is_file():
        print(f"FLAT TIMING FAIL\n  no {out}/sources.json: the sources were not picked")
        return 1
    sources = json.loads((out / "sources.json").read_text())
    reports = {}
    lines.append("Sources")
    for entry in sources:
        lines.append(f"  {entry['level']:<10} {entry['source']:<28} {entry['note']}")
        path = Path(entry["report"]) if entry["report"] else root / entry["folder"] / "so_timing" / "report.json"
        if not path.is_file():
            lines.append(f"  {'':<10} no sign-off figures")
            continue
        reports[entry["level"]] = json.loads(path.read_text())
        changed = stale_inputs(root, reports[entry["level"]], ("",))
        named = path.relative_to(root) if path.is_relative_to(root) else path
        lines.append(f"  {'':<10} sign-off figures from {named}"
                     + (f", {len(changed)} of whose inputs have changed since ({', '.join(changed[:2])}"
                        + (", ...)" if len(changed) > 2 else ")") if changed else ""))
    lines.append("")

    table = []
    limit_rows = []
    worst_rows = []
    clocks = []
    worst = []
    loops = []
    tools = set()
    libraries = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = out / f"{mode}_{corner}"
            signoff_corner = corners[corner]
            if arguments.limits:
                rows = read_limits(session, mode, corner, problems)
                limit_rows.extend(rows)
                worst_rows.extend(row[:4] for row in rows)
            status = {}
            for step in ("ports", "flat"):
                status_path = session / f"{step}.status"
                status[step] = status_path.read_text().strip() if status_path.is_file() else "missing"
                if status[step] != "0":
                    problems.append(f"{mode} {corner}: {step} session ended with {status[step]}, {reason(session / f'{step}.log')}")
            if status["flat"] != "0" or not (session / "facts.tsv").is_file():
                continue

            facts = read_facts(session / "facts.tsv")
            if mode == arguments.modes[0]:
                for clock, level, count, low, high, mean in read_clock_arrivals(session / "facts.tsv"):
                    clocks.append([corner, clock, level, count, low, high, mean])
            tools.add(facts.get("tool", ["?"])[0])
            libraries.update(facts.get("liberty", [""])[0].split())
            views = read_facts(session / "views.tsv") if (session / "views.tsv").is_file() else {}
            unannotated = int(facts["unannotated"][0])
            if unannotated > arguments.max_unannotated:
                problems.append(f"{mode} {corner}: {unannotated} driven nets without parasitics "
                                f"(at most {arguments.max_unannotated}), first {' '.join(facts['unannotated'][1].split()[:3])}")
            seconds = []
            for step in ("ports", "flat"):
                time_path = session / f"{step}.time"
                seconds.append(time_path.read_text().split()[-1] if time_path.is_file() else "?")

            for side, key, signoff_key in (("setup", "worst_setup", "setup"), ("hold", "worst_hold", "hold")):
                flat = number(facts[key][0])
                if flat is None:
                    problems.append(f"{mode} {corner}: no {side} slack was reported")
                elif flat < 0:
                    problems.append(f"{mode} {corner}: {side} slack {flat:.3f} ns")
                worst_rows.append([mode, corner, side, text(flat, 4)])
                table.append([mode, corner, side, text(flat), text(number(views.get(key, [None])[0])),
                              text(figure(reports.get("combiner"), mode, signoff_corner, signoff_key)),
                              text(figure(reports.get("branch"), mode, signoff_corner, signoff_key)),
                              f"{seconds[0]}+{seconds[1]}"])

                checks = read_paths(session / f"{side}.json")
                if checks is None:
                    problems.append(f"{mode} {corner}: no {side} path report")
                    continue
                for check in sorted((describe(check, instances) for check in checks), key=lambda path: path["slack"])[:5]:
                    worst.append([mode, corner, side, check])

            for report in sorted((session / "loop").glob("*.json")):
                side, _, segment = report.stem.partition("_")
                flat = worst_of(read_paths(report), instances)
                view = worst_of(read_paths(session / "views_loop" / report.name), instances)
                loops.append([mode, corner, side, segment, flat, view])

    lines.append(f"Timer: {', '.join(sorted(tools))}")
    lines.append("Liberty:")
    lines.extend(f"  {library}" for library in sorted(libraries))
    lines.append("")

    lines.append("Worst slack (ns): flat, the top with the partition's views in this run, and the sign-off figures")
    header = ["mode", "corner", "side", "flat", "top+views", "so top", "so branch", "run (s)"]
    widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        lines.append("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append("")

    if arguments.limits:
        lines.append("Worst slew (ns) and capacitance (pF) slack against the Liberty and SDC limits")
        header = ["mode", "corner", "check", "slack", "limit", "pin"]
        widths = [max(len(row[index]) for row in [header] + limit_rows) for index in range(len(header))]
        for row in [header] + limit_rows:
            lines.append("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        lines.append("")
    (out / "worst.tsv").write_text("".join("\t".join(row) + "\n" for row in worst_rows))

    lines.append(f"Clock arrival (ns) at register and macro clock pins, {arguments.modes[0]} mode: insertion delay and spread by level")
    header = ["corner", "clock", "level", "pins", "min", "max", "mean", "spread"]
    rows = [[corner, clock, level, count, low, high, mean, f"{float(high) - float(low):.4f}"]
            for corner, clock, level, count, low, high, mean in clocks]
    for corner in arguments.corners:
        for clock in sorted({row[1] for row in rows if row[0] == corner}):
            means = [float(row[6]) for row in rows if row[0] == corner and row[1] == clock]
            highs = [float(row[5]) for row in rows if row[0] == corner and row[1] == clock]
            lows = [float(row[4]) for row in rows if row[0] == corner and row[1] == clock]
            rows.append([corner, clock, "all levels", "", f"{min(lows):.4f}", f"{max(highs):.4f}", "",
                         f"{max(highs) - min(lows):.4f}"])
    if not rows:
        problems.append("no clock arrivals were reported")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append("")

    lines.append("Worst five paths of each mode, corner and side")
    for mode, corner, side, path in worst:
        across = "crosses " + ">".join(path["levels"]) if path["crosses"] else "inside " + path["levels"][0]
        lines.append(f"  {mode:<5} {corner:<4} {side:<5} {path['slack']:8.3f}  {path['start']} -> {path['end']}  ({across})")
    lines.append("")

    lines.append("Decision-error loop (ns): worst of each segment over both polarizations, flat / with the partition's views")
    segments = {"out": "filtered_* to top", "inside": "polarization path", "in": "top to error_*"}
    grouped = {}
    for mode, corner, side, segment, flat, view in loops:
        kind = segment.rsplit("_", 1)[1]
        entry = grouped.setdefault((mode, corner, side), {}).setdefault(kind, [None, None])
        for index, path in enumerate((flat, view)):
            if path and (entry[index] is None or path["slack"] < entry[index]["slack"]):
                entry[index] = path
    lines.append("  " + f"{'mode':<6}{'corner':<7}{'side':<6}" + "".join(f"{name:<22}" for name in segments.values()))
    for (mode, corner, side), kinds in grouped.items():
        cells = []
        for kind in segments:
            flat, view = kinds.get(kind, [None, None])
            cells.append(f"{text(flat and flat['slack']):>8} / {text(view and view['slack']):<8}   ")
            if flat and flat["slack"] < 0 and view and view["slack"] >= 0:
                problems.append(f"{mode} {corner} {side}: loop path {flat['start']} -> {flat['end']} fails flat only")
        lines.append("  " + f"{mode:<6}{corner:<7}{side:<6}" + "".join(cells))
    lines.append("")

    for mode, corner, side, path in worst:
        if path["slack"] < 0:
            where = "crosses a partition boundary, where each level's sign-off sees only a view or a port budget" \
                if path["crosses"] else f"lies inside {path['levels'][0]}, which its own level's sign-off also times"
            lines.append(f"  violation: {mode} {corner} {side} {path['slack']:.3f} {path['start']} -> {path['end']}, {where}")
    lines.append("FLAT TIMING " + ("FAIL" if problems else "PASS"))
    for problem in problems:
        lines.append(f"  {problem}")

    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", action="append", default=[],
                        help="LEVEL=FOLDER, a folder of CORNER.spef files to use with the level's final netlist")
    parser.add_argument("--limits", action="store_true", help="require each session's slew and capacitance checks")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("--root", default=".")
    sources.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER below the root")
    sources.add_argument("--run", action="append", default=[], help="LEVEL=RUN, a sign-off run folder to use")
    sources.add_argument("--corner", action="append", required=True, help="CORNER=SIGNOFF_CORNER")
    sources.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--root", default=".")
    summary.add_argument("--out", required=True)
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--corner", action="append", required=True, help="CORNER=SIGNOFF_CORNER")
    summary.add_argument("--instances", nargs="+", required=True)
    summary.add_argument("--max-unannotated", type=int, default=5)

    arguments = parser.parse_args()
    if arguments.command == "sources":
        return command_sources(arguments)
    return command_summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
