#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import glob
import os
import re
import sys

# Targets of the specification
UTILIZATION = 0.56
ASPECT = 1.4
ROW_CHANNEL = 12.0
BAND_CHANNEL = 6.0
FLUSH = 0.3
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
RAIL_LAYERS = ["M1", "M2"]
NORTH_PORTS = r"clk|rst_n|cfg_clk|cfg_rst_n|reg_.*"
MIRRORED = {"north": {"N", "FN"}, "south": {"FS", "S"}}
CHAINS = 8
SPARE_CLUSTER = re.compile(r"spare_(\d+_\d+)_")
SYNC_FIRST = r"(^|\.)meta(\\?\[\d+\\?\])?\$"
# Gates that a metal-only change wires as repeaters, with their other inputs
# tied (specification, Spare cells and metal-only changes)
REPEATERS = {
    "NAND2x": lambda v: 1 - (v["A"] & v["B"]),
    "NOR2x": lambda v: 1 - (v["A"] | v["B"]),
    "XOR2x": lambda v: v["A"] ^ v["B"],
    "AOI21x": lambda v: 1 - ((v["A1"] & v["A2"]) | v["B"]),
    "OAI21x": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B"]),
}
REPEATER_INPUTS = {"NAND2x": ("A", "B"), "NOR2x": ("A", "B"), "XOR2x": ("A", "B"),
                   "AOI21x": ("A1", "A2", "B"), "OAI21x": ("A1", "A2", "B")}
TIES = {"TIELOx": ("L", 0), "TIEHIx": ("H", 1)}

failures = []


def check(condition, message):
    print(("check: ok    " if condition else "check: FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None)
    elif section == "NETS":
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    elif section == "SPECIALNETS":
        name = statement.split()[1]
        for piece in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            words = piece.split()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", piece)
            tail = piece.rsplit(")", 1)[-1].split()
            is_via = len(points) == 1 and tail and tail[0] not in (";",)
            if len(points) < 2 or is_via:
                continue
            shape = re.search(r"\+\s+SHAPE\s+(\S+)", piece)
            design["special"].append((name, words[0], int(words[1]), shape.group(1) if shape else "", points))


def read_chains(path):
    """Return {chain: [(kind, domain, name), ...]} from the stitcher's chain list."""
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() \
                    or words[2] not in ("in", "flop", "lockup", "out"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            elements = chains.setdefault(int(words[0]), [])
            if int(words[1]) != len(elements):
                raise ValueError(f"{path}:{number}: position {words[1]} out of order")
            elements.append(tuple(words[2:]))
    return chains


def read_spare_list(path):
    """Return {instance: cell} from the spare list of the placement stage, the final stage or a change."""
    spares = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split(",") != ["instance", "cell", "x_um", "y_um", "orientation"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 5 or not fields[0] or fields[0] in spares:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        spares[fields[0]] = fields[1]
    return spares


def check_spares(path, listed, spares, components, nets, directions, net_of):
    """Hold the listed spare cells to the layout, their tie-low nets and unloaded outputs."""
    differ = sorted(name for name in listed if listed[name] != spares.get(name))
    check(listed and not differ,
          f"{len(listed)} spare cells in {os.path.basename(path)}, {len(spares)} of them in the layout "
          f"with the listed cell ({len(differ)} differ{': ' + differ[0] if differ else ''})")

    # Inputs on the cluster's tie-low net, outputs on no load
    pins = {}
    for (master, pin), direction in directions.items():
        if direction in ("INPUT", "OUTPUT"):
            pins.setdefault(master, {})[pin] = direction
    faults = []
    for name, master in sorted(spares.items()):
        cluster = SPARE_CLUSTER.match(name)
        low = f"spare_{cluster.group(1)}_low" if cluster else None
        for pin, direction in sorted(pins.get(master, {}).items()):
            net = net_of.get((name, pin))
            if direction == "INPUT" and (low is None or net != low):
                faults.append(f"{name}/{pin} on {net or 'no net'}, not {low or 'a cluster tie-low net'}")
            elif direction == "OUTPUT" and net is not None:
                others = [(instance, other) for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
                # A used spare of the cluster may keep an input on it as a constant
                if master.startswith("TIELO") and net == low:
                    others = [(instance, other) for instance, other in others
                              if not instance.startswith(f"spare_{cluster.group(1)}_")
                              or pins.get(components.get(instance, ("",))[0], {}).get(other) != "INPUT"]
                if others:
                    faults.append(f"{name}/{pin} drives {' '.join(others[0])}")
    for low in sorted({f"spare_{match.group(1)}_low" for match in map(SPARE_CLUSTER.match, spares) if match}):
        tie = [instance for instance, pin in nets.get(low, [])
               if spares.get(instance, "").startswith("TIELO") and pins[spares[instance]].get(pin) == "OUTPUT"]
        if len(tie) != 1:
            faults.append(f"{low} driven by {len(tie)} spare tie-low cells")
    flops = sum(master.startswith("SDFH") for master in spares.values())
    gates = sum(master.startswith("ICG") for master in spares.values())
    check(spares and not faults, f"{len(spares)} spare cells ({flops} scan flops, {gates} clock gates) with every input "
                                 f"on their cluster's tie-low net and no output load "
                                 f"({len(faults)} faults{': ' + faults[0] if faults else ''})")


def check_chains(path, components, spares, nets, directions, net_of):
    if not os.path.exists(path):
        check(False, f"scan chain list {path} found")
        return
    try:
        chains = read_chains(path)
    except ValueError as error:
        check(False, f"scan chain list readable ({error})")
        return
    check(sorted(chains) == list(range(CHAINS)), f"{len(chains)} scan chains, numbered {sorted(chains)}")

    # Balance and membership
    lengths = [sum(kind == "flop" for kind, _, _ in elements) for elements in chains.values()]
    check(lengths and max(lengths) - min(lengths) <= 1,
          f"chains balanced within one flop ({min(lengths, default=0)} to {max(lengths, default=0)})")
    listed = {}
    for chain, elements in chains.items():
        for kind, _, name in elements:
            if kind == "flop":
                listed.setdefault(name, []).append(chain)
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH") and name not in spares}
    twice = sorted(name for name, found in listed.items() if len(found) > 1)
    missing = sorted(scan_flops - set(listed))
    strange = sorted(set(listed) - scan_flops - spares)
    check(not twice and not missing and not strange,
          f"every SDFH flop but the spares in exactly one chain ({len(scan_flops)} flops, {len(missing)} left out, "
          f"{len(twice)} twice, {len(strange)} not SDFH flops of the layout"
          f"{': ' + (missing + twice + strange)[0] if missing or twice or strange else ''})")
    chained = sorted(set(listed) & spares)
    check(not chained, f"no spare flop in the chain list ({len(chained)} found{': ' + chained[0] if chained else ''})")

    # A spare flop that a change has put to use: named as a spare, off the list
    def used_spare(instance):
        return SPARE_CLUSTER.match(instance) is not None and components[instance][0].startswith("SDFH") \
            and instance not in spares

    # Driver of a net, a cell output ahead of a port
    def driver(net):
        connections = nets.get(net, [])
        for instance, pin in connections:
            if instance != "PIN" and directions.get((components.get(instance, ("",))[0], pin)) == "OUTPUT":
                return instance, pin
        return next(((instance, pin) for instance, pin in connections if instance == "PIN"), (None, None))

    # Nets held by a tie cell, with their level
    constants = {}
    for instance, (master, *_) in components.items():
        for prefix, (pin, level) in TIES.items():
            if master.startswith(prefix) and net_of.get((instance, pin)):
                constants[net_of[(instance, pin)]] = level

    # Input net of a gate that a metal-only change wires as a repeater: one
    # input free, every other input on a tie net, and the output following
    # the free input
    def repeater_input(instance):
        master = components[instance][0]
        function = next((f for prefix, f in REPEATERS.items() if master.startswith(prefix)), None)
        if function is None:
            return None
        inputs = {pin: net_of.get((instance, pin)) for pin in REPEATER_INPUTS[master[:master.index("x") + 1]]}
        free = [pin for pin, net in inputs.items() if net not in constants]
        if len(free) != 1 or None in inputs.values():
            return None
        values = {pin: constants.get(net, 0) for pin, net in inputs.items()}
        outputs = []
        for level in (0, 1):
            values[free[0]] = level
            outputs.append(function(values))
        return inputs[free[0]] if outputs[0] != outputs[1] else None

    # Source of a net through buffers, inverters and tied-gate repeaters
    def source(net):
        for _ in range(100):
            instance, pin = driver(net)
            if instance in (None, "PIN"):
                return instance, pin
            if components[instance][0].startswith(("BUF", "HB", "INV")):
                net = net_of.get((instance, "A"))
                continue
            net = repeater_input(instance)
            if net is None:
                return instance, pin
        return None, None

    # Clock port of a clock pin, through clock gates and buffers
    domains = {}

    def domain(instance):
        if instance not in domains:
            net = net_of.get((instance, "CLK"))
            domains[instance] = None
            for _ in range(100):
                cell, pin = driver(net)
                if cell == "PIN":
                    domains[instance] = pin
                    break
                if cell is None or not components[cell][0].startswith(("ICG", "BUF")):
                    break
                net = net_of.get((cell, "CLK" if components[cell][0].startswith("ICG") else "A"))
        return domains[instance]

    # Links, lockups and chain ends in the layout
    broken = []
    unlatched = []
    spare_changes = []
    changes = 0
    latches = 0
    sync_ends = []
    for chain, elements in sorted(chains.items()):
        # A traced list gives the output's polarity on the out line
        if elements[0] != ("in", "-", f"scan_in[{chain}]") or elements[-1][0] != "out" \
                or elements[-1][2] != f"scan_out[{chain}]" or elements[-1][1] not in ("-", "true", "inverted"):
            broken.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        expected = ("PIN", f"scan_in[{chain}]")
        launch = None
        latch = None
        for kind, _, name in elements[1:]:
            if kind == "out":
                net = net_of.get(("PIN", name))
            elif name not in components:
                broken.append(f"{name} of chain {chain} not in the layout")
                break
            else:
                net = net_of.get((name, "SI" if kind == "flop" else "D"))
            found = source(net)
            if found != expected:
                broken.append(f"chain {chain}: {name} fed by {found[0]} {found[1]}, not {expected[0]} {expected[1]}")
            if kind == "lockup":
                latches += 1
                latch = name
            elif kind == "flop":
                here = domain(name)
                if here not in ("clk", "cfg_clk"):
                    broken.append(f"chain {chain}: {name} clocked from {here}")
                if launch is not None and here != domain(launch):
                    changes += 1
                    if latch is None or not components[latch][0].startswith("DLL") or domain(latch) != domain(launch):
                        # The clusters hold no latch, so a spare flop that a
                        # change has put to use crosses without one, its hold
                        # timed by scan timing
                        if used_spare(launch) or used_spare(name):
                            spare_changes.append(f"{launch} to {name}")
                        else:
                            unlatched.append(f"{launch} to {name}")
                latch = None
                launch = name
            expected = (name, "QN" if kind == "flop" else "Q")
        if launch and re.search(SYNC_FIRST, launch):
            sync_ends.append(f"chain {chain} on {launch}")
    check(not broken, f"chains connected from scan_in to scan_out in the layout ({len(broken)} faults"
                      f"{': ' + broken[0] if broken else ''})")
    check(not unlatched, f"{changes} clock domain changes, each through a lockup latch on the launching clock "
                         f"or at a spare flop that a change put to use ({latches} latches, {len(spare_changes)} "
                         f"at used spare flops, {len(unlatched)} changes without"
                         f"{': ' + unlatched[0] if unlatched else ''})")
    check(not sync_ends, f"no chain ends on a synchronizer first stage "
                         f"({len(sync_ends)} found{': ' + sync_ends[0] if sync_ends else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="chain list (default: reports/scan_chains.txt beside the DEF)")
    parser.add_argument("--spares", help="spare list (default: 3_place_spares.csv beside the DEF)")
    arguments = parser.parse_args()

    # Read the views
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    print("check: reading LEF, DEF and netlist")
    sizes, directions = read_lefs(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                                  + glob.glob(os.path.join(platform, "fake*.lef")))
    design = read_def(arguments.layout)
    dbu = design["dbu"]
    components = design["components"]
    macros = {name: value for name, value in components.items() if value[0].startswith("fake")}

    # Outline
    die_x0, die_y0, die_x1, die_y1 = [n / dbu for n in design["die"]]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    check(abs(die_width / die_height - ASPECT) < 0.01,
          f"outline {die_width:.3f} x {die_height:.3f} um is {die_width / die_height:.3f}:1")

    # Core from the rows, which the macros cut
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_x1 = max(row[0] + row[3] * row[5] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Utilization of the synthesized netlist
    cell_area = 0.0
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
            if match and match.group(1) in sizes and not match.group(1).startswith("fake"):
                width, height = sizes[match.group(1)]
                cell_area += width * height
    macro_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in macros.values())
    utilization = (cell_area + macro_area) / core_area
    check(abs(utilization - UTILIZATION) < 0.005,
          f"utilization at synthesis {100 * utilization:.1f}% ({cell_area:.0f} um2 cells, "
          f"{macro_area:.0f} um2 macros, {core_area:.0f} um2 core)")

    # Macros: count, edges, orientation and keep-outs
    check(len(macros) == 10, f"{len(macros)} macros")
    boxes = {}
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient, master)
    for name, (x0, y0, x1, y1, orient, master) in sorted(boxes.items()):
        edge = "north" if abs(core_y1 - y1) < FLUSH else "south" if abs(y0 - core_y0) < FLUSH else None
        check(edge is not None, f"{name} flush with the north or south core edge")
        if edge:
            check(orient in MIRRORED[edge], f"{name} {orient} on the {edge} edge, read data next to the corridor")

        # Pins face the channel on the west in N and FS, on the east in FN and S
        facing_west = orient in ("N", "FS")
        limit = ROW_CHANNEL if "64x256" in master else BAND_CHANNEL
        if facing_west:
            obstacles = [box[2] for other, box in boxes.items()
                         if other != name and box[2] <= x0 and box[1] < y1 and box[3] > y0]
            channel = x0 - max(obstacles + [core_x0])
        else:
            obstacles = [box[0] for other, box in boxes.items()
                         if other != name and box[0] >= x1 and box[1] < y1 and box[3] > y0]
            channel = min(obstacles + [core_x1]) - x1
        check(channel >= limit, f"{name} pins face a {channel:.1f} um channel (at least {limit:.0f})")

    # No standard cell inside a macro or its keep-out
    crowded = []
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cx0, cy0 = x / dbu, y / dbu
        for macro, (x0, y0, x1, y1, _, _) in boxes.items():
            if cx0 < x1 + 2.0 and cx0 + width > x0 - 2.0 and cy0 < y1 + 0.5 and cy0 + height > y0 - 0.5:
                crowded.append(f"{name} at {macro}")
                break
    check(not crowded, f"no cell in a macro keep-out ({len(crowded)} found{': ' + crowded[0] if crowded else ''})")

    # Pin sides and layers
    middle = (die_y0 + die_y1) / 2
    misplaced = []
    for port, (layer, place) in sorted(design["pins"].items()):
        if port in ("VDD", "VSS"):
            continue
        if place is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        if re.fullmatch(r"pix_.*", port):
            good = abs(x - die_x0) < 1 and abs(y - middle) < 0.15 * die_height and layer == "M4"
        elif re.fullmatch(r"dep_.*", port):
            good = abs(x - die_x1) < 1 and abs(y - middle) < 0.15 * die_height and layer == "M4"
        elif re.fullmatch(NORTH_PORTS, re.sub(r"\[\d+\]$", "", port)):
            good = abs(y - die_y1) < 1 and layer == "M5"
        elif re.fullmatch(r"scan_.*", port):
            good = abs(y - die_y0) < 1 and layer == "M5"
        else:
            good = False
        if not good:
            misplaced.append(f"{port} at {x:.2f} {y:.2f} on {layer}")
    check(not misplaced, f"pins on their sides ({len(misplaced)} off{': ' + misplaced[0] if misplaced else ''})")

    # Routing layers of the flow and of the supply wiring
    with open(arguments.settings) as settings:
        text = settings.read()
    signal = re.search(r"set signal_layers (M\d)-(M\d)", text)
    check(signal and signal.groups() == ("M2", "M7"), "flow routes signals on M2 to M7")
    strays = []
    for net, layer, width, shape, points in design["special"]:
        if layer in POWER_LAYERS or layer in RAIL_LAYERS and width <= 0.018 * dbu:
            continue
        xs = [int(p[0]) / dbu for p in points if p[0] != "*"]
        ys = [int(p[1]) / dbu for p in points if p[1] != "*"]

        # Patches that fill out the via stacks are short
        if shape == "DRCFILL" and max(xs) - min(xs) + max(ys) - min(ys) < 1.0:
            continue
        # The grid tool ends a macro's stubs on its own grid, up to 72 nm past the edge
        inside = any(x0 - 0.1 <= min(xs) and max(xs) <= x1 + 0.1 and y0 - 0.1 <= min(ys) and max(ys) <= y1 + 0.1
                     for x0, y0, x1, y1, _, _ in boxes.values())
        if not inside:
            strays.append(f"{net} on {layer} at {xs[0]:.2f} {ys[0]:.2f}")
    check(not strays, f"supply straps on M8 and M9, rails on M1 and M2, macro stubs inside macros "
                      f"({len(strays)} stray{': ' + strays[0] if strays else ''})")

    # Scan flops in place, their enables on scan_en
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                drivers[net] = ("PIN", pin)
            elif directions.get((components.get(instance, ("",))[0], pin)) == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # Follow the buffers that placement adds back to the port
    depths = []

    def reaches_scan_enable(net):
        for depth in range(1000):
            instance, pin = drivers.get(net, (None, None))
            if instance == "PIN":
                depths.append(depth)
                return pin == "scan_en"
            if instance is None or not components[instance][0].startswith("BUF"):
                return False
            net = net_of.get((instance, "A"))
        return False

    # Spare cells of the list, left out of the flop and gate counts
    # A change takes the spares that it uses off the list, and they count as
    # design cells from then on.
    spare_path = arguments.spares or os.path.join(os.path.dirname(arguments.layout), "3_place_spares.csv")
    listed = {}
    if not os.path.exists(spare_path):
        check(False, f"spare list {spare_path} found")
    else:
        try:
            listed = read_spare_list(spare_path)
        except ValueError as error:
            check(False, f"spare list readable ({error})")
    spares = {name: components[name][0] for name in listed if name in components}
    used = sorted(name for name in components if name.startswith("spare_") and name not in listed)
    used_flops = [name for name in used if components[name][0].startswith("SDFH")]
    print(f"check: {len(used)} spare_ cells put to use and counted as design cells, "
          f"{len(used_flops)} of them scan flops{': ' + ', '.join(used_flops) if used_flops else ''}")
    check_spares(spare_path, listed, spares, components, design["nets"], directions, net_of)

    flops = [(name, value[0]) for name, value in components.items()
             if re.match(r"(S?DFF|SDF|DFF)", value[0]) and name not in spares]
    plain = [name for name, master in flops if not master.startswith("SDFH")]
    asynchronous = [name for name, master in flops if master.startswith("DFFASRHQN")]
    check(all("release_q" in name for name in asynchronous),
          f"{len(asynchronous)} asynchronous flops, all in reset synchronizers")
    check(len(plain) == len(asynchronous),
          f"{len(flops) - len(plain)} of {len(flops)} flops, spares apart, are scan flops "
          f"({len(plain) - len(asynchronous)} others left{': ' + next(iter(set(plain) - set(asynchronous)), '') if len(plain) > len(asynchronous) else ''})")
    gates = [name for name, value in components.items() if value[0].startswith("ICG") and name not in spares]
    loose = [name for name, master in flops if master.startswith("SDFH")
             and not reaches_scan_enable(net_of.get((name, "SE")))]
    loose += [name for name in gates if not reaches_scan_enable(net_of.get((name, "SE")))]
    check(not loose, f"SE of every scan flop and clock gate on scan_en "
                     f"({len(loose)} off{': ' + loose[0] if loose else ''}, "
                     f"up to {max(depths, default=0)} buffers deep)")

    # Scan chains
    check_chains(arguments.chains or os.path.join(os.path.dirname(arguments.layout), "reports", "scan_chains.txt"),
                 components, set(spares), design["nets"], directions, net_of)

    print(f"check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
