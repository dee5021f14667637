#!/usr/bin/env python3
"""Cell count of a netlist by class."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CLASSES = (
    ("spare cells", lambda master, name: name.startswith("spare_")),
    ("port buffers", lambda master, name: re.match(r"(input|output)\d+$", name)),
    ("hold buffers", lambda master, name: name.startswith("hold")),
    ("clock buffers", lambda master, name: re.match(r"(clkbuf|clkload|delaybuf|clksplit|clkleaf|clkpad|clknear|portclk)", name)),
    ("clock gates", lambda master, name: master.startswith("ICG")),
    ("flops and latches", lambda master, name: re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master)),
    ("taps and fill", lambda master, name: re.match(r"(TAPCELL|FILLER|DECAP)", master)),
    ("macros", lambda master, name: master.startswith("fake")),
    ("logic", lambda master, name: True),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"cells: cannot read {arguments.netlist}: {error}")
        return 1
    body = text.split("module qpd_top", 1)
    if len(body) != 2:
        print(f"cells: no module qpd_top in {arguments.netlist}")
        return 1
    counts = collections.Counter()
    for master, name in INSTANCE.findall(body[1]):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        counts[next(label for label, test in CLASSES if test(master, name))] += 1
    if not counts:
        print(f"cells: no cell instances in {arguments.netlist}")
        return 1
    for label, _ in CLASSES:
        print(f"cells: {label:18s} {counts[label]:7,d}")
    print(f"cells: {'total':18s} {sum(counts.values()):7,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
