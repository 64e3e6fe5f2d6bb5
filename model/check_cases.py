#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cases.py
# Replays case files through the model and compares
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coshocton import Combiner, Inputs  # noqa: E402
from coshocton.vectors import AXI_INPUTS, OUTPUT_FIELDS, unpack_line  # noqa: E402


def check_file(path, limit):
    errors = []
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as problem:
        return 0, 0, [str(problem)]

    header = []
    for line in text:
        if not line.startswith("//"):
            break
        header.append(line)
    body = text[len(header):]
    if not header:
        errors.append("no comment header")
    if not any("model/gen_cases.py" in line for line in header):
        errors.append("header does not name the generator")
    if any(not line or line.startswith("//") for line in body):
        errors.append("comment or blank line among the vectors")
        body = [line for line in body if line and not line.startswith("//")]

    length_path = os.path.splitext(path)[0] + ".len"
    try:
        with open(length_path) as stream:
            length = int(stream.read().strip())
        if length != len(body):
            errors.append(f"{length_path} says {length}, file has {len(body)} lines")
    except (OSError, ValueError) as problem:
        errors.append(f"length file: {problem}")

    model = Combiner()
    previous = None
    checked = 0
    for cycle, line in enumerate(body):
        if len(errors) >= limit:
            break
        try:
            flags, inputs, expected = unpack_line(line)
        except ValueError as problem:
            errors.append(f"cycle {cycle}: {problem}")
            continue
        if flags & ~1 or inputs["pad"] or expected["pad"]:
            errors.append(f"cycle {cycle}: reserved bits set")
        if cycle & 1 and previous is not None:
            for name in AXI_INPUTS:
                if inputs[name] != previous[name]:
                    errors.append(f"cycle {cycle}: {name} changes at an odd cycle")
        previous = inputs

        actual = model.outputs()
        if flags & 1:
            checked += 1
            for name, _ in OUTPUT_FIELDS:
                if name == "pad":
                    continue
                if getattr(actual, name) != expected[name]:
                    errors.append(f"cycle {cycle}: {name} is 0x{getattr(actual, name):x}, "
                                  f"file has 0x{expected[name]:x}")
        model.step(Inputs(**{name: value for name, value in inputs.items() if name != "pad"}))
    return len(body), checked, errors


def main():
    parser = argparse.ArgumentParser(description="Replay case files through the model.")
    parser.add_argument("paths", nargs="*", help="case files or folders (tests/cases)")
    parser.add_argument("--limit", type=int, default=10, help="errors shown per file")
    arguments = parser.parse_args()

    paths = []
    for path in arguments.paths or ["tests/cases"]:
        if os.path.isdir(path):
            paths += sorted(glob.glob(os.path.join(path, "*.vec")))
        else:
            paths.append(path)
    if not paths:
        print("no case files found")
        return 1

    failed = 0
    for path in paths:
        lines, checked, errors = check_file(path, arguments.limit)
        status = "FAIL" if errors or not checked else "pass"
        print(f"{status} {path}: {lines} cycles, {checked} checked")
        for error in errors[:arguments.limit]:
            print(f"    {error}")
        failed += status == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
