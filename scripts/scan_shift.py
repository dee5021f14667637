#!/usr/bin/env python3
"""Scan shift simulation of a netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

import netlist

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
SPARE_CLUSTER = re.compile(r"spare_(\d+_\d+)_")
CLOCK_TO_Q_NS = 0.02


def fail(message):
    print(f"scan_shift: ERROR {message}", flush=True)
    return 2


def read_chains(path):
    """Return {chain: [(kind, domain, instance), ...]} from the stitcher's chain list."""
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, kind, domain, name = words
            elements = chains.setdefault(int(chain), [])
            if int(position) != len(elements):
                raise ValueError(f"{path}:{number}: position {position} out of order")
            elements.append((kind, domain, name))
    return chains


def verilog_name(name):
    return name.replace("\\", "")


def polarities(chains):
    """Return each chain's scan_out polarity, from its out line or else from its flop count."""
    # Every flop's QN inverts. A list traced from a netlist gives the polarity
    # on its out line, because an inverter on the way also counts.
    found = {}
    for chain, elements in chains.items():
        kind, domain, _ = elements[-1]
        flops = sum(kind == "flop" for kind, _, _ in elements)
        if kind != "out":
            raise ValueError(f"chain {chain} does not end on its scan_out")
        if domain not in ("-", "true", "inverted"):
            raise ValueError(f"chain {chain}: polarity '{domain}' on the out line is neither true nor inverted")
        found[chain] = flops % 2 if domain == "-" else int(domain == "inverted")
    return found


def spare_faults(design, chained, listed):
    """Return the listed spare scan flops and the faults that put one into a chain."""
    uses = {}
    for port in design.ports:
        for bit in ([f"{port}[{index}]" for index in design.widths[port]] if port in design.widths else [port]):
            uses[bit] = uses.get(bit, 0) + 1
    for master, pins in design.instances.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    spares = sorted(name for name in listed if design.instances[name][0].startswith("SDFH"))
    faults = [f"{name} in the chain list" for name in spares if name in chained]
    for name in spares:
        pins = design.instances[name][1]
        cluster = SPARE_CLUSTER.match(name)
        low = f"spare_{cluster.group(1)}_low" if cluster else "a cluster tie-low net"
        if pins.get("SI") != low:
            faults.append(f"{name}/SI on {pins.get('SI', 'no net')}, not {low}")
        if "QN" in pins and uses.get(pins["QN"], 0) > 1:
            faults.append(f"{name}/QN drives {pins['QN']}")
    return spares, faults


def cut_chain(text, elements):
    """Reconnect the SI of the middle flop of a chain to the flop two places ahead, skipping one flop."""
    flops = [name for kind, _, name in elements if kind == "flop"]
    middle = len(flops) // 2
    target, source = flops[middle], flops[middle - 2]
    statements = {}
    for name in (target, source):
        match = re.search(r"\\" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise ValueError(f"no instance {name} in the netlist")
        statements[name] = match
    output = re.search(r"\.QN\(([^()]*)\)", statements[source].group(1))
    body = statements[target].group(1)
    cut = re.sub(r"\.SI\(([^()]*)\)", f".SI({output.group(1)})", body)
    if cut == body:
        raise ValueError(f"{target} has no SI connection to move")
    start, end = statements[target].span(1)
    return text[:start] + cut + text[end:], target, source


def main():
    parser = argparse.ArgumentParser(
        description="Icarus simulation of a shift through every scan chain of a netlist",
        usage="%(prog)s --spares FILE [--chains FILE] [--work DIR] [--selftest] NETLIST")
    parser.add_argument("netlist", help="Verilog netlist or .odb")
    parser.add_argument("--chains", help="chain list (default: reports/scan_chains.txt beside the netlist)")
    parser.add_argument("--spares", required=True, help="spare list of the netlist")
    parser.add_argument("--work", help="scratch directory (default: scan_shift/ beside the netlist)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true",
                        help="skip one flop of chain 0 in a copy of the netlist first, which must fail")
    arguments = parser.parse_args()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    models = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    macros = sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
    if len(models) < 5 or not macros:
        return fail(f"cell models under {CELL_MODELS} or macro models under macros/ missing")
    if not os.path.exists(arguments.netlist):
        return fail(f"{arguments.netlist} not found")
    folder = os.path.dirname(os.path.abspath(arguments.netlist))
    chain_file = arguments.chains or os.path.join(folder, "reports", "scan_chains.txt")
    work = os.path.abspath(arguments.work or os.path.join(folder, "scan_shift"))
    os.makedirs(work, exist_ok=True)

    # Read the chains
    if not os.path.exists(chain_file):
        return fail(f"{chain_file} not found")
    try:
        chains = read_chains(chain_file)
        if sorted(chains) != list(range(CHAINS)):
            raise ValueError(f"{chain_file} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        parities = polarities(chains)
    except ValueError as error:
        return fail(str(error))
    lengths = {chain: sum(kind == "flop" for kind, _, _ in elements) for chain, elements in chains.items()}
    print(f"scan_shift: {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops "
          f"from {chain_file}", flush=True)

    # Write the netlist of a database
    if arguments.netlist.endswith(".odb"):
        print(f"scan_shift: writing the netlist of {arguments.netlist} with openroad", flush=True)
        try:
            arguments.netlist = netlist.odb_to_verilog(arguments.netlist, work)
        except netlist.NetlistError as error:
            return fail(str(error))

    # Map the threshold flavours to the RVT models
    # The kit ships Verilog models of the RVT cells only, and the flavours share
    # their function, so the netlist is renamed in a copy.
    with open(arguments.netlist) as source:
        text = source.read()
    if not re.search(r"^\s*module\s+qpd_top\b", text, re.M):
        return fail(f"no module qpd_top in {arguments.netlist}")
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    text, physical = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", "", text, flags=re.M)
    print(f"scan_shift: {renamed} cell references mapped to the RVT models, {physical} physical cells left out",
          flush=True)

    # Check the chain list against the netlist, listed spare flops apart
    # A spare flop that a change has put to use is a design flop and must
    # be in a chain.
    try:
        design = netlist.read_verilog(arguments.netlist)
        listed, used = netlist.split_spares(design, netlist.read_spares(arguments.spares))
    except netlist.NetlistError as error:
        return fail(str(error))
    used_flops = [name for name in used if design.instances[name][0].startswith("SDFH")]
    print(f"scan_shift: {len(listed)} spare cells in {arguments.spares}, {len(used)} spare_ cells put to use, "
          f"{len(used_flops)} of them scan flops{': ' + ', '.join(used_flops) if used_flops else ''}", flush=True)
    chained = {verilog_name(name) for elements in chains.values() for kind, _, name in elements if kind == "flop"}
    spares, faults = spare_faults(design, chained, listed)
    if faults:
        print(f"scan_shift: FAIL {len(faults)} faults on {len(spares)} spare scan flops, which belong to no chain")
        print("\n".join(f"scan_shift:   {fault}" for fault in faults[:10]))
        return 1
    print(f"scan_shift: {len(spares)} spare scan flops in no chain, SI on their cluster's tie-low net, "
          f"QN unconnected", flush=True)
    scan_flops = {name for name, (master, _) in design.instances.items()
                  if master.startswith("SDFH") and name not in listed}
    missing = sorted(scan_flops - chained)
    strange = sorted(chained - scan_flops)
    if missing or strange or len(scan_flops) != sum(lengths.values()):
        print(f"scan_shift: FAIL {len(scan_flops)} scan flops in the netlist, {sum(lengths.values())} in the chains, "
              f"{len(missing)} in no chain, {len(strange)} listed and not in the netlist"
              f"{': ' + (missing + strange)[0] if missing or strange else ''}")
        return 1
    print(f"scan_shift: {len(scan_flops)} scan flops in the netlist, listed spares apart, all in the chain list",
          flush=True)
    if arguments.selftest:
        try:
            text, target, source = cut_chain(text, chains[0])
        except ValueError as error:
            return fail(f"selftest: {error}")
        print(f"scan_shift: selftest, SI of {verilog_name(target)} moved to QN of {verilog_name(source)}")
    netlist_copy = os.path.join(work, "netlist_rvt.v")
    with open(netlist_copy, "w") as copy:
        copy.write(f"// Generated by scripts/scan_shift.py from {arguments.netlist}\n")
        copy.write(text)

    # Delay the flop and latch outputs
    # With zero-delay models a flop behind a deeper clock branch can take its
    # neighbour's new value on the same edge, so the copies get a clock-to-Q.
    sequential = os.path.join(work, "cells_seq_delayed.v")
    plain = []
    for model in models:
        if "_SEQ_" not in model:
            plain.append(model)
            continue
        with open(model) as source:
            cells = source.read()
        cells, delayed = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)",
                                 rf"buf #{CLOCK_TO_Q_NS} (\1, \2)", cells)
        if delayed < 20:
            return fail(f"only {delayed} flop and latch outputs delayed in {model}")
        with open(sequential, "w") as copy:
            copy.write(f"// Generated by scripts/scan_shift.py from {model}, with a clock-to-Q delay\n")
            copy.write(cells)
    models = plain + [sequential]

    # Write a pseudo-random pattern for each chain, longer than the chain
    cycles = max(lengths.values()) + 256
    streams = {}
    for chain in chains:
        generator = random.Random(1000 + chain)
        streams[chain] = [generator.getrandbits(1) for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.txt")
    with open(pattern_file, "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Compile
    bench = os.path.join(ROOT, "scripts", "scan_shift_tb.v")
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, netlist_copy] + models + macros
    print("scan_shift: compiling with iverilog", flush=True)
    start = time.monotonic()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"compile ran past {arguments.timeout} s")
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if compiled.returncode != 0 or errors:
        print("\n".join(errors[:20] or (compiled.stdout + compiled.stderr).splitlines()[-20:]))
        return fail("compile failed")
    print(f"scan_shift: compile took {time.monotonic() - start:.0f} s", flush=True)

    # Simulate
    print(f"scan_shift: shifting {cycles} cycles", flush=True)
    start = time.monotonic()
    samples = os.path.join(work, "scan_out.txt")
    if os.path.exists(samples):
        os.remove(samples)
    done = False
    with open(os.path.join(work, "sim.log"), "w") as log:
        simulation = subprocess.Popen(["vvp", "-n", image, f"+pattern={pattern_file}", f"+cycles={cycles}",
                                       f"+log={samples}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      text=True, cwd=work)
        try:
            for line in simulation.stdout:
                log.write(line)
                if line.startswith("scan_shift:"):
                    print(line.rstrip(), flush=True)
                done = done or line.startswith("scan_shift: DONE")
            simulation.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            simulation.kill()
            return fail(f"simulation ran past {arguments.timeout} s")
    if simulation.returncode != 0 or not done or not os.path.exists(samples):
        return fail(f"simulation ended early (exit {simulation.returncode}), see {work}/sim.log")
    print(f"scan_shift: simulation took {time.monotonic() - start:.0f} s", flush=True)

    # Compare each scan_out with its scan_in after the chain's length and polarity
    outputs = {chain: [] for chain in chains}
    with open(samples) as text:
        for number, line in enumerate(text):
            words = line.split()
            if len(words) != 2 or int(words[0]) != number or len(words[1]) != CHAINS:
                return fail(f"{samples}:{number + 1}: cannot read '{line.strip()}'")
            for chain in chains:
                outputs[chain].append(words[1][CHAINS - 1 - chain])
    if len(outputs[0]) != cycles:
        return fail(f"{samples} holds {len(outputs[0])} of {cycles} cycles")
    failures = 0
    for chain in sorted(chains):
        length = lengths[chain]
        parity = parities[chain]
        seen = outputs[chain][length:]
        expected = [str(bit ^ parity) for bit in streams[chain][:cycles - length]]
        unknown = sum(value not in "01" for value in seen)
        wrong = sum(value in "01" and value != want for value, want in zip(seen, expected))
        verdict = "ok" if not unknown and not wrong else "FAIL"
        print(f"scan_shift: chain {chain}, {length} flops, output {'inverted' if parity else 'true'}, "
              f"{len(seen)} bits compared, {wrong} wrong, "
              f"{unknown} unknown: {verdict}", flush=True)
        if verdict == "ok":
            continue
        failures += 1

        # Find the length and parity that the chain does shift with
        found = None
        for delay in range(cycles - 64):
            pairs = [(value, bit) for value, bit in zip(outputs[chain][delay:], streams[chain]) if value in "01"]
            for inverted in (0, 1):
                if len(pairs) >= 64 and all(value == str(bit ^ inverted) for value, bit in pairs):
                    found = (delay, inverted)
                    break
            if found:
                break
        if found:
            print(f"scan_shift: chain {chain} shifts through {found[0]} flops with its output "
                  f"{'inverted' if found[1] else 'true'}, not {length} flops {'inverted' if parity else 'true'}")
        else:
            print(f"scan_shift: chain {chain} returns no shifted copy of its pattern")
    print(f"scan_shift: {CHAINS - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
