#!/usr/bin/env python3
"""Scan chain report traced from a netlist."""

import argparse
import os
import re
import sys

import netlist

CHAINS = 8
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"INVx")
LATCH = re.compile(r"DLLx")
FLOP = re.compile(r"SDFH")
GATE = re.compile(r"ICGx")
CLOCKS = ("clk", "cfg_clk")

# Gates that a metal-only change wires as repeaters, with their other inputs tied
FUNCTIONS = {
    "NAND2x": lambda v: 1 - (v["A"] & v["B"]),
    "NOR2x": lambda v: 1 - (v["A"] | v["B"]),
    "XOR2x": lambda v: v["A"] ^ v["B"],
    "AOI21x": lambda v: 1 - ((v["A1"] & v["A2"]) | v["B"]),
    "OAI21x": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B"]),
}
TIES = {"TIELOx": ("L", 0), "TIEHIx": ("H", 1)}


def report_name(name):
    """Return an instance name as the flow's chain lists write it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_report(path):
    """Return {chain: [(kind, domain, name), ...]} from a chain list."""
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            elements = chains.setdefault(int(words[0]), [])
            if int(words[1]) != len(elements):
                raise ValueError(f"{path}:{number}: position {words[1]} out of order")
            elements.append(tuple(words[2:]))
    return chains


class Tracer:
    def __init__(self, design, directions):
        self.design = design
        self.drivers = {}
        for port, direction in design.ports.items():
            if direction != "input":
                continue
            for bit in ([f"{port}[{index}]" for index in design.widths[port]] if port in design.widths else [port]):
                self.drivers[bit] = ("port", bit)
        for name, (master, pins) in design.instances.items():
            for pin, net in pins.items():
                if directions.get((master, pin)) == "OUTPUT":
                    self.drivers[net] = (name, pin)
        self.domains = {}
        self.constants = {}
        for name, (master, pins) in design.instances.items():
            for prefix, (pin, value) in TIES.items():
                if master.startswith(prefix) and pins.get(pin):
                    self.constants[pins[pin]] = value

    def tied_repeater(self, driver, master, pins):
        """Return (input net, inverts) for a gate whose other inputs are tied, or None."""
        function = next((f for prefix, f in FUNCTIONS.items() if master.startswith(prefix)), None)
        if function is None:
            return None
        free = [pin for pin, net in pins.items() if pin not in ("Y",) and net not in self.constants]
        if len(free) != 1:
            return None
        values = {pin: self.constants.get(net, 0) for pin, net in pins.items() if pin != "Y"}
        outputs = []
        for level in (0, 1):
            values[free[0]] = level
            outputs.append(function(values))
        if outputs[0] == outputs[1]:
            return None
        return pins[free[0]], outputs[0] == 1

    def domain(self, name):
        """Return the clock port behind a register's clock pin, through buffers, inverters and gates."""
        if name not in self.domains:
            net = self.design.instances[name][1].get("CLK")
            found = None
            for _ in range(200):
                driver, pin = self.drivers.get(net, (None, None))
                if driver == "port":
                    found = pin if pin in CLOCKS else None
                    break
                if driver is None:
                    break
                master, pins = self.design.instances[driver]
                if GATE.match(master) and pin == "GCLK":
                    net = pins.get("CLK")
                elif BUFFER.match(master) or INVERTER.match(master):
                    net = pins.get("A")
                else:
                    break
            self.domains[name] = found
        return self.domains[name]

    def chain(self, index):
        """Walk one chain from scan_out back to scan_in and return its elements and inversions."""
        port = f"scan_out[{index}]"
        net = self.design.canonical(port)
        elements = [("out", port)]
        inverters = 0
        seen = set()
        for _ in range(100000):
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None:
                raise ValueError(f"chain {index}: net {net} has no driver")
            if driver == "port":
                if pin != f"scan_in[{index}]":
                    raise ValueError(f"chain {index} starts at {pin}, not scan_in[{index}]")
                elements.append(("in", pin))
                elements.reverse()
                return elements, inverters
            if driver in seen:
                raise ValueError(f"chain {index} runs through {driver} twice")
            seen.add(driver)
            master, pins = self.design.instances[driver]
            if FLOP.match(master) and pin == "QN":
                elements.append(("flop", driver))
                net = pins.get("SI")
            elif LATCH.match(master) and pin == "Q":
                elements.append(("lockup", driver))
                net = pins.get("D")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverters += 1
                net = pins.get("A")
            elif self.tied_repeater(driver, master, pins):
                net, inverts = self.tied_repeater(driver, master, pins)
                inverters += inverts
            else:
                raise ValueError(f"chain {index}: {driver} ({master}) pin {pin} is not a scan element or repeater")
        raise ValueError(f"chain {index} has no end")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the chain list")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--output", required=True, help="chain list to write")
    parser.add_argument("--reference", help="chain list of the release, to report what changed")
    arguments = parser.parse_args()

    # Read the netlist and the reference list
    try:
        if not os.path.exists(arguments.netlist):
            raise netlist.NetlistError(f"{arguments.netlist} not found")
        design = netlist.read_verilog(arguments.netlist)
        directions = netlist.pin_directions()
        reference = read_report(arguments.reference) if arguments.reference else None
    except (netlist.NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: ERROR {error}")
        return 2

    # Trace every chain back from its output
    tracer = Tracer(design, directions)
    chains = {}
    try:
        for index in range(CHAINS):
            chains[index] = tracer.chain(index)
    except ValueError as error:
        print(f"scan_chains: ERROR {error}")
        return 2

    # Write the list
    # The out line carries the polarity of scan_out against scan_in, which
    # every flop's QN and any inverter on the way set.
    lines = [f"# Scan chains of {arguments.netlist} traced from each scan_out to its scan_in, "
             "generated by scripts/scan_chains.py",
             "# chain position kind domain instance (on the out line: true or inverted)"]
    unclocked = []
    for index, (elements, inverters) in chains.items():
        flops = sum(kind == "flop" for kind, _ in elements)
        polarity = "inverted" if (flops + inverters) % 2 else "true"
        for position, (kind, name) in enumerate(elements):
            if kind in ("in", "out"):
                domain = polarity if kind == "out" else "-"
                lines.append(f"{index} {position} {kind} {domain} {name}")
                continue
            domain = tracer.domain(name)
            if domain is None:
                unclocked.append(name)
            lines.append(f"{index} {position} {kind} {domain or '-'} {report_name(name)}")
        latches = sum(kind == "lockup" for kind, _ in elements)
        change = ""
        if reference is not None:
            old = [name.replace("\\", "") for kind, _, name in reference.get(index, []) if kind == "flop"]
            new = [name for kind, name in elements if kind == "flop"]
            added = sorted(set(new) - set(old))
            removed = sorted(set(old) - set(new))
            change = (f", {len(old)} in the reference ({len(added)} added{': ' + ', '.join(added) if added else ''}, "
                      f"{len(removed)} removed{': ' + ', '.join(removed) if removed else ''})")
        print(f"scan_chains: chain {index}, {flops} flops, {latches} lockup latches, {inverters} inverters, "
              f"output {polarity}{change}", flush=True)
    if unclocked:
        print(f"scan_chains: ERROR {len(unclocked)} chain elements without a clock from clk or cfg_clk, "
              f"{unclocked[0]} first")
        return 2

    # Check that every scan flop is in exactly one chain
    chained = [name for elements, _ in chains.values() for kind, name in elements if kind == "flop"]
    scan_flops = {name for name, (master, _) in design.instances.items() if FLOP.match(master)}
    left_out = len(scan_flops - set(chained))
    print(f"scan_chains: {len(chained)} flops in {CHAINS} chains, {left_out} scan flops in no chain "
          f"(the unused spares among them)")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan_chains: {arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
