#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sine_table.py
# Writes the quarter-wave sine table module
# ----------------------------------------------------------------------------
"""Write rtl/sine_table.sv, T[i] = round(2047 sin(2 pi (i + 0.5) / 1024))."""

import math
import pathlib
import sys

ENTRIES = 256
AMPLITUDE = 2047
WIDTH = 11


def entry(index):
    return math.floor(AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / 1024) + 0.5)


def module_text():
    lines = [
        "// " + "-" * 76,
        "// sine_table.sv",
        "// Quarter-wave sine table, written by gen/sine_table.py",
        "// " + "-" * 76,
        "module sine_table (",
        "  input  logic [7:0]  index,",
        f"  output logic [{WIDTH - 1}:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(ENTRIES):
        lines.append(f"      8'd{index:<3}: value = {WIDTH}'d{entry(index)};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    target = pathlib.Path(__file__).resolve().parent.parent / "sine_table.sv"
    if len(sys.argv) > 1:
        target = pathlib.Path(sys.argv[1])
    target.write_text(module_text())


if __name__ == "__main__":
    main()
