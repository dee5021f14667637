"""Flat netlist reader for the project's checks."""

import glob
import os
import re
import subprocess
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|(?<![^\s;,(])//[^\n]*", re.S)


class NetlistError(Exception):
    pass


def pin_directions():
    """Return {(master, pin): direction} from the kit's cell and macro LEFs."""
    paths = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    paths += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    if not paths:
        raise NetlistError(f"no LEF files under {PLATFORM}/lef")
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def odb_to_verilog(path, directory):
    """Write the database's netlist with OpenROAD and return the file."""
    output = os.path.join(directory, "design.v")
    script = os.path.join(directory, "write.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{output}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(output):
        raise NetlistError(f"openroad could not write the netlist of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return output


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise NetlistError(f"assign loop at {net}")
        return net


def read(path):
    """Read a flat Verilog netlist, or the netlist of an OpenROAD database."""
    if not os.path.exists(path):
        raise NetlistError(f"{path} not found")
    if path.endswith(".odb"):
        with tempfile.TemporaryDirectory() as directory:
            print(f"netlist: writing the netlist of {path} with openroad", flush=True)
            return read_verilog(odb_to_verilog(path, directory))
    return read_verilog(path)


def read_verilog(path):
    print(f"netlist: reading {path}", flush=True)
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
    netlist = Netlist()
    position = 0
    modules = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 8):position + 8])
            raise NetlistError(f"{path}: expected '{value}' near: {context}")
        position += 1

    def statement_end():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    def select():
        """Read an optional [msb:lsb] or [bit] and return the bit list, or None."""
        nonlocal position
        if tokens[position] != "[":
            return None
        position += 1
        first = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            last = int(tokens[position + 1])
            position += 2
        else:
            last = first
        expect("]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    def expression():
        """Read a net expression and return its bits, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
            else:
                binary = format(int(digits), "b")
            width = int(width) if width else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in binary]
        position += 1
        bits = select()
        if bits is not None:
            return [f"{token}[{bit}]" for bit in bits]
        if token in netlist.widths:
            return [f"{token}[{bit}]" for bit in netlist.widths[token]]
        return [token]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path} holds more than one module, and a flat netlist is expected")
            netlist.top = tokens[position + 1]
            statement_end()
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bits = select()
            while True:
                name = tokens[position]
                position += 1
                if bits is not None:
                    netlist.widths[name] = bits
                if token != "wire":
                    netlist.ports[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} bits at {left[0]}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            master = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = expression() if tokens[position] != ")" else []
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (master, pins)
    if netlist.top is None:
        raise NetlistError(f"{path} holds no module")
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = netlist.canonical(net)
    print(f"netlist: {netlist.top}, {len(netlist.instances)} instances, {len(netlist.ports)} ports", flush=True)
    return netlist


SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "orientation"]


def read_spares(path):
    """Return {instance: cell} from a spare list written by the flow or a metal-only change."""
    # A change takes its used spares off the list and adds the cells that it
    # frees, so the list, not the spare_ prefix, says which cells are spares.
    if not path or not os.path.exists(path):
        raise NetlistError(f"spare list {path} not found")
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split(",") != SPARE_HEADER:
        raise NetlistError(f"{path} does not begin with {','.join(SPARE_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 5 or not fields[0] or fields[0] in spares:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        spares[fields[0]] = fields[1]
    if not spares:
        raise NetlistError(f"{path} lists no spare cell")
    return spares


def split_spares(design, spares):
    """Return the listed spares in the design and the spare_ cells that a change has put to use."""
    missing = sorted(name for name in spares if name not in design.instances)
    if missing:
        raise NetlistError(f"{len(missing)} listed spares are not in the netlist, {missing[0]} first")
    differ = sorted(name for name, cell in spares.items() if design.instances[name][0] != cell)
    if differ:
        raise NetlistError(f"{len(differ)} listed spares have another cell in the netlist, {differ[0]} first")
    used = sorted(name for name in design.instances if name.startswith("spare_") and name not in spares)
    return set(spares), used
