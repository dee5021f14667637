#!/usr/bin/env python3
"""Trunk checks of the floorplan check on edited layouts."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(SCRIPTS, "check_floorplan.py")
SETTINGS = os.path.join(SCRIPTS, os.pardir, "flow", "settings.tcl")
TRUNK_NETS = {"clktrunk_root_net": ("root", ["hub"]), "clktrunk_hub_net": ("hub", ["w", "e"]),
              "clktrunk_w_net": ("w", ["tap0", "tap1"]), "clktrunk_e_net": ("e", ["tap2", "tap3"])}
CELL_WIDTH = 1188
CELL_HEIGHT = 270

failures = []


def say(message):
    print(f"check_floorplan_trunk_test: {message}", flush=True)


def statement(text, section, name):
    """Return the span of one statement of a DEF section."""
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    match = re.compile(rf"^ *- {re.escape(name)} [^;]*;", re.M).search(text, start, end)
    if match is None:
        raise ValueError(f"no {name} in {section}")
    return match.span()


def placement(text, name):
    begin, end = statement(text, "COMPONENTS", name)
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[begin:end])
    return int(match.group(1)), int(match.group(2)), match.group(3)


def replace(text, span, new):
    return text[:span[0]] + new + text[span[1]:]


# Edits of the layout
def crowd_hub(text):
    """Move the first placed standard cell onto the hub's sites."""
    x, y, orient = placement(text, "clktrunk_hub")
    start = text.index("\nCOMPONENTS ")
    match = re.compile(r"^ *- (\S+) \S+ \+ PLACED \( -?\d+ -?\d+ \) \S+ ;", re.M).search(text, start)
    line = re.sub(r"PLACED \( -?\d+ -?\d+ \) \S+", f"PLACED ( {x} {y} ) {orient}", match.group(0))
    return replace(text, match.span(), line), match.group(1)


def move_tap(text):
    """Move clktrunk_tap2 10 um east."""
    span = statement(text, "COMPONENTS", "clktrunk_tap2")
    x, y, _ = placement(text, "clktrunk_tap2")
    line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x + 10000} {y} )", text[span[0]:span[1]])
    return replace(text, span, line)


def drop_rule(text):
    """Take the non-default rule off clktrunk_w_net."""
    span = statement(text, "NETS", "clktrunk_w_net")
    line = re.sub(r" \+ NONDEFAULTRULE \S+", "", text[span[0]:span[1]])
    return replace(text, span, line)


def centre(text, cell):
    x, y, _ = placement(text, f"clktrunk_{cell}")
    return x + CELL_WIDTH // 2, y + CELL_HEIGHT // 2


def route(text, lower=()):
    """Wire the trunk nets along on M6 and across on M7, or on M4 and M5 for a net named in lower."""
    for net, (driver, loads) in TRUNK_NETS.items():
        along, across = ("M4", "M5") if net in lower else ("M6", "M7")
        start = centre(text, driver)
        pieces = []
        for load in loads:
            end = centre(text, load)
            pieces.append(f"{along} ( {start[0]} {start[1]} ) ( {end[0]} * )")
            if end[1] != start[1]:
                pieces.append(f"{across} ( {end[0]} {start[1]} ) ( * {end[1]} )")

        # Add a via stack, an M2 stub and a patch at every pin
        for x, y in [start] + [centre(text, load) for load in loads]:
            pieces.append(f"M2 ( {x} {y} ) ( {x + 200} * )")
            pieces += [f"M{level} ( {x} {y} ) VIA{level}{level + 1}" for level in range(1, 6)]
            pieces.append(f"M4 ( {x} {y} ) RECT ( -50 -12 0 12 )")

        span = statement(text, "NETS", net)
        old = text[span[0]:span[1]]
        text = replace(text, span, old[:-1].rstrip() + "\n      + ROUTED " + "\n      NEW ".join(pieces) + " ;")
    return text


def run(layout, arguments):
    command = [sys.executable, CHECK, "--def", layout, "--netlist", arguments.netlist, "--settings", SETTINGS,
               "--chains", arguments.chains, "--spares", arguments.spares]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def expect(name, layout, arguments, passing, patterns):
    """Run the check on one layout and hold its exit code and lines to the expectation."""
    code, lines = run(layout, arguments)
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    good = (code == 0) == passing and not missing and len(lines) > 1
    for pattern in patterns:
        for line in lines:
            if re.search(pattern, line):
                say(f"  {line}")
                break
    if not good:
        failures.append(name)
        say(f"{name}: NOT AS EXPECTED (exit {code}, wanted {'0' if passing else 'non-zero'}"
            f"{', no line matches ' + missing[0] if missing else ''})")
        for line in lines:
            if "FAIL" in line:
                say(f"  {line}")
    else:
        say(f"{name}: {'passes' if passing else 'fails'} as expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed layout that passes the check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list (default: reports/scan_chains.txt beside the DEF)")
    parser.add_argument("--spares", help="spare list (default: 3_place_spares.csv beside the DEF)")
    parser.add_argument("--work", help="folder for the edited copies (default: a temporary folder)")
    arguments = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(arguments.layout))
    arguments.chains = arguments.chains or os.path.join(folder, "reports", "scan_chains.txt")
    arguments.spares = arguments.spares or os.path.join(folder, "3_place_spares.csv")

    say(f"reading {arguments.layout}")
    with open(arguments.layout) as source:
        text = source.read()
    if "clktrunk_hub" not in text:
        say(f"FAIL  {arguments.layout} has no clock trunk")
        return 1

    # Check the layout as it stands
    say("unmodified layout")
    expect("unmodified layout", arguments.layout, arguments, True,
           [r"ok    no other cell on the sites of 8 trunk cells",
            r"ok    trunk connected",
            r"ok    4 trunk nets on rule clk_trunk",
            r"ok    rule clk_trunk on M7",
            r"not checked  trunk wire layers"])

    # Write each edited copy and check it
    with tempfile.TemporaryDirectory() as scratch:
        work = arguments.work or scratch
        os.makedirs(work, exist_ok=True)

        crowded, moved = crowd_hub(text)
        cases = [
            (f"{moved} moved onto clktrunk_hub", crowded, False,
             [rf"FAIL  no other cell on the sites of 8 trunk cells \(1 found: {re.escape(moved)} on clktrunk_hub"]),
            ("clktrunk_tap2 moved 10 um east", move_tap(text), False,
             [r"FAIL  clktrunk_tap2 .* um from its point .*more than 2\.0 um along the row"]),
            ("rule taken off clktrunk_w_net", drop_rule(text), False,
             [r"FAIL  4 trunk nets on rule clk_trunk \(1 not: clktrunk_w_net on no rule"]),
            ("trunk wired on M6 and M7", route(text), True,
             [rf"ok    {net} routed .* on M6 and M7" for net in TRUNK_NETS]),
            ("clktrunk_e_net wired on M4 and M5", route(text, ["clktrunk_e_net"]), False,
             [r"FAIL  clktrunk_e_net routed .* 0\.0% on M6 and M7", r"ok    clktrunk_w_net routed"]),
        ]
        for number, (name, edited, passing, patterns) in enumerate(cases, 1):
            layout = os.path.join(work, f"trunk_case_{number}.def")
            say(f"{name}: writing {layout}")
            with open(layout, "w") as copy:
                copy.write(edited)
            expect(name, layout, arguments, passing, patterns)
            if not arguments.work:
                os.remove(layout)

    say(f"{len(failures)} of {len(cases) + 1} cases not as expected{': ' + ', '.join(failures) if failures else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
