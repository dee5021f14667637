#!/usr/bin/env python3
"""Standard-cell power of the testbench's workloads."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from netlist import NetlistError, pin_directions, read_spares, read_verilog, split_spares

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WORKLOADS = ("workload", "idle", "autofocus")
LIMITS = {"idle": 0.15, "autofocus": 0.50}
MIN_ANNOTATED = 0.95
SPARE_DYNAMIC_W = 1e-9
SCOPE = "power_bench/bench/dut"

UNIT = re.compile(r"(g_lane\[\d+\]\.u_lane|u_\w+?)\.")
FLOP = re.compile(r"(ASYNC_)?(DFF|SDF)")
CLOCK_TREE = re.compile(r"(clkbuf|clkload|delaybuf|clksplit|clkleaf|clkpad|clknear|portclk)")
CLOCK_NET = re.compile(r"^clknet_(leaf_)?[\d_]+")
ROW = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)$")
HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+)$")

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg open;
    always_latch if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None):
    """Run a tool into its log and return the output lines."""
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return lines


def settings():
    """Return the flavours and Liberty files named by the flow settings."""
    script = ("source flow/settings.tcl; puts $flavours; "
              "foreach vt $flavours {puts [cell_libs TT $vt]}; puts $macro_libs")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT,
                            env=dict(os.environ, FLOW_HOME=FLOW_HOME))
    if result.returncode != 0:
        raise Failure(f"flow/settings.tcl could not be read: {result.stderr.strip()}")
    lines = result.stdout.split("\n")
    flavours = lines[0].split()
    cells = " ".join(lines[1:1 + len(flavours)]).split()
    macros = lines[1 + len(flavours)].split()
    for path in cells + macros:
        if not os.path.exists(path):
            raise Failure(f"{path} not found")
    return flavours, cells


def rebase_saif(path, start_ps):
    """Move the durations of a SAIF file onto the window that it was dumped over."""
    # The writer counts toggles from $dumpvars but times from zero, with the
    # time before the dump added to T0. It also counts one toggle for every net
    # that is 1 when the dump starts, which is left in as it is small against
    # thousands of cycles.
    with open(path) as saif:
        text = saif.read()
    if not re.search(r"\(TIMESCALE 1ps\)", text):
        raise Failure(f"{path}: timescale is not 1 ps")
    start = round(start_ps)
    short = []

    def shift(match):
        if int(match.group(1)) < start:
            short.append(match.group(0))
        return f"(T0 {int(match.group(1)) - start})"

    text, found = re.subn(r"\(DURATION (\d+)\)", lambda match: f"(DURATION {int(match.group(1)) - start})", text)
    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if found != 1 or short:
        raise Failure(f"{path}: no DURATION, or {len(short)} nets with less T0 than the time before the window")
    with open(path, "w") as saif:
        saif.write(text)


def attribute(path, spare_list):
    """Return the breakdown group of every cell of the netlist, and the spare outputs that have no net."""
    # Spares that a change has put to use are off the list and are grouped
    # with the design's cells.
    try:
        design = read_verilog(path)
        spares, used = split_spares(design, read_spares(spare_list))
        directions = pin_directions()
    except NetlistError as error:
        raise Failure(str(error))
    print(f"power: {len(spares)} spare cells in {spare_list}, {len(used)} spare_ cells put to use and grouped "
          f"as design cells{': ' + ', '.join(used) if used else ''}", flush=True)
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    open_outputs = sum(1 for name in spares for (master, pin), direction in directions.items()
                       if master == design.instances[name][0] and direction == "OUTPUT"
                       and pin not in design.instances[name][1])
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin), directions.get((master, re.sub(r"\[\d+\]$", "", pin))))
            if direction is None:
                raise Failure(f"no LEF direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                drivers[net] = name
                outputs[name].append(net)
            elif pin not in ("SE", "SI"):
                loads[net].append(name)

    # Take the unit from the cell name, or from a flop's clock net
    units = {}
    for name, (master, pins) in design.instances.items():
        found = UNIT.match(name)
        if not found and FLOP.match(master):
            found = UNIT.match(CLOCK_NET.sub("", pins.get("CLK", "")) + ".")
        if found:
            units[name] = found.group(1)

    # Give the other cells the unit of most of their loads, then of their drivers
    def vote(pending, neighbours):
        while pending:
            decided = {}
            for name in pending:
                votes = collections.Counter(units[other] for other in neighbours(name) if other in units)
                if votes:
                    decided[name] = votes.most_common(1)[0][0]
            if not decided:
                break
            units.update(decided)
            pending = [name for name in pending if name not in decided]
        return pending

    def fanout(name):
        return [other for net in outputs[name] for other in loads[net]]

    def fanin(name):
        master, pins = design.instances[name]
        return [drivers[net] for pin, net in pins.items()
                if net in drivers and net not in outputs[name] and pin not in ("CLK", "SE", "SI")]

    pending = [name for name, (master, _) in design.instances.items()
               if name not in units and name not in spares and not FLOP.match(master)]
    pending = vote(pending, fanout)
    pending = vote([name for name in design.instances if name not in units and name not in spares], fanin)

    groups = {}
    for name, (master, _) in design.instances.items():
        if name in spares:
            groups[name] = "spare cells"
        elif master.startswith("fake"):
            groups[name] = "macros"
        elif master.startswith("ICG") or CLOCK_TREE.match(name):
            groups[name] = "clock tree"
        elif name.startswith("hold"):
            groups[name] = "hold buffers"
        else:
            groups[name] = units.get(name, "top level")
    print(f"power: {len(groups)} cells in {len(set(groups.values()))} groups, {len(pending)} of them only at the top level, "
          f"{len(spares)} spare cells with {open_outputs} outputs on no net", flush=True)
    return groups, open_outputs


def breakdown(path, groups, total):
    """Sum the instance report of one run by group and return {group: [internal, switching, leakage, total]}."""
    sums = collections.defaultdict(lambda: [0.0] * 4)
    sums["spare cells"] = [0.0] * 4
    busy_spares = []
    seen = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            row = ROW.match(line)
            if not row:
                if line.strip() and not HEADER.match(line):
                    raise Failure(f"{path}: line {number} is not understood: {line.strip()[:80]}")
                continue
            name = re.sub(r"\\(.)", r"\1", row.group(5))
            values = [float(row.group(index)) for index in range(1, 5)]
            if name not in groups:
                # Cells without pins were left out of the netlist copy
                if any(values):
                    raise Failure(f"{path}: {name} draws power and is not in the netlist")
                continue
            seen.add(name)
            if groups[name] == "spare cells" and values[0] + values[1] > SPARE_DYNAMIC_W:
                busy_spares.append((values[0] + values[1], name))
            for index, value in enumerate(values):
                sums[groups[name]][index] += value
    missing = len(groups) - len(seen)
    if missing:
        raise Failure(f"{path}: {missing} cells of the netlist are missing from the instance report")
    summed = sum(values[3] for values in sums.values())
    if abs(summed - total) > 0.005 * total:
        raise Failure(f"{path}: the cells add up to {summed:.6e} W and the Total row is {total:.6e} W")
    return dict(sums), sorted(busy_spares, reverse=True)


def simulate(workload, binary, work, timeout):
    """Run one workload on the netlist and return the activity file of its window."""
    saif = os.path.join(work, f"{workload}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    started = time.time()
    lines = run([binary, f"+test={workload}", f"+saif={saif}"], os.path.join(work, f"{workload}.sim.log"), timeout)
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    opened = [float(m.group(1)) for m in (re.match(r"POWER window open at ([\d.]+)", line) for line in lines) if m]
    closed = [re.match(r"POWER window closed at ([\d.]+) ns with (\d+)", line) for line in lines]
    closed = [m for m in closed if m]
    if errors:
        raise Failure(f"{workload} fails on the netlist: {errors[0]}")
    if not opened or not closed or not os.path.exists(saif):
        raise Failure(f"{workload} did not open and close its power window")
    if int(closed[0].group(2)):
        raise Failure(f"{workload} had {closed[0].group(2)} bench errors by the end of the window")
    rebase_saif(saif, opened[0] * 1000)
    end = float(closed[0].group(1))
    print(f"power: {workload} window {opened[0]:.1f} to {end:.1f} ns, simulated in {time.time() - started:.0f} s",
          flush=True)
    return saif


def analyse(workload, saif, groups, open_outputs, arguments, work):
    """Run report_power on one workload's activity and return its figures in watts."""
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, POWER_NETLIST=os.path.abspath(arguments.netlist),
                       POWER_ODB=os.path.abspath(arguments.odb) if arguments.odb else "",
                       POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       POWER_SDC=os.path.abspath(arguments.sdc), POWER_SAIF=saif, POWER_SCOPE=SCOPE,
                       POWER_INSTANCES=os.path.join(work, f"{workload}.instances"))
    log = os.path.join(work, f"{workload}.power.log")
    text = "\n".join(run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/power.tcl"], log,
                          arguments.timeout, environment))
    if re.search(r"^\[ERROR|^Error", text, re.M):
        raise Failure(f"openroad reported an error on {workload}, see {log}")

    # Parasitics
    nets = re.search(r"^power: (\d+) nets", text, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not nets or not unannotated:
        raise Failure(f"{workload}: no parasitic annotation report, see {log}")

    # Spare outputs on no net count as unannotated drivers, and are taken off
    if int(unannotated.group(1)) - open_outputs > 0.01 * int(nets.group(1)):
        raise Failure(f"{workload}: {int(unannotated.group(1)) - open_outputs} of {nets.group(1)} nets have no parasitics "
                      f"({unannotated.group(1)} unannotated drivers, {open_outputs} of them spare outputs on no net), "
                      f"see {log}")

    # Activity
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        raise Failure(f"{workload}: no activity annotation report, see {log}")
    figures = {"annotated": int(annotated.group(1)), "pins": int(annotated.group(1)) + int(missing.group(1))}

    # Power of the design and of each macro
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    listed = text.partition("power: 10 macros\n")[2]
    instances = re.findall(r"^\s*(?:[-\d.e+]+\s+){3}([-\d.e+]+)\s+\S+$", listed, re.M)
    if not total or not macro or len(instances) != 10:
        raise Failure(f"{workload}: report_power lacks the Total or Macro row or the ten macros, see {log}")
    figures["total"] = float(total.group(1))
    figures["macros"] = float(macro.group(1))
    if abs(sum(float(value) for value in instances) - figures["macros"]) > 0.01 * figures["macros"]:
        raise Failure(f"{workload}: the Macro row is not the sum of the ten macros, see {log}")
    figures["cells"] = figures["total"] - figures["macros"]

    # Power of each group of cells
    if not re.search(r"^power: \d+ instances reported", text, re.M):
        raise Failure(f"{workload}: no instance report, see {log}")
    figures["groups"], figures["busy spares"] = breakdown(environment["POWER_INSTANCES"], groups, figures["total"])
    if abs(figures["groups"].get("macros", [0] * 4)[3] - figures["macros"]) > 0.01 * figures["macros"]:
        raise Failure(f"{workload}: the macro group differs from the Macro row, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at TT of the workload, idle and autofocus runs")
    parser.add_argument("netlist", help="Verilog netlist of qpd_top")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--odb", help="database of the netlist, needed to estimate parasitics without a SPEF")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "qpd_func.sdc"))
    parser.add_argument("--spares", required=True, help="spare list of the netlist")
    parser.add_argument("--bench", default="tb/qpd_tb.sv", help="testbench (default: tb/qpd_tb.sv)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    began = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        for path in (arguments.netlist, arguments.spef, arguments.odb, arguments.sdc, arguments.spares,
                     arguments.bench):
            if path and not os.path.exists(path):
                raise Failure(f"{path} not found")
        if not arguments.spef and not arguments.odb:
            raise Failure("no SPEF, and no placed database to estimate parasitics from")
        trial = not arguments.spef
        flavours, libraries = settings()
        print(f"power: TT Liberty of flavours {' '.join(flavours)}", flush=True)

        # Copy the netlist without physical cells
        # Spare ties have no pin connected and stay, because they leak.
        with open(arguments.netlist) as source:
            text = source.read()
        text, physical = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
        netlist = os.path.join(work, "netlist.v")
        with open(netlist, "w") as copy:
            copy.write(f"// Generated by scripts/power.py from {arguments.netlist}\n{text}")
        print(f"power: {physical} physical cells left out of the simulation", flush=True)

        # Write cell models from Liberty
        # Yosys skips the clock gates, whose function is a statetable, so
        # their latch and AND are written here.
        models = os.path.join(work, "cells.v")
        script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"
        run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), arguments.timeout,
            dict(os.environ, TMPDIR="/tmp"))
        gates = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.M)))
        with open(models, "a") as output:
            output.write("".join(ICG_MODEL.format(name=name) for name in gates))
        print(f"power: cell models written, {len(gates)} clock-gate masters added", flush=True)

        # Group the cells by unit
        print("power: grouping the cells by unit", flush=True)
        groups, open_outputs = attribute(netlist, arguments.spares)

        # Build the bench around the netlist
        # Gate optimisation is off, because with tracing on the bench stops
        # verilator 5.046 with an internal error in V3Localize.
        print("power: building the gate-level bench with verilator", flush=True)
        started = time.time()
        objects = os.path.join(work, "obj")
        macros = sorted(os.path.join("macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                        if name.endswith(".v"))
        run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-fno-gate",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_bench", "--Mdir", objects,
             "-j", "4", "--build-jobs", "4", models, netlist] + macros + [arguments.bench, "scripts/power_bench.sv"],
            os.path.join(work, "build.log"), arguments.timeout)
        print(f"power: built in {time.time() - started:.0f} s", flush=True)

        # Simulate and analyse the runs side by side, one thread each
        print(f"power: simulating {', '.join(WORKLOADS)}", flush=True)
        binary = os.path.join(objects, "Vpower_bench")
        with concurrent.futures.ThreadPoolExecutor(len(WORKLOADS)) as pool:
            saifs = dict(zip(WORKLOADS, pool.map(lambda name: simulate(name, binary, work, arguments.timeout),
                                                 WORKLOADS)))
            print("power: analysing with openroad", flush=True)
            figures = dict(zip(WORKLOADS, pool.map(lambda name: analyse(name, saifs[name], groups, open_outputs,
                                                                        arguments, work), WORKLOADS)))
    except Failure as error:
        print(f"power: ERROR {error}")
        return 2

    label = "TRIAL, parasitics estimated from placement, no SPEF" if trial else f"parasitics from {arguments.spef}"
    try:
        passed = judge(figures, f"{arguments.netlist}, TT, {label}", os.path.join(work, "breakdown.txt"))
    except Failure as error:
        print(f"power: ERROR {error}")
        return 2
    print(f"power: {'TRIAL ' if trial else ''}{'PASS' if passed else 'FAIL'} in {time.time() - began:.0f} s")
    return 0 if passed else 1


def judge(figures, title, path):
    """Print and write the breakdown, the figures of every run and the ratios, and return whether they pass."""
    lines = table(figures, title)
    lines.append(f"{'run':10s} {'cells mW':>10s} {'macros mW':>10s} {'annotated pins':>24s}")
    passed = True
    for workload in WORKLOADS:
        row = figures[workload]
        share = row["annotated"] / row["pins"]
        lines.append(f"{workload:10s} {1e3 * row['cells']:10.3f} {1e3 * row['macros']:10.3f} "
                     f"{row['annotated']:8d} of {row['pins']:8d} {100 * share:5.1f}%")
        if share < MIN_ANNOTATED:
            lines.append(f"FAIL {workload} has activity on {100 * share:.1f}% of pins (at least 95%)")
            passed = False

    # Spares only leak, so a spare with internal or switching power is connected to the design
    for workload in WORKLOADS:
        spares = figures[workload]["groups"]["spare cells"]
        busy = figures[workload]["busy spares"]
        worst = f" ({busy[0][1]} {1e9 * busy[0][0]:.1f} nW)" if busy else ""
        verdict = not busy
        passed = passed and verdict
        lines.append(f"{'PASS' if verdict else 'FAIL'} {workload} spare cells {1e6 * spares[2]:.3f} uW leakage, "
                     f"{1e6 * (spares[0] + spares[1]):.4f} uW internal and switching, {len(busy)} cells above "
                     f"{1e9 * SPARE_DYNAMIC_W:.0f} nW{worst}")
    for workload, limit in LIMITS.items():
        ratio = figures[workload]["cells"] / figures["workload"]["cells"]
        verdict = ratio <= limit
        passed = passed and verdict
        lines.append(f"{'PASS' if verdict else 'FAIL'} {workload}/workload {100 * ratio:.1f}% "
                     f"(at most {100 * limit:.0f}%)")
    with open(path, "w") as output:
        output.write("".join(f"{line}\n" for line in lines))
    print("\n".join(f"power: {line}" for line in lines))
    print(f"power: breakdown written to {path}")
    return passed


def table(figures, title):
    """Return the breakdown of the three runs as lines of text, in mW."""
    # Clock tree first, then the units by workload power, the spares and the macros
    rows = figures["workload"]["groups"]
    units = sorted((name for name in rows if name not in ("clock tree", "hold buffers", "spare cells", "macros")),
                   key=lambda name: -rows[name][3])
    order = ["clock tree", "hold buffers"] + units + ["spare cells", "macros"]
    missing = [name for name in order for workload in WORKLOADS if name not in figures[workload]["groups"]]
    if missing:
        raise Failure(f"group {missing[0]} is missing from one of the runs")
    heading = f"{'group':20s}" + "".join(f" {workload + ' int':>14s} {'sw':>7s} {'leak':>7s} {'total':>7s}"
                                            for workload in WORKLOADS) + f" {'af/wl':>6s} {'idle/wl':>7s}"
    lines = [f"Power by group in mW, {title}", heading]

    def line(name, values):
        text = f"{name:20s}"
        for workload in WORKLOADS:
            text += "".join(f" {1e3 * value:{14 if index == 0 else 7}.3f}" for index, value in enumerate(values[workload]))
        base = values["workload"][3]
        for workload in ("autofocus", "idle"):
            ratio = f"{100 * values[workload][3] / base:.1f}%" if base > 0 else "-"
            text += f" {ratio:>{6 if workload == 'autofocus' else 7}s}"
        return text

    cells = {workload: [0.0] * 4 for workload in WORKLOADS}
    for name in order:
        values = {workload: figures[workload]["groups"][name] for workload in WORKLOADS}
        if name == "macros":
            lines.append(line("standard cells", cells))
        else:
            for workload in WORKLOADS:
                cells[workload] = [sum(pair) for pair in zip(cells[workload], values[workload])]
        lines.append(line(name, values))
    return lines


if __name__ == "__main__":
    sys.exit(main())
