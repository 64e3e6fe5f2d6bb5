#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py
# Known control outputs after reset from X
# ----------------------------------------------------------------------------
"""Simulates the top in four states from an unknown start, with idle inputs,
and checks that every control output is 0 or 1 from the end of its reset to
the end of the run. Exits 1 on a failure or when the run cannot be made."""

import argparse
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = os.path.join(ROOT, "tests", "harness", "reset_x_tb.sv")
TOP = "reset_x_tb"

# Release edges of rst_n and aresetn (first clk edge that samples the pin
# high). The pulse run holds each pin low across a single edge.
RUNS = [
    ("together", 40, 40),
    ("pulse", 1, 2),
    ("axi_late", 40, 240),
    ("core_late", 240, 40),
]

AXI_OUTPUTS = {"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
               "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"}


class CheckError(Exception):
    pass


def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(kit, "ihp-sg13g2", "libs.ref")
    models = [
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    ]
    paths = [os.path.join(cells, model) for model in models]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model {path}")
    return paths


def write_file_list(out_dir, sources):
    # Given sources come first, and every module that they lack is taken
    # from rtl/ by its file name, so a netlist or a changed copy of a module
    # replaces the RTL of that module alone.
    lines = kit_models() + [os.path.join(ROOT, "rtl", "coshocton_pkg.sv")]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing source {source}")
        lines.append(os.path.abspath(source))
    lines += [HARNESS, "-y " + os.path.join(ROOT, "rtl"), "+libext+.sv"]
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(template, files, plusargs, log_path):
    command = shlex.split(template.format(files=files, top=TOP)) + plusargs
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if status != 0:
        raise CheckError(f"simulation exited with {status}, see {log_path}")
    if "RESET_X done" not in text:
        raise CheckError(f"simulation did not finish, see {log_path}")
    return text


def parse(text):
    run = {}
    outputs = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "RESET_X":
            continue
        fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
        if words[1] == "run":
            run = {key: int(value) for key, value in fields.items()}
        elif words[1] == "output":
            outputs[words[2]] = {key: int(value) for key, value in fields.items()}
    if not run or not outputs:
        raise CheckError("no results in the simulation log")
    return run, outputs


def required_cycle(name, run):
    # Cycles of the reset sequence, with k + p = core release + 1: the core
    # logic leaves reset in k+p+8 and the partitions in k+p+9. The AXI
    # outputs are due once areset has fallen.
    end_of_request = run["k"] + run["p"]
    if name in AXI_OUTPUTS:
        return run["areset_fall"]
    if name.endswith("filtered_valid"):
        return end_of_request + 9
    return end_of_request + 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--out", required=True, help="folder for file list and logs")
    parser.add_argument("--source", action="append", default=[],
                        help="file that replaces the RTL of the modules it holds")
    parser.add_argument("--cycles", type=int, default=800)
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    failures = []
    table = {}
    try:
        files = write_file_list(args.out, args.source)
        for name, core_release, axi_release in RUNS:
            plusargs = [f"+core_release={core_release}", f"+axi_release={axi_release}",
                        f"+cycles={args.cycles}"]
            text = simulate(args.simulate, files, plusargs, os.path.join(args.out, f"{name}.log"))
            run, outputs = parse(text)
            for output, result in outputs.items():
                due = required_cycle(output, run)
                table.setdefault(output, []).append((result["first_known"], due))
                if result["first_known"] < 0:
                    failures.append(f"{output} never known in run {name}")
                elif result["last_unknown"] >= due:
                    failures.append(f"{output} unknown in cycle {result['last_unknown']} "
                                    f"of run {name}, due from cycle {due}")
    except (CheckError, OSError, ValueError) as error:
        print(f"reset_x: cannot run: {error}")
        print("reset_x: FAIL")
        return 1

    sources = ", ".join(os.path.basename(source) for source in args.source)
    print(f"reset_x: {len(RUNS)} runs of {args.cycles} cycles from all-X with idle inputs, "
          f"RTL{' with ' + sources if sources else ''}")
    print("reset_x: run (rst_n, aresetn release edge): "
          + ", ".join(f"{name} ({core}, {axi})" for name, core, axi in RUNS))
    print("reset_x: " + f"{'output':38s}" + "".join(f"{name:>12s}" for name, _, _ in RUNS))
    for output, cells in table.items():
        row = ""
        for first, due in cells:
            row += f"{(str(first) if first >= 0 else 'X') + '/' + str(due):>12s}"
        print(f"reset_x: {output:38s}{row}")
    print("reset_x: each column gives the first known cycle / the cycle from which it is required"
          " (X: never known)")
    for failure in failures:
        print(f"reset_x: {failure}")
    elapsed = time.time() - start
    if failures:
        print(f"reset_x: FAIL, {len(failures)} cases of an output unknown after its reset ({elapsed:.1f} s)")
        return 1
    print(f"reset_x: PASS, {len(table)} outputs known from the end of their reset "
          f"to cycle {args.cycles - 1} ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
