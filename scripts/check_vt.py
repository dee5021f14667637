#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells."""

import argparse
import collections
import re
import sys

import netlist

FLAVOUR = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
MAXIMUM = 0.32


def def_masters(path):
    """Return the master of every component in a DEF."""
    print(f"vt: reading {path}", flush=True)
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return masters
            elif inside and words[:1] == ["-"]:
                masters.append(words[2])
    raise netlist.NetlistError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("design", help="Verilog netlist, .odb or DEF")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = [master for master, _ in netlist.read(arguments.design).instances.values()]
    except (OSError, netlist.NetlistError) as error:
        print(f"vt: ERROR {error}")
        return 2

    # Count the cells of each flavour, leaving out fill, taps, decaps and macros
    counts = collections.Counter()
    left_out = 0
    for master in masters:
        match = FLAVOUR.fullmatch(master)
        if PHYSICAL.match(master) or master.startswith("fake"):
            left_out += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            print(f"vt: ERROR unknown master {master}")
            return 2
    total = sum(counts.values())
    if total == 0:
        print("vt: ERROR no standard cells found")
        return 2

    # Report
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"vt: {label:5s} {counts[flavour]:7d} cells {100 * counts[flavour] / total:7.2f}%")
    print(f"vt: {left_out} fill, tap, decap and macro instances not counted")
    share = counts["SL"] / total
    verdict = share <= MAXIMUM
    print(f"vt: {'PASS' if verdict else 'FAIL'} SLVT is {100 * share:.2f}% of {total} cells "
          f"(at most {100 * MAXIMUM:.0f}%)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
