#!/usr/bin/env python3
"""Clock gating share of the flip-flops."""

import argparse
import collections
import re
import sys

import netlist

FLOP = re.compile(r"(ASYNC_)?(DFF|SDF)")
MINIMUM = 0.90
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+")
SPARE_CLUSTER = re.compile(r"spare_(\d+_\d+)_")


def prefix(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops whose clock comes from an ICG")
    parser.add_argument("design", help="flat Verilog netlist or .odb")
    parser.add_argument("--spares", required=True, help="spare list of the netlist (6_final_spares.csv)")
    arguments = parser.parse_args()

    # Read the design, the spare list and the pin directions
    try:
        design = netlist.read(arguments.design)
        listed, used = netlist.split_spares(design, netlist.read_spares(arguments.spares))
        directions = netlist.pin_directions()
    except netlist.NetlistError as error:
        print(f"gating: ERROR {error}")
        return 2
    used_flops = [name for name in used if FLOP.match(design.instances[name][0])]
    print(f"gating: {len(listed)} spare cells in {arguments.spares}, {len(used)} spare_ cells put to use "
          f"and counted as design cells ({len(used_flops)} flip-flops{': ' + ', '.join(used_flops) if used_flops else ''})")

    # Map every net to its driver
    print("gating: finding the drivers", flush=True)
    drivers = {}
    for port, direction in design.ports.items():
        for bit in ([f"{port}[{i}]" for i in design.widths[port]] if port in design.widths else [port]):
            if direction == "input":
                drivers[bit] = ("port", bit)
    unknown = set()
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin), directions.get((master, re.sub(r"\[\d+\]$", "", pin))))
            if direction is None:
                unknown.add(master)
            elif direction == "OUTPUT":
                drivers[net] = (name, pin)
    if unknown:
        print(f"gating: ERROR no LEF pin data for {', '.join(sorted(unknown)[:5])}")
        return 2

    # Leave out the listed spare flops and gates, once their clock pins are seen tied low
    spares = sorted(name for name in listed
                    if FLOP.match(design.instances[name][0]) or GATE.fullmatch(design.instances[name][0]))
    clocked = []
    for name in spares:
        cluster = SPARE_CLUSTER.match(name)
        net = design.instances[name][1].get("CLK")
        tie = drivers.get(net, ("port", None))[0]
        if not cluster or net != f"spare_{cluster.group(1)}_low" or tie == "port" \
                or not design.instances[tie][0].startswith("TIELO"):
            clocked.append(f"{name} clock from {net or 'no net'}")
    spare_flops = sum(1 for name in spares if FLOP.match(design.instances[name][0]))
    print(f"gating: {spare_flops} spare flip-flops and {len(spares) - spare_flops} spare clock gates left out, "
          f"{len(spares) - len(clocked)} of them with the clock pin on their cluster's tie-low net")
    if clocked:
        print(f"gating: FAIL {len(clocked)} spare cells are clocked: {', '.join(clocked[:5])}")
        return 1

    flops = sorted(name for name, (master, _) in design.instances.items()
                   if FLOP.match(master) and name not in listed)
    if not flops:
        print("gating: ERROR no flip-flops found")
        return 2
    if not all("CLK" in design.instances[name][1] for name in flops):
        print("gating: ERROR a flip-flop has no CLK connection")
        return 2

    # Trace each clock pin back through repeaters
    def trace(net):
        for depth in range(1000):
            driver = drivers.get(net)
            if driver is None:
                return None, f"undriven net {net}", depth
            instance, pin = driver
            if instance == "port":
                return None, pin, depth
            master, pins = design.instances[instance]
            if GATE.fullmatch(master) and pin == "GCLK":
                return instance, None, depth
            if REPEATER.match(master) and "A" in pins:
                net = pins["A"]
                continue
            return None, f"{master} {instance}", depth
        return None, f"repeater loop at {net}", depth

    print(f"gating: tracing the clocks of {len(flops)} flip-flops", flush=True)
    ungated = collections.defaultdict(list)
    gates = set()
    deepest = 0
    for name in flops:
        gate, root, depth = trace(design.instances[name][1]["CLK"])
        deepest = max(deepest, depth)
        if gate:
            gates.add(gate)
        else:
            ungated[(prefix(name), root)].append(name)

    # Report
    count = sum(len(names) for names in ungated.values())
    share = 1 - count / len(flops)
    latches = sum(1 for master, _ in design.instances.values() if re.match(r"D[HL]Lx", master))
    print(f"gating: {len(flops) - count} of {len(flops)} flip-flops, spares left out, behind {len(gates)} clock gates, "
          f"up to {deepest} repeaters deep ({latches} latches not counted)")
    if ungated:
        print("gating: ungated flip-flops by module prefix")
        for (module, root), names in sorted(ungated.items(), key=lambda item: -len(item[1])):
            print(f"  {len(names):6d}  {module:24s} clock from {root}  (e.g. {names[0]})")
    verdict = share >= MINIMUM
    print(f"gating: {'PASS' if verdict else 'FAIL'} {100 * share:.2f}% of the design's flip-flops gated, spares left out "
          f"(at least {100 * MINIMUM:.0f}%)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
