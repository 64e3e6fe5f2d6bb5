#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py
# Copy of a netlist without some output ports
# ----------------------------------------------------------------------------
"""Writes a copy of a flat gate netlist in which the named output ports of
the top become internal wires, for an equivalence check against a reference
that lacks them."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT..")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        text, header = re.subn(r"(\bmodule\s+\w+\s*\([^;]*?)\s*,?\s*\b%s\b\s*(,?)" % re.escape(port),
                               lambda m: m.group(1) + ("," if m.group(2) and not m.group(1).rstrip().endswith("(") else ""),
                               text, count=1)
        text, declared = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                                 lambda m: "wire%s %s;" % (m.group(1) or "", port), text, count=1)
        if header != 1 or declared != 1:
            sys.exit("remove_ports.py: output %s not found in %s" % (port, source))
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
