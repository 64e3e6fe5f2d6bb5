#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loop_latency.py
# Decision-error loop latency of the top
# ----------------------------------------------------------------------------
"""Measures the decision-error loop of each partition in a simulation of the
whole top: from the cycle in which an impulse sample stands in the delay
buffer's read register to the first cycle in which a tap accumulator holds
the update made with that sample's own decision error. Each partition gets
an odd impulse x[2n-1] and an even impulse x[2n]. Exits 1 if a loop exceeds
the limit, or if the measurement cannot be made.

Probes. In RTL the harness reads the registers u_delay.read_valid,
u_delay.read_even and u_lms.g_tap[k].{direct,conjugate}_{i,q} of each
partition by name. When a source holds a gate netlist of ``branch``, each
register bit is found as the flop instance whose name, without its escape
and without the suffix from the first '$' on, is the RTL name with the bit
index (u_lms.g_tap[0].direct_i[5] for \\u_lms.g_tap[0].direct_i[5]$_SDFF_PP0_),
and its Q pin is read. A netlist of ``combiner`` only has to keep the
partition instance names."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = os.path.join(ROOT, "tests", "harness", "loop_latency_tb.sv")
TOP = "loop_latency_tb"

LIMIT = 22
PARTITIONS = ["u_branch_h_main", "u_branch_h_diversity", "u_branch_v_main", "u_branch_v_diversity"]
FIELDS = ["direct_i", "direct_q", "conjugate_i", "conjugate_q"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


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


def package_value(name):
    text = open(os.path.join(ROOT, "rtl", "coshocton_pkg.sv")).read()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        raise CheckError(f"no {name} in the package")
    return int(match.group(1))


def plain_name(name):
    return name.lstrip("\\").strip().split("$", 1)[0]


def read_modules(sources):
    modules = {}
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing source {source}")
        for match in MODULE.finditer(open(source).read()):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body, cell_type=None, pin=None):
    # Tie cells and buffers that the layout names after a flop are left out
    # by asking for the flop's Q pin.
    found = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell_type and cell != cell_type:
            continue
        if pin and pin not in PIN.findall(connections):
            continue
        found.setdefault(plain_name(name), []).append(name.strip())
    return found


def unique(found, key, where):
    if key not in found:
        raise CheckError(f"no instance for {key} in {where}")
    if len(found[key]) > 1:
        raise CheckError(f"{len(found[key])} instances match {key} in {where}")
    return reference(found[key][0])


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def write_probes(path, modules):
    partitions = {name: name for name in PARTITIONS}
    if "combiner" in modules:
        top = instances(modules["combiner"], cell_type="branch")
        for name in PARTITIONS:
            partitions[name] = unique(top, name, "combiner")

    flops = instances(modules["branch"], pin="Q") if "branch" in modules else {}
    netlist = "u_delay.read_valid" in flops
    lines = [f"// Probes of {'the branch netlist' if netlist else 'the RTL'}"]

    def bit(register):
        if netlist:
            return f"{unique(flops, register, 'branch')}.Q"
        return register

    taps = package_value("TAPS")
    width = package_value("ACC_WIDTH")
    for index, name in enumerate(PARTITIONS):
        scope = f"dut.{partitions[name]}"
        lines.append(f"assign read_valid[{index}] = {scope}.{bit('u_delay.read_valid')};")
        lines.append(f"assign read_even[{index}] = {scope}.{bit('u_delay.read_even')};")
        for tap in range(taps):
            for offset, field in enumerate(FIELDS):
                register = f"u_lms.g_tap[{tap}].{field}"
                target = f"taps[{index}][{4 * tap + offset}]"
                if netlist:
                    for position in range(width):
                        lines.append(f"assign {target}[{position}] = "
                                     f"{scope}.{bit(f'{register}[{position}]')};")
                else:
                    lines.append(f"assign {target} = {scope}.{register};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "gate netlist" if netlist else "RTL"


def write_file_list(out_dir, sources):
    # Given sources come first, and every module that they lack is taken
    # from rtl/ by its file name.
    lines = kit_models() + [os.path.join(ROOT, "rtl", "coshocton_pkg.sv")]
    lines += [os.path.abspath(source) for source in sources]
    lines += ["+incdir+" + os.path.abspath(out_dir), HARNESS,
              "-y " + os.path.join(ROOT, "rtl"), "+libext+.sv"]
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(template, files, log_path):
    command = shlex.split(template.format(files=files, top=TOP))
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if status != 0:
        raise CheckError(f"simulation exited with {status}, see {log_path}")
    if "LOOP done" not in text:
        raise CheckError(f"simulation did not finish, see {log_path}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--out", required=True, help="folder for probes, file list and log")
    parser.add_argument("--source", action="append", default=[],
                        help="file that replaces the RTL of the modules it holds")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    log_path = os.path.join(args.out, "loop_latency.log")
    try:
        probes = write_probes(os.path.join(args.out, "loop_probes.svh"), read_modules(args.source))
        text = simulate(args.simulate, write_file_list(args.out, args.source), log_path)
    except (CheckError, OSError, ValueError) as error:
        print(f"loop_latency: cannot run: {error}")
        print("loop_latency: FAIL")
        return 1

    results = {}
    for line in text.splitlines():
        if line.startswith("LOOP partition="):
            fields = dict(word.split("=", 1) for word in line.split()[1:] if "=" in word)
            latency = int(fields["update_cycle"]) - int(fields["read_cycle"])
            results[(int(fields["partition"]), fields["parity"])] = (latency, fields["taps"])
    problems = [line.split(" ", 1)[1] for line in text.splitlines() if line.startswith("LOOP_ERROR")]

    sources = ", ".join(os.path.basename(source) for source in args.source)
    print(f"loop_latency: RTL{' with ' + sources if sources else ''}, "
          f"branch probes from the {probes}")
    print(f"loop_latency: {'partition':22s}{'odd x[2n-1]':>12s}{'even x[2n]':>12s}   taps updated (odd / even)")
    latencies = {"odd": [], "even": []}
    for index, name in enumerate(PARTITIONS):
        row = [results.get((index, parity), ("-", "-")) for parity in ("odd", "even")]
        for parity in latencies:
            if (index, parity) in results:
                latencies[parity].append(results[(index, parity)][0])
        print(f"loop_latency: {name:22s}{row[0][0]:>12}{row[1][0]:>12}   {row[0][1]} / {row[1][1]}")
    stale = text.count("LOOP_NOTE")
    if stale:
        print(f"loop_latency: {stale} tap moves made with another symbol's error")
    missing = 2 * len(PARTITIONS) - len(results)
    if missing:
        problems.append(f"{missing} of {2 * len(PARTITIONS)} measurements missing")
    for problem in problems:
        print(f"loop_latency: {problem}")

    elapsed = time.time() - start
    loop = max(latencies["odd"] + latencies["even"], default=None)
    if loop is not None:
        odd = max(latencies["odd"], default="-")
        even = max(latencies["even"], default="-")
        print(f"loop_latency: decision-error loop {loop} cycles (from x[2n-1] {odd}, "
              f"from x[2n] {even}), limit {LIMIT}")
    if problems or loop is None or loop > LIMIT:
        print(f"loop_latency: FAIL ({elapsed:.1f} s)")
        return 1
    print(f"loop_latency: PASS ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
