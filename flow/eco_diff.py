#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# LIBERTY
# Pin directions, output functions and cell kinds. A bus stands for each of its bits.
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as stream:
            for line in stream:
                line = line.split("/*")[0]
                opened = line.count("{")
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match and opened:
                    cell = {"pins": {}, "kind": "gate"}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and opened and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"\s*(ff|ff_bank)\s*\(", line):
                        cell["kind"] = "register"
                    elif re.match(r"\s*latch\s*\(", line) and cell["kind"] == "gate":
                        cell["kind"] = "latch"
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell["kind"] = "clock_gate"
                    elif re.match(r"\s*(is_macro_cell\s*:\s*true|memory\s*\()", line):
                        cell["kind"] = "macro"
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and pin is not None:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and pin is not None:
                        cell.setdefault("functions", {})[pin] = match.group(1)
                depth += opened - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# NETLIST
# A flat Yosys netlist: each connection becomes one bit name per pin, and assigns become aliases
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tokens_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [part for part in (item.strip() for item in inner.split(",")) if part]
    return [expression]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.wires = []
        self.cells = {}
        self.alias = {}
        self.read(path)
        self.index()

    def bits(self, token):
        token = token.strip()
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3)
            if re.search(r"[xXzZ]", digits):
                raise PatchError(f"{self.path}: undefined constant {token}")
            value = int(digits, 2 if match.group(2) == "b" else 16)
            return [f"1'{(value >> bit) & 1}" for bit in reversed(range(width))]
        match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(\[(\d+)(:(\d+))?\])?", token)
        if not match:
            raise PatchError(f"{self.path}: cannot read connection {token}")
        name = unescape(match.group(1))
        if match.group(2) is None:
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                return [name]
        elif match.group(4) is None:
            return [f"{name}[{match.group(3)}]"]
        else:
            msb, lsb = int(match.group(3)), int(match.group(5))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"\(\*.*?\*\)", "", stream.read(), flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                statement = statement.replace("endmodule", "").strip()
                if not statement or statement.startswith("module"):
                    continue
            match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)$", statement)
            if match:
                name = unescape(match.group(5))
                if match.group(2):
                    self.widths[name] = (int(match.group(3)), int(match.group(4)))
                if match.group(1) == "wire":
                    self.wires.append(name)
                else:
                    (self.inputs if match.group(1) == "input" else self.outputs).append(name)
                    if match.group(1) == "inout":
                        raise PatchError(f"{path}: inout port {name}")
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if match:
                left = [bit for token in tokens_of(match.group(1)) for bit in self.bits(token)]
                right = [bit for token in tokens_of(match.group(2)) for bit in self.bits(token)]
                if len(left) != len(right):
                    raise PatchError(f"{path}: assign of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$.]+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise PatchError(f"{path}: cannot read statement {statement[:80]}")
            master, name = match.group(1), unescape(match.group(2))
            if master not in self.library:
                raise PatchError(f"{path}: {name} is a {master}, which no Liberty file defines")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)):
                connection = [bit for token in tokens_of(expression) for bit in self.bits(token)]
                if len(connection) == 1:
                    pins[pin] = connection[0]
                else:
                    for offset, bit in enumerate(connection):
                        pins[f"{pin}[{len(connection) - 1 - offset}]"] = bit
            self.cells[name] = (master, pins)

    def direction(self, master, pin):
        direction = self.library[master]["pins"].get(pin.split("[")[0])
        if direction is None:
            raise PatchError(f"{self.path}: {master} has no pin {pin}")
        return direction

    def kind(self, name):
        return self.library[self.cells[name][0]]["kind"]

    # Drivers and loads by bit, with aliases and port bits resolved
    def index(self):
        self.port_bits = {name: self.bits(name) for name in self.inputs + self.outputs}
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            for bit in self.port_bits[name]:
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                bit = self.resolve(bit)
                pins[pin] = bit
                if self.direction(master, pin) == "output":
                    if bit in self.driver:
                        raise PatchError(f"{self.path}: {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))

    def resolve(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                raise PatchError(f"{self.path}: assign loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def output_bits(self):
        return [(bit, self.resolve(bit)) for name in self.outputs for bit in self.port_bits[name]]


BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
INVERTER = "sg13g2_inv_1"
SYMMETRIC = re.compile(r"sg13g2_(n?and|n?or)[234]_\d+$|sg13g2_xn?or2_\d+$")


# LOGIC FUNCTIONS
# Liberty's operators, tightest first: ! * ^ +
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(mask ^ {operand()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise PatchError(f"cannot read function {text}")
            return f"({inner})"
        if token in ("0", "1"):
            return "0" if token == "0" else "mask"
        if token not in inputs:
            raise PatchError(f"function {text} reads {token}, which is no input")
        return f"values[{inputs.index(token)}]"

    def product():
        terms = [operand()]
        while peek() == "*":
            take()
            terms.append(operand())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    source = either()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text}")
    return eval(f"lambda values, mask: {source}")


# NET IDENTITY
# Each net gets a structure number, shared by both netlists, so equal numbers mean equal gates from equal inputs,
# and a signature from random simulation of its function. Registers, macros and ports are sources named by
# instance and get the same random values in both netlists; buffers pass their input on.
# Synthesis maps unchanged logic differently once anything changes, so nets are matched by signature, and
# structure only picks among equal signatures. Equal signatures are no proof: the revision's equivalence check is.
PATTERNS = 8192


def source_signature(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    draws = [generator.getrandbits(PATTERNS) for _ in range(4)]
    biased = [
        draws[0],
        draws[0] & draws[1],
        draws[0] | draws[1],
        draws[0] & draws[1] & draws[2] & draws[3],
        draws[0] | draws[1] | draws[2] | draws[3],
    ]
    signature = 0
    for group, values in enumerate(biased):
        signature |= values & BIAS_MASKS[group]
    return signature


def bias_masks():
    masks = [0] * 5
    word = (1 << 64) - 1
    for index in range(PATTERNS // 64):
        masks[index % 5] |= word << (64 * index)
    return masks


BIAS_MASKS = bias_masks()
MASK = (1 << PATTERNS) - 1


class Identity:
    def __init__(self):
        self.table = {}
        self.functions = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def function(self, library, master, pin, inputs):
        key = (master, pin)
        if key not in self.functions:
            text = library[master].get("functions", {}).get(pin)
            if text is None:
                raise PatchError(f"{master} has no function on {pin}")
            self.functions[key] = compile_function(text, inputs)
        return self.functions[key]


class Cones:
    def __init__(self, netlist, identity, clock_nets, overrides=None):
        self.netlist = netlist
        self.identity = identity
        self.clock_nets = clock_nets
        self.overrides = overrides or {}
        self.structure = {}
        self.signature = {}

    def source(self, bit):
        """The driver of a bit after buffers, or a constant."""
        netlist = self.netlist
        while True:
            if bit.startswith("1'"):
                return ("constant", int(bit[2]))
            driver = netlist.driver.get(bit)
            if driver is None:
                raise PatchError(f"{netlist.path}: {bit} has no driver")
            if driver[0] == "port":
                return driver
            master, pins = netlist.cells[driver[0]]
            if master in TIE:
                return ("constant", TIE[master])
            if BUFFER.match(master):
                bit = pins["A"]
                continue
            return driver

    def of(self, wanted):
        """A bit's signature, found depth first with its structure number; a bit met again on its own path is a loop."""
        stack = [(wanted, False)]
        visiting = set()
        while stack:
            top, expanded = stack.pop()
            if top in self.structure:
                continue
            if top in visiting and not expanded:
                raise PatchError(f"{self.netlist.path}: combinational loop through {top}")
            if top in self.clock_nets:
                raise PatchError(f"{self.netlist.path}: clock net {top} reaches data logic")
            source = self.source(top)
            if source[0] == "constant":
                self.structure[top] = self.identity.intern(source)
                self.signature[top] = MASK if source[1] else 0
                continue
            if source[0] == "port":
                key = ("port", source[1])
                self.structure[top] = self.identity.intern(key)
                self.signature[top] = source_signature(key)
                continue
            if source in self.overrides:
                self.structure[top], self.signature[top] = self.overrides[source]
                continue
            name, pin = source
            kind = self.netlist.kind(name)
            if kind != "gate":
                key = (kind, name, pin)
                self.structure[top] = self.identity.intern(key)
                self.signature[top] = source_signature(key)
                continue
            inputs = self.gate_inputs(name)
            missing = [bit for _, bit in inputs if bit not in self.structure]
            if missing:
                if expanded:
                    raise PatchError(f"{self.netlist.path}: combinational loop through {name}")
                visiting.add(top)
                stack.append((top, True))
                for child in missing:
                    if child in visiting:
                        raise PatchError(f"{self.netlist.path}: combinational loop through {name}")
                    stack.append((child, False))
                continue
            self.structure[top], self.signature[top] = self.evaluate(name, pin)
            visiting.discard(top)
        return self.signature[wanted]

    def gate_inputs(self, name):
        master, pins = self.netlist.cells[name]
        return sorted((input_pin, bit) for input_pin, bit in pins.items()
                      if self.netlist.direction(master, input_pin) != "output")

    def evaluate(self, name, pin):
        """Structure number and signature of a gate output from those of its inputs."""
        master = self.netlist.cells[name][0]
        inputs = self.gate_inputs(name)
        numbers = [(input_pin, self.structure[bit]) for input_pin, bit in inputs]
        if SYMMETRIC.match(master):
            numbers = sorted(number for _, number in numbers)
        structure = self.identity.intern((master, pin, tuple(numbers)))
        function = self.identity.function(self.netlist.library, master, pin, [input_pin for input_pin, _ in inputs])
        return structure, function([self.signature[bit] for _, bit in inputs], MASK)

    def driver_function(self, bit):
        """Structure number and signature of the gate behind a net, whatever value the net is given."""
        name, pin = self.source(bit)
        for _, input_bit in self.gate_inputs(name):
            self.of(input_bit)
        return self.evaluate(name, pin)


# CLOCKS
# A clock pin's source is the first clock gate or port above it, through buffers
def clock_source(netlist, bit):
    nets = []
    while True:
        nets.append(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            raise PatchError(f"{netlist.path}: clock net {bit} has no driver")
        if driver[0] == "port":
            return driver, nets
        master, pins = netlist.cells[driver[0]]
        if BUFFER.match(master):
            bit = pins["A"]
            continue
        if netlist.kind(driver[0]) == "clock_gate":
            return driver, nets
        raise PatchError(f"{netlist.path}: clock net {bit} is driven by {driver[0]} ({master})")


def clock_pins(netlist, name):
    master, pins = netlist.cells[name]
    return [pin for pin in pins if pin in ("CLK", "A_CLK", "B_CLK")]


def clock_structure(netlist):
    """Clock source of every register, macro and gate clock pin, and every net on the clock paths."""
    sources = {}
    clock_nets = set()
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(name) not in ("register", "macro", "clock_gate", "latch"):
            continue
        for pin in clock_pins(netlist, name):
            if pins[pin].startswith("1'"):
                continue
            source, nets = clock_source(netlist, pins[pin])
            sources[(name, pin)] = source
            clock_nets.update(nets)
    return sources, clock_nets


def gate_sinks(netlist, sources):
    sinks = defaultdict(set)
    for (name, pin), (driver, _) in sources.items():
        if driver != "port":
            sinks[driver].add(name)
    return sinks


# Gates that synthesis names (RTL wrappers) keep their names; an inferred gate is paired with the base gate that
# shares the most registers, or else the one with the same enable. Where several claim one base gate, the one
# sharing the most registers keeps it. Any pairing is safe, since paired enables are compared as endpoints.
def match_gates(base, new, base_sources, new_sources, base_cones, new_cones):
    base_sinks = gate_sinks(base, base_sources)
    new_sinks = gate_sinks(new, new_sources)
    base_gates = [name for name in base.cells if base.kind(name) == "clock_gate"]
    new_gates = [name for name in new.cells if new.kind(name) == "clock_gate"]
    claims = defaultdict(list)
    for gate in new_gates:
        if gate in base.cells and not re.fullmatch(r"_\d+_", gate):
            claims[gate].append((1 << 30, gate))
            continue
        owners = {}
        for candidate in base_gates:
            shared = len(new_sinks[gate] & base_sinks[candidate])
            if shared:
                owners[candidate] = shared
        if owners:
            partner = max(sorted(owners), key=lambda candidate: owners[candidate])
            claims[partner].append((owners[partner], gate))
            continue
        enable = new_cones.of(new.cells[gate][1]["GATE"])
        equal = [candidate for candidate in base_gates if base_cones.of(base.cells[candidate][1]["GATE"]) == enable]
        if len(equal) == 1:
            claims[equal[0]].append((0, gate))
    pairs = {}
    for partner, claimants in claims.items():
        pairs[max(claimants)[1]] = partner
    return pairs


def gate_chain(sources, name):
    """Clock gates from a register up to its clock port, nearest first."""
    chain = []
    driver, _ = sources[(name, "CLK")]
    while driver != "port":
        chain.append(driver)
        driver, _ = sources[(driver, "CLK")]
    return chain


def map_clock(source, pairs, context):
    driver, pin = source
    if driver == "port":
        return {"port": pin}
    if driver not in pairs:
        raise PatchError(f"{context} is clocked by {driver}, a clock gate that the base lacks")
    return {"cell": pairs[driver]}


# ENDPOINTS
# Register and macro inputs other than clocks and scan, clock gate enables and output ports
def endpoints(netlist):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        for pin, bit in pins.items():
            if netlist.direction(master, pin) == "output" or pin in clock_pins(netlist, name):
                continue
            if kind == "clock_gate" and pin != "GATE":
                continue
            result[(name, pin)] = bit
    for port, bit in netlist.output_bits():
        result[("port", port)] = bit
    return result


def endpoint_record(key):
    name, pin = key
    return {"port": pin} if name == "port" else {"cell": name, "pin": pin}


# CUT POINTS
# A public net that both netlists drive from a gate, under the same name, is a cut candidate. A changed one can
# take the revision's function in the base: a new cone replaces its driver, and its base loads and buffers stay.
# Every comparison is then made on the base as patched, with the cut nets carrying the revision's functions, so
# unchanged RTL below a changed signal matches the base again however synthesis mapped the cone above. A driver
# that carries two candidate names in either netlist is passed over.
def glob_pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text))


def cut_candidates(netlist, clock_nets, patterns):
    probe = Cones(netlist, Identity(), clock_nets)
    names = defaultdict(list)
    ports = set(netlist.inputs + netlist.outputs)
    for wire in netlist.wires:
        if wire in ports or "$" in wire or re.fullmatch(r"_\d+_", wire):
            continue
        if wire in netlist.widths:
            msb, lsb = netlist.widths[wire]
            bits = [f"{wire}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [wire]
        for bit in bits:
            if not any(pattern.fullmatch(bit) for pattern in patterns):
                continue
            resolved = netlist.resolve(bit)
            if resolved in clock_nets or resolved.startswith("1'") or resolved not in netlist.driver:
                continue
            source = probe.source(resolved)
            if source[0] in ("constant", "port") or netlist.kind(source[0]) != "gate":
                continue
            names[source].append(bit)
    return {names_of[0]: source for source, names_of in names.items() if len(names_of) == 1}


def gate_inputs(netlist, source):
    master, pins = netlist.cells[source[0]]
    for pin, bit in pins.items():
        if netlist.direction(master, pin) == "output" or bit.startswith("1'"):
            continue
        driver = netlist.driver.get(bit)
        if driver is not None and driver[0] != "port" and netlist.kind(driver[0]) == "gate":
            yield driver


def fan_in_sets(netlist, starts, marked, boundary):
    """For each start, the marked drivers in its combinational cone, itself left out, up to the boundary.
    A boundary driver is counted where it is marked, and its own cone is not entered."""
    found = {source: frozenset() for source in boundary}
    for start in starts:
        stack = [(start, False)]
        while stack:
            source, expanded = stack.pop()
            if source in found:
                continue
            inputs = list(gate_inputs(netlist, source))
            if not expanded:
                stack.append((source, True))
                stack.extend((driver, False) for driver in inputs if driver not in found)
                continue
            result = set()
            for driver in inputs:
                result |= found[driver]
                if driver in marked:
                    result.add(marked[driver])
            found[source] = frozenset(result)
    return found


def logic_level(netlist, start):
    levels = {}
    stack = [(start, False)]
    while stack:
        source, expanded = stack.pop()
        if source in levels:
            continue
        inputs = list(gate_inputs(netlist, source))
        if not expanded:
            stack.append((source, True))
            stack.extend((driver, False) for driver in inputs if driver not in levels)
            continue
        levels[source] = 1 + max((levels[driver] for driver in inputs), default=0)
    return levels[start]


# SHADOWS
# Synthesis often rebuilds a cut net's function inside the logic below it, so that some loads never read the net
# itself. A base net whose function depends only on the old values of a changed bus is such a copy. Where every
# endpoint below it has changed anyway, it takes the same function of the bus's new value, from one library cell
# on the bus's nets.
SHADOW_WIDTH = 3
SHADOW_CELL = re.compile(r"sg13g2_(?!dly|antenna|tie|fill|decap|sighold|\w*lgcp)\w+_1$")
SHADOW_SEARCH = 4000


def shadow_cells(library):
    cells = []
    for master, cell in library.items():
        if cell["kind"] != "gate" or not SHADOW_CELL.match(master):
            continue
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        if len(outputs) != 1 or not 1 <= len(inputs) <= SHADOW_WIDTH or outputs[0] not in cell.get("functions", {}):
            continue
        cells.append((len(inputs), master, inputs, outputs[0]))
    return sorted(cells)


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return match.group(1) if match else name


def table_cell(library, identity, cells, table, care, width):
    """A library cell and an input assignment to bus bits that gives the table on every assignment in care."""
    import itertools
    full = (1 << (1 << width)) - 1
    variables = [sum(1 << value for value in range(1 << width) if value >> bit & 1) for bit in range(width)]
    for _, master, inputs, output in cells:
        function = identity.function(library, master, output, inputs)
        for assignment in itertools.permutations(range(width), len(inputs)):
            if function([variables[bit] for bit in assignment], full) & care == table & care:
                return master, dict(zip(inputs, assignment)), output
    return None


def find_shadows(base, plain, library, identity, cells, bits, skip):
    """Base drivers whose old function is a function of the bus bits alone, each with the cell that forms it."""
    width = len(bits)
    values = [plain.of(base.resolve(bit)) for bit in bits]
    masks = []
    for value in range(1 << width):
        mask = MASK
        for bit in range(width):
            mask &= values[bit] if value >> bit & 1 else MASK ^ values[bit]
        masks.append(mask)
    care = sum(1 << value for value in range(1 << width) if masks[value])
    found = {}
    for bit, source in sorted(set((bit, plain.source(bit)) for bit in base.driver if bit in plain.signature)):
        if source in found or source in skip or source[0] in ("constant", "port") or base.kind(source[0]) != "gate":
            continue
        signature = plain.signature[bit]
        if signature in (0, MASK):
            continue
        table = 0
        for value, mask in enumerate(masks):
            if not mask:
                continue
            part = signature & mask
            if part == mask:
                table |= 1 << value
            elif part:
                break
        else:
            cell = table_cell(library, identity, cells, table, care, width)
            if cell is not None:
                found[source] = cell
    return found


def fan_out_endpoints(base, source, cut_sources, port_bits):
    """Endpoints and cut candidates that a base driver reaches through gates, or None past the search limit."""
    reached = set()
    stack = [base.cells[source[0]][1][source[1]]]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if len(seen) > SHADOW_SEARCH:
            return None
        if bit in port_bits:
            reached.add(("port", port_bits[bit]))
        for name, pin in base.loads.get(bit, []):
            master, pins = base.cells[name]
            if base.kind(name) != "gate":
                reached.add((name, pin))
                continue
            for output, output_bit in pins.items():
                if base.direction(master, output) != "output":
                    continue
                if (name, output) in cut_sources:
                    reached.add(("cut", cut_sources[(name, output)]))
                else:
                    stack.append(output_bit)
    return reached


# Cuts are taken in rounds. Each round cuts the changed candidates with no other changed candidate in their base
# cone, then the shadows of the buses that it cut, and the next round compares the rest on the base as patched
# so far. A cut's new cone may read base logic below earlier cuts only, in the order of rounds and then of logic
# depth in the revision, so that no loop forms.
def cut_points(base, new, library, identity, base_clock_nets, new_clock_nets, patterns):
    patterns = [glob_pattern(text) for text in patterns]
    base_sources = cut_candidates(base, base_clock_nets, patterns)
    new_sources = cut_candidates(new, new_clock_nets, patterns)
    candidates = sorted(set(base_sources) & set(new_sources))
    candidate_of = {base_sources[name]: name for name in candidates}
    new_cones = Cones(new, identity, new_clock_nets)
    wanted = {}
    for name in candidates:
        signature = new_cones.of(new.resolve(name))
        wanted[name] = (new_cones.structure[new.resolve(name)], signature)
    buses = defaultdict(list)
    for name in candidates:
        buses[bus_of(name)].append(name)
    base_endpoints = endpoints(base)
    new_endpoints = endpoints(new)
    port_bits = {bit: port for port, bit in base.output_bits()}
    cells = shadow_cells(library)
    cuts = []
    plain = None
    while True:
        base_cones = Cones(base, identity, base_clock_nets, {cut["source"]: cut["override"] for cut in cuts})
        if plain is None:
            plain = base_cones
            for bit in base.driver:
                if bit not in base_clock_nets:
                    plain.of(bit)
        ordered = {cut["name"] for cut in cuts}
        changed = {base_sources[name]: name for name in candidates if name not in ordered and
                   base_cones.of(base.resolve(name)) != wanted[name][1]}
        if not changed:
            return candidates, cuts, base_cones, new_cones
        boundary = {cut["source"] for cut in cuts}
        above = fan_in_sets(base, list(changed), changed, boundary)
        first = sorted((name for source, name in changed.items() if not above[source]),
                       key=lambda name: (logic_level(new, new_sources[name]), name))
        cuts.extend({"name": name, "source": base_sources[name], "override": wanted[name]} for name in first)

        # Shadows of the buses cut in this round, where every endpoint below has changed
        patched = Cones(base, identity, base_clock_nets, {cut["source"]: cut["override"] for cut in cuts})
        allowed = {("cut", name) for name in changed.values()}
        allowed |= {key for key, bit in base_endpoints.items() if key in new_endpoints
                    and patched.of(bit) != new_cones.of(new_endpoints[key])}
        taken = {cut["source"] for cut in cuts}
        for bus in sorted({bus_of(name) for name in first}):
            bits = sorted(buses[bus])
            if len(bits) > SHADOW_WIDTH:
                continue
            own = {("cut", name) for name in bits}
            for source, (master, assignment, output) in sorted(
                    find_shadows(base, plain, library, identity, cells, bits, taken | set(candidate_of)).items()):
                reached = fan_out_endpoints(base, source, candidate_of, port_bits)
                if reached is None or not reached - own or not reached <= allowed | own:
                    continue
                inputs = {pin: bits[bit] for pin, bit in assignment.items()}
                pins = sorted(inputs)
                function = identity.function(library, master, output, pins)
                signature = function([wanted[inputs[pin]][1] for pin in pins], MASK)
                structure = identity.intern((master, output, tuple(wanted[inputs[pin]][0] for pin in pins)))
                cuts.append({"name": f"{bus} shadow {len(cuts)}", "source": source, "override": (structure, signature),
                             "master": master, "inputs": inputs, "output": output})
                taken.add(source)


# PATCHED LOGIC LOOPS
# A changed cut point takes its new cone, which may read base nets; none of those may lie below the cut point.
def check_loops(base, drivers, gates):
    replaced = {(record["driver"]["cell"], record["driver"]["pin"]): record["name"] for record in drivers}
    by_name = {record["name"]: record for record in gates}
    below = {}

    def cuts_above(start):
        """Replaced cut points in the combinational fan-in of a base driver, as the patched netlist has it."""
        found = set()
        stack = [start]
        seen = set()
        while stack:
            source = stack.pop()
            if source in seen:
                continue
            seen.add(source)
            if source in replaced:
                found.add(replaced[source])
                continue
            if source in below:
                found |= below[source]
                continue
            name = source[0]
            if name not in base.cells or base.kind(name) != "gate":
                continue
            master, pins = base.cells[name]
            for pin, bit in pins.items():
                if base.direction(master, pin) == "output" or bit.startswith("1'"):
                    continue
                driver = base.driver.get(bit)
                if driver is not None and driver[0] != "port":
                    stack.append(driver)
        below[start] = found
        return found

    def cone_reads(reference):
        """Replaced cut points that a patch source reads through new gates and base logic."""
        found = set()
        stack = [reference]
        seen = set()
        while stack:
            current = stack.pop()
            if "new" in current:
                if current["new"] in seen or current["new"] not in by_name:
                    continue
                seen.add(current["new"])
                stack.extend(by_name[current["new"]]["inputs"].values())
            elif "cell" in current:
                found |= cuts_above((current["cell"], current["pin"]))
        return found

    graph = {record["name"]: cone_reads(record["source"]) for record in drivers}
    state = {}
    for start in sorted(graph):
        stack = [(start, iter(sorted(graph[start])))]
        state[start] = "open"
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[name] = "done"
                stack.pop()
                continue
            if state.get(child) == "open":
                raise PatchError(f"the new cone of cut point {name} reads {child}, which lies below it")
            if child not in state:
                state[child] = "open"
                stack.append((child, iter(sorted(graph[child]))))


# PATCH
# A strict patch reuses a base net only where its structure matches, never by simulation alone: each endpoint named
# in strict_endpoints takes the revision's logic, and each cut point named in strict_cuts is patched unless its
# structure matches and its new cone reuses base nets by structure only.
def build_patch(base, new, prefix, cut_patterns, strict_endpoints=frozenset(), strict_cuts=frozenset()):
    identity = Identity()
    base_sources, base_clock_nets = clock_structure(base)
    new_sources, new_clock_nets = clock_structure(new)
    candidates, cuts, base_cones, new_cones = cut_points(
        base, new, base.library, identity, base_clock_nets, new_clock_nets, cut_patterns)

    for name in base.cells:
        if base.kind(name) in ("register", "macro", "latch") and name not in new.cells:
            raise PatchError(f"{name} of the base is missing from the revision")
    for name in new.cells:
        kind = new.kind(name)
        if kind == "macro" and name not in base.cells:
            raise PatchError(f"macro {name} is new in the revision")
        if kind == "latch" and name not in base.cells:
            raise PatchError(f"latch {name} is new in the revision")
        # Names that synthesis made up (_123_) say nothing across two runs
        if name in base.cells and kind != "gate" and not re.fullmatch(r"_\d+_", name) \
                and base.cells[name][0] != new.cells[name][0]:
            raise PatchError(f"{name} is a {base.cells[name][0]} in the base and a {new.cells[name][0]} in the revision")

    # Base drivers by signature, and by structure among those, each with the last cut above it
    rank = {cut["source"]: position for position, cut in enumerate(cuts)}
    above = fan_in_sets(base, [driver for driver in base.driver.values() if driver[0] != "port"
                               and base.kind(driver[0]) == "gate"], rank, set(rank))
    base_by_signature = defaultdict(dict)
    for bit in sorted(base.driver):
        if bit in base_clock_nets:
            continue
        signature = base_cones.of(bit)
        source = base_cones.source(bit)
        if source in rank:
            last = rank[source]
        elif source[0] not in ("constant", "port") and base.kind(source[0]) == "gate":
            last = max(above[source], default=-1)
        else:
            last = -1
        known = base_by_signature[signature].get(base_cones.structure[bit])
        if known is None or last < known[1]:
            base_by_signature[signature][base_cones.structure[bit]] = (source, last)
    matches = defaultdict(int)

    def same(new_bit, base_bit):
        if new_cones.of(new_bit) != base_cones.of(base_bit):
            return False
        exact = new_cones.structure[new_bit] == base_cones.structure[base_bit]
        matches["endpoints by structure" if exact else "endpoints by simulation only"] += 1
        return True

    def base_equal(signature, structure, limit, strict=False):
        candidates = {number: source for number, (source, last) in base_by_signature.get(signature, {}).items()
                      if last < limit}
        if not candidates:
            return None
        exact = structure in candidates
        if strict and not exact:
            return None
        matches["reused by structure" if exact else "reused by simulation only"] += 1
        return candidates[structure] if exact else candidates[min(candidates)]

    # A net that is the complement of a base net becomes an inverter on that net
    inverters = {}

    def base_complement(signature, limit, strict=False):
        if strict:
            return None
        candidates = {number: source for number, (source, last) in base_by_signature.get(MASK ^ signature, {}).items()
                      if last < limit}
        if not candidates:
            return None
        source = candidates[min(candidates)]
        if source[0] == "constant":
            return None
        if source not in inverters:
            name = f"{prefix}_inverter_{len(inverters)}"
            inverters[source] = {"name": name, "master": INVERTER, "inputs": {"A": base_reference(source)},
                                 "outputs": {"Y": f"{name}_y"}}
        matches["reused inverted"] += 1
        return {"new": inverters[source]["name"], "pin": "Y"}

    def base_reference(source):
        if source[0] == "constant":
            return {"constant": source[1]}
        if source[0] == "port":
            return {"port": source[1]}
        reused.add(source)
        return {"cell": source[0], "pin": source[1]}

    base_endpoints = endpoints(base)
    new_endpoints = endpoints(new)
    new_cells = {}
    new_registers = {}
    added = []
    reconnections = []
    drivers = []
    reused = set()
    output_nets = {}
    pending = []

    def net_name(name, pin):
        if new.kind(name) == "register":
            return new.cells[name][1][pin]
        return f"{prefix}_net_{len(output_nets)}"

    def cell_name(name):
        return name if new.kind(name) == "register" else f"{prefix}_{name.strip('_')}"

    # A cell copied strictly once is copied again strictly if it was first copied otherwise
    strict_cells = {name for key in strict_endpoints if key[0] == "next" and key[1] not in base.cells
                    for name in [key[1]]}

    def copy_source(source, strict=False):
        name, pin = source
        kind = new.kind(name)
        if kind in ("register", "gate"):
            if kind == "register" and name in base.cells:
                raise PatchError(f"register {name} output {pin} does not match the base")
            table = new_registers if kind == "register" else new_cells
            if name not in table:
                table[name] = None
                pending.append(name)
            if strict and name not in strict_cells:
                strict_cells.add(name)
                if table[name] is not None:
                    pending.append(name)
        else:
            raise PatchError(f"{name}/{pin} ({kind}) has no equal in the base")
        if source not in output_nets:
            output_nets[source] = net_name(name, pin)
        return {"new": cell_name(name), "pin": pin}

    # Base logic below the cut at position limit or later is not read, and copied gates take the same limit
    def reference(bit, limit, strict=False):
        source = new_cones.source(bit)
        if source[0] == "constant":
            return {"constant": source[1]}
        new_cones.of(bit)
        equal = base_equal(new_cones.signature[bit], new_cones.structure[bit], limit, strict)
        if equal is not None:
            return base_reference(equal)
        inverted = base_complement(new_cones.signature[bit], limit, strict)
        if inverted is not None:
            return inverted
        if source[0] == "port":
            raise PatchError(f"{bit}: source {source} has no equal in the base")
        return copy_source(source, strict)

    def copy_pending(limit):
        while pending:
            name = pending.pop()
            master, pins = new.cells[name]
            strict = name in strict_cells
            inputs = {}
            for pin, bit in sorted(pins.items()):
                if new.direction(master, pin) == "output" or pin in clock_pins(new, name):
                    continue
                inputs[pin] = reference(bit, limit, strict)
            record = {"name": cell_name(name), "master": master, "inputs": inputs}
            if name in new_registers:
                record["clock"] = map_clock(new_sources[(name, "CLK")], pairs, name)
                new_registers[name] = record
            else:
                new_cells[name] = record

    def add_cell(kind, master, inputs, output):
        name = f"{prefix}_{kind}_{len(added)}"
        record = {"name": name, "master": master, "inputs": inputs, "outputs": {output: f"{name}_{output.lower()}"}}
        added.append(record)
        return {"new": name, "pin": output}

    # CHANGED CUT POINTS
    # In cut order, each with its cone copied before the next, so that a cone reads only earlier cuts
    pairs = match_gates(base, new, base_sources, new_sources, base_cones, new_cones)
    cuts_by_name = {cut["name"]: cut for cut in cuts}
    for position, cut in enumerate(cuts):
        base_driver = cut["source"]
        strict_cut = cut["name"] in strict_cuts or any(bit in strict_cuts for bit in cut.get("inputs", {}).values())
        structure, signature = cut["override"]
        base_structure, base_signature = base_cones.driver_function(base.cells[base_driver[0]][1][base_driver[1]])
        later = set()
        for driver in gate_inputs(base, base_driver):
            later |= {rank[driver]} if driver in rank else above[driver]
        if signature == base_signature and max(later, default=-1) < position and \
                (structure == base_structure or not strict_cut):
            matches["cut points by structure" if structure == base_structure else "cut points by simulation only"] += 1
            continue
        if "master" in cut:
            driver = add_cell("shadow", cut["master"], {pin: base_reference(cuts_by_name[bit]["source"])
                                                        if bit in cuts_by_name else reference(new.resolve(bit), position, strict_cut)
                                                        for pin, bit in cut["inputs"].items()}, cut["output"])
        else:
            new_bit = new.resolve(cut["name"])
            equal = base_equal(signature, structure, position, strict_cut)
            if equal is not None:
                driver = add_cell("buffer", "sg13g2_buf_1", {"A": base_reference(equal)}, "X")
            else:
                driver = base_complement(signature, position, strict_cut) or \
                    copy_source(new_cones.source(new_bit), strict_cut)
            copy_pending(position)
        # One new output can take the place of one base driver only
        if driver in [record["source"] for record in drivers]:
            driver = add_cell("buffer", "sg13g2_buf_1", {"A": driver}, "X")
        drivers.append({"name": cut["name"], "driver": {"cell": base_driver[0], "pin": base_driver[1]},
                        "source": driver})
    unlimited = len(cuts)

    # CLOCK GATING
    # A register keeps its base clock where its chain of gates pairs gate for gate. Elsewhere the gating of the
    # revision differs, and its next state, enable ? D : Q with the enables of its chain, is compared with the
    # base's under the base's enables as the patch leaves them. An equal one keeps the base's implementation. A
    # different one goes to the register's D, with the revision's enables folded in, wherever the base's clock
    # runs whenever the revision's next state differs from Q.
    partner_of = {partner: gate for gate, partner in pairs.items()}

    def base_enable(gate):
        if gate in partner_of:
            return new_cones.of(new.cells[partner_of[gate]][1]["GATE"])
        return base_cones.of(base.cells[gate][1]["GATE"])

    def chain_enable(chain, enable):
        value = MASK
        for gate in chain:
            value &= enable(gate)
        return value

    # Endpoints that a proof found unequal, by the proof's keys: a register's next state stands for its D
    strict_pins = {("port", key[1]) if key[0] == "port" else (key[1], "D") if key[0] == "next" else key[1:]
                   for key in strict_endpoints}
    next_state_checked = set()
    for key, source in sorted(new_sources.items()):
        name = key[0]
        if name not in base.cells or new.kind(name) == "clock_gate":
            continue
        if new.kind(name) == "register":
            if (name, "CLK") not in base_sources:
                raise PatchError(f"{name} has a clock in the revision and none in the base")
            base_chain = gate_chain(base_sources, name)
            new_chain = gate_chain(new_sources, name)
            if [pairs.get(gate) for gate in new_chain] == base_chain:
                continue
            old_enable = chain_enable(base_chain, base_enable)
            enable = chain_enable(new_chain, lambda gate: new_cones.of(new.cells[gate][1]["GATE"]))
            state = base_cones.of(base.cells[name][1]["Q"])
            old_data = base_cones.of(base.cells[name][1]["D"])
            data = new_cones.of(new.cells[name][1]["D"])
            old_next = (old_enable & old_data) | (~old_enable & state & MASK)
            next_state = (enable & data) | (~enable & state & MASK)
            next_state_checked.add(name)
            strict = (name, "D") in strict_pins
            if old_next == next_state and not strict:
                matches["registers with other gating, next state equal"] += 1
                continue
            endpoint = {"cell": name, "pin": "D"}
            if enable == old_enable:
                reconnections.append({"endpoint": endpoint,
                                      "source": reference(new.cells[name][1]["D"], unlimited, strict)})
            elif (MASK ^ old_enable) & (next_state ^ state) == 0:
                select = reference(new.cells[new_chain[0]][1]["GATE"], unlimited, strict)
                for gate in new_chain[1:]:
                    select = add_cell("enable", "sg13g2_and2_1",
                                      {"A": select, "B": reference(new.cells[gate][1]["GATE"], unlimited, strict)},
                                      "X")
                hold = add_cell("hold", "sg13g2_mux2_1", {"A0": reference(new.cells[name][1]["Q"], unlimited, strict),
                                                          "A1": reference(new.cells[name][1]["D"], unlimited, strict),
                                                          "S": select}, "X")
                reconnections.append({"endpoint": endpoint, "source": hold})
            else:
                raise PatchError(f"{name}/CLK moves from gates {base_chain or 'none'} to {new_chain or 'none'}, "
                                 f"and its next state changes while its base clock is off")
            continue
        mapped = map_clock(source, pairs, f"{name}/{key[1]}")
        driver, pin = base_sources[key]
        expected = {"port": pin} if driver == "port" else {"cell": driver}
        if mapped != expected:
            raise PatchError(f"{name}/{key[1]} moves from clock {expected} to {mapped}")

    # ENDPOINTS
    for key, bit in sorted(new_endpoints.items()):
        if key[0] != "port" and key[0] not in base.cells:
            continue
        if key[0] in next_state_checked and key[1] == "D":
            continue
        if key[0] != "port" and new.kind(key[0]) == "clock_gate":
            if key[0] not in pairs:
                continue
            base_key = (pairs[key[0]], key[1])
        else:
            base_key = key
        if base_key not in base_endpoints:
            raise PatchError(f"endpoint {key[0]}/{key[1]} is missing from the base")
        strict = base_key in strict_pins
        if not strict and same(bit, base_endpoints[base_key]):
            continue
        if strict:
            matches["endpoints taken strictly after a failed proof"] += 1
        reconnections.append({"endpoint": endpoint_record(base_key), "source": reference(bit, unlimited, strict)})
    copy_pending(unlimited)

    for (name, pin), net in output_nets.items():
        record = new_registers.get(name) or new_cells[name]
        record.setdefault("outputs", {})[pin] = net

    gates = [new_cells[name] for name in sorted(new_cells)] + list(inverters.values()) + added
    check_loops(base, drivers, gates)
    return {
        "prefix": prefix,
        "base": base.path,
        "revision": new.path,
        "summary": {
            "cut_candidates": len(candidates),
            "changed_cut_points": len(drivers),
            "changed_endpoints": len(reconnections),
            "new_gates": len(gates),
            "new_registers": len(new_registers),
            "reused_base_drivers": len(reused),
            **{name.replace(" ", "_").replace(",", ""): count for name, count in sorted(matches.items())},
        },
        "reconnections": reconnections,
        "drivers": drivers,
        "gates": gates,
        "registers": [new_registers[name] for name in sorted(new_registers)],
    }


# RESYNTHESIS
# The new gates form one combinational block. Its inputs are the base nets, ports and new register outputs that
# it reads, and its outputs are the nets that the patch connects elsewhere. A reference to the old driver of a
# cut point reads the cut net, which the block itself drives, so it is wired to that output inside the block.
# Yosys maps the block again with each script below, the smallest proved result is kept, and the patch takes it.
# The area scripts relax the default mapping's delay target tenfold, since a patch is limited by its cell count.
FRAIG = "&get,-n;&fraig,-x;&put"
REWRITE = "balance;rewrite;refactor;balance;rewrite;rewrite,-z;balance;refactor,-z;rewrite,-z;balance"
RELAXED_MAP = "dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put"
RESYNTHESIS_SCRIPTS = {
    "default": "",
    "delay_target": "-D 8695",                      # core clock period in ps
    "area": f"-script +strash;{FRAIG};{RELAXED_MAP}",
    "area_rewrite": f"-script +strash;{FRAIG};{REWRITE};{RELAXED_MAP}",
}


def reference_key(reference):
    for kind in ("new", "cell", "port", "constant"):
        if kind in reference:
            return (kind, reference[kind], reference.get("pin"))
    raise PatchError(f"cannot read reference {reference}")


def slots(patch):
    """Every place where the patch connects a net outside the new gates, in a fixed order."""
    found = [record["source"] for record in patch["reconnections"]]
    found += [record["source"] for record in patch["drivers"]]
    found += [record["inputs"][pin] for record in patch["registers"] for pin in sorted(record["inputs"])]
    return found


class Block:
    def __init__(self, patch, input_index=None):
        self.gates = {record["name"]: record for record in patch["gates"]}
        self.cut_drivers = {reference_key(record["driver"]): record["source"] for record in patch["drivers"]}
        self.fixed = input_index is not None
        self.input_index = dict(input_index or {})
        self.inputs = [None] * len(self.input_index)
        self.outputs = slots(patch)
        for name in sorted(self.gates):
            for pin, reference in sorted(self.gates[name]["inputs"].items()):
                self.source(reference)
        for reference in self.outputs:
            self.source(reference)

    def source(self, reference):
        """A block input, or the block net that stands for a reference."""
        key = reference_key(reference)
        if key in self.cut_drivers:
            reference = self.cut_drivers[key]
            key = reference_key(reference)
        if key[0] == "constant":
            return f"1'b{key[1]}"
        if key[0] == "new" and key[1] in self.gates:
            return f"net_{key[1]}_{key[2]}"
        if key not in self.input_index:
            if self.fixed:
                raise PatchError(f"the mapped block reads {reference}, which the patch did not read")
            self.input_index[key] = len(self.inputs)
            self.inputs.append(reference)
        elif self.inputs[self.input_index[key]] is None:
            self.inputs[self.input_index[key]] = reference
        return f"in_{self.input_index[key]}"

    def write(self, path, module):
        inputs = [f"in_{index}" for index in range(len(self.inputs))]
        outputs = [f"out_{index}" for index in range(len(self.outputs))]
        lines = [f"module {module} ({', '.join(inputs + outputs)});"]
        lines += [f"  input {name};" for name in inputs]
        lines += [f"  output {name};" for name in outputs]
        for name in sorted(self.gates):
            for pin in sorted(self.gates[name]["outputs"]):
                lines.append(f"  wire net_{name}_{pin};")
        for name in sorted(self.gates):
            record = self.gates[name]
            pins = [f".{pin}({self.source(reference)})" for pin, reference in sorted(record["inputs"].items())]
            pins += [f".{pin}(net_{name}_{pin})" for pin in sorted(record["outputs"])]
            lines.append(f"  {record['master']} g_{name} ({', '.join(pins)});")
        for index, reference in enumerate(self.outputs):
            lines.append(f"  assign out_{index} = {self.source(reference)};")
        lines.append("endmodule")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def run_yosys(commands, work, name):
    script = f"{work}/{name}.ys"
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise PatchError(f"yosys {script} failed: {result.stdout.strip()[-400:]}")
    with open(f"{work}/{name}.log") as stream:
        return stream.read()


def cell_liberty(patch, library, paths):
    """The Liberty files that define the masters of the new gates."""
    masters = {record["master"] for record in patch["gates"]}
    chosen = []
    for path in paths:
        defined = read_liberty([path])
        if masters & set(defined):
            chosen.append(path)
    if not chosen or masters - set(read_liberty(chosen)):
        raise PatchError("no Liberty file defines the new gates")
    return chosen


def prove_block(gold, gold_module, gate, gate_module, liberty, work, name):
    """A SAT proof that two blocks give the same outputs for every input."""
    log = run_yosys([*(f"read_liberty -ignore_miss_func {path}" for path in liberty),
                     f"read_verilog {gold}", f"read_verilog {gate}",
                     f"flatten {gold_module} {gate_module}",
                     f"miter -equiv -flatten -make_assert {gold_module} {gate_module} miter",
                     "hierarchy -top miter",
                     "sat -verify -prove-asserts -show-ports miter"], work, name)
    if "SAT proof finished - no model found: SUCCESS!" not in log:
        raise PatchError(f"the proof in {work}/{name}.log did not finish")


def support(netlist, bits):
    """The block inputs that each output reads through gates."""
    found = {}

    def inputs_of(bit):
        stack = [bit]
        seen = set()
        result = set()
        while stack:
            bit = netlist.resolve(stack.pop())
            if bit in seen or bit.startswith("1'"):
                continue
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                raise PatchError(f"{netlist.path}: {bit} has no driver")
            if driver[0] == "port":
                result.add(bit)
                continue
            master, pins = netlist.cells[driver[0]]
            stack.extend(input_bit for pin, input_bit in pins.items() if netlist.direction(master, pin) != "output")
        return result

    for bit in bits:
        found[bit] = inputs_of(bit)
    return found


def resynthesize(patch, library, liberty_paths, work, scripts):
    os.makedirs(work, exist_ok=True)
    liberty = cell_liberty(patch, library, liberty_paths)
    block = Block(patch)
    gold = f"{work}/block.v"
    block.write(gold, "patch_block")
    reading = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    gold_netlist = Netlist(gold, library)
    outputs = [f"out_{index}" for index in range(len(block.outputs))]
    gold_support = support(gold_netlist, outputs)
    results = {}
    for name in scripts:
        mapped = f"{work}/block_{name}.v"
        options = RESYNTHESIS_SCRIPTS[name]
        run_yosys([*reading, f"read_verilog {gold}", "hierarchy -top patch_block", "flatten",
                   "synth -top patch_block", f"abc -liberty {liberty[0]} {options}".strip(),
                   "opt_clean -purge", "rename patch_block patch_" + name,
                   f"write_verilog -noattr -noexpr {mapped}"], work, f"map_{name}")
        netlist = Netlist(mapped, library)
        # An output that reads only its old inputs adds no path through the base, so no loop can form
        mapped_support = support(netlist, outputs)
        for output in outputs:
            if not mapped_support[output] <= gold_support[output]:
                raise PatchError(f"{mapped}: {output} reads inputs that it did not read before")
        prove_block(gold, "patch_block", mapped, "patch_" + name, liberty, work, f"proof_{name}")
        results[name] = netlist
        print(f"resynthesis {name}: {len(netlist.cells)} cells from {len(block.gates)}, proved equal")
    best = min(results, key=lambda name: (len(results[name].cells), list(scripts).index(name)))
    result = rebuild_patch(patch, block, results[best], best)

    # The patch as written, read back as a block and proved against the first
    final = Block(result, block.input_index)
    final.write(f"{work}/block_patch.v", "patch_final")
    prove_block(gold, "patch_block", f"{work}/block_patch.v", "patch_final", liberty, work, "proof_patch")
    return result


# START PATCHES
# A revision that starts from another revision starts from the base netlist with the earlier patches applied, under
# the names that the routed stage gives their cells and nets in the database: a cut point's net passes to its new
# driver, and the old driver's output is left on a net of its own. As there, a reference to the old driver's pin
# reads the cut net, so every reference is resolved before the old drivers are cut away.
def apply_patch(netlist, patch):
    prefix = patch["prefix"]
    cells = netlist.cells
    for record in patch["gates"] + patch["registers"]:
        if record["name"] in cells:
            raise PatchError(f"{record['name']} of the start patch is already in {netlist.path}")
    outputs = {}
    for record in patch["gates"] + patch["registers"]:
        for pin, net in record["outputs"].items():
            outputs[(record["name"], pin)] = net
    for record in patch["drivers"]:
        cell, pin = record["driver"]["cell"], record["driver"]["pin"]
        source = record["source"]
        if "new" not in source:
            raise PatchError(f"cut point {record['name']} of the start patch is driven by a base net")
        outputs[(source["new"], source["pin"])] = cells[cell][1][pin]

    def net(reference):
        key = reference_key(reference)
        if key[0] == "constant":
            return f"1'{key[1]}"
        if key[0] == "port":
            return key[1]
        if key[0] == "cell":
            bit = cells.get(key[1], (None, {}))[1].get(key[2])
            if bit is None:
                raise PatchError(f"the start patch reads {key[1]}/{key[2]}, which {netlist.path} does not connect")
            return bit
        return outputs[(key[1], key[2])]

    for record in patch["gates"] + patch["registers"]:
        pins = {pin: net(reference) for pin, reference in record["inputs"].items()}
        pins.update({pin: outputs[(record["name"], pin)] for pin in record["outputs"]})
        if "clock" in record:
            clock = record["clock"]
            pins["CLK"] = clock["port"] if "port" in clock else cells[clock["cell"]][1]["GCLK"]
        cells[record["name"]] = (record["master"], pins)
    reconnected = []
    for record in patch["reconnections"]:
        endpoint = record["endpoint"]
        if "port" in endpoint:
            raise PatchError(f"the start patch drives port {endpoint['port']} anew, which a start netlist cannot take")
        reconnected.append((endpoint["cell"], endpoint["pin"], net(record["source"])))
    dropped = [cells[cell][1][pin] for cell, pin, _ in reconnected]
    for cell, pin, bit in reconnected:
        cells[cell][1][pin] = bit
    old_drivers = []
    for index, record in enumerate(patch["drivers"]):
        cells[record["driver"]["cell"]][1][record["driver"]["pin"]] = f"{prefix}_cut_{index}"
        old_drivers.append(record["driver"]["cell"])
    netlist.path = f"{netlist.path} with {prefix}"
    netlist.index()
    sweep(netlist, old_drivers, dropped)


# The routed stage sweeps the old drivers of cut points, then every gate left without a load, from the nets that
# reconnected endpoints dropped and the inputs of each gate it removes; registers, clock gates, macros, gates on
# clock paths and gates that drive a port stay. The start netlist loses the same gates, so that a later patch reads
# only cells that the database still holds.
def sweep(netlist, old_drivers, dropped):
    _, clock_nets = clock_structure(netlist)
    ports = {bit for _, bit in netlist.output_bits()}

    def sweepable(name):
        if name not in netlist.cells or netlist.kind(name) != "gate":
            return False
        master, pins = netlist.cells[name]
        for pin, bit in pins.items():
            bit = netlist.resolve(bit)
            if netlist.direction(master, pin) == "output" and (bit in clock_nets or bit in ports
                                                               or netlist.loads.get(bit)):
                return False
        return True

    def remove(name):
        master, pins = netlist.cells.pop(name)
        inputs = []
        for pin, bit in pins.items():
            bit = netlist.resolve(bit)
            if netlist.direction(master, pin) == "output":
                netlist.driver.pop(bit, None)
            else:
                netlist.loads[bit] = [load for load in netlist.loads[bit] if load[0] != name]
                inputs.append(bit)
        return inputs

    candidates = []
    removed = 0
    for name in old_drivers:
        if sweepable(name):
            candidates += remove(name)
            removed += 1
    candidates += [netlist.resolve(bit) for bit in dropped]
    while candidates:
        following = []
        for bit in sorted(set(candidates)):
            if netlist.loads.get(bit) or bit.startswith("1'"):
                continue
            driver = netlist.driver.get(bit)
            if driver is None or driver[0] == "port" or not sweepable(driver[0]):
                continue
            following += remove(driver[0])
            removed += 1
        candidates = following
    print(f"start patch applied to {netlist.path}: {removed} gates swept")


# PROOF OF THE PATCH
# Simulation matches the base's nets with the revision's by signature, which is no proof: a net that differs only
# under a rare input (an address compare of many bits) reads equal on every pattern. So the base as patched and
# the revision are compared whole. Each is cut at its registers, macros and input ports, which become shared
# inputs named by instance and pin, and each must give the same next state for every register (D where every
# clock gate above it is enabled, GATE or SCE, and Q elsewhere), the same value at every other register and macro
# input, and the same output ports. Yosys proves each compared point by SAT (equiv_simple); the points that it
# does not prove are returned by key.
PROOF_JOBS = 4


class LogicView:
    def __init__(self, netlist, tag, ports, clock_nets):
        self.netlist = netlist
        self.tag = tag
        self.ports = ports
        self.clock_nets = clock_nets
        self.wires = {}
        self.overrides = {}
        self.cut_outputs = set()
        self.instances = []
        self.assigns = []
        self.inputs = set()
        self.outputs = {}

    def port(self, key):
        if key not in self.ports:
            self.ports[key] = f"{'i' if key[0] == 'in' else 'o'}_{len(self.ports)}"
        return self.ports[key]

    def input(self, key):
        name = self.port(("in",) + key)
        self.inputs.add(name)
        return name

    def wire(self, key):
        if key not in self.wires:
            self.wires[key] = f"{self.tag}_w{len(self.wires)}"
        return self.wires[key]

    def net(self, bit):
        netlist = self.netlist
        bit = netlist.resolve(bit)
        if bit.startswith("1'"):
            return f"1'b{bit[2]}"
        if bit in self.overrides:
            return self.overrides[bit]
        driver = netlist.driver.get(bit)
        if driver is None:
            raise PatchError(f"{netlist.path}: {bit} has no driver")
        if driver[0] == "port":
            return self.input(("port", bit))
        name, pin = driver
        kind = netlist.kind(name)
        if kind == "gate":
            if bit in self.clock_nets:
                raise PatchError(f"{netlist.path}: clock net {bit} reaches data logic")
            return self.wire(("net", bit))
        if kind == "clock_gate":
            raise PatchError(f"{netlist.path}: clock gate {name} reaches data logic")
        return self.input((kind, name, pin))

    def gates(self):
        netlist = self.netlist
        for name in sorted(netlist.cells):
            if netlist.kind(name) != "gate":
                continue
            master, pins = netlist.cells[name]
            outputs = [bit for pin, bit in pins.items() if netlist.direction(master, pin) == "output"]
            if any(netlist.resolve(bit) in self.clock_nets for bit in outputs):
                continue
            connections = []
            for pin, bit in sorted(pins.items()):
                if netlist.direction(master, pin) != "output":
                    connections.append(f".{pin}({self.net(bit)})")
                elif (name, pin) in self.cut_outputs:
                    connections.append(f".{pin}({self.wire(('cut', name, pin))})")
                else:
                    connections.append(f".{pin}({self.wire(('net', netlist.resolve(bit)))})")
            self.instances.append(f"  {master} {self.tag}_c{len(self.instances)} ({', '.join(connections)});")

    def compare(self, key, expression):
        self.outputs[self.port(("out",) + key)] = expression

    def enable(self, gate_pins):
        terms = [f"({' | '.join(pins)})" for pins in gate_pins]
        return " & ".join(terms) if terms else "1'b1"

    def text(self, module, inputs, outputs):
        lines = [f"module {module} ({', '.join(inputs + outputs)});"]
        lines += [f"  input {name};" for name in inputs]
        lines += [f"  output {name};" for name in outputs]
        lines += [f"  wire {name};" for name in sorted(self.wires.values())]
        lines += self.instances
        lines += [f"  assign {name} = {self.outputs[name]};" for name in outputs]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def compared_cells(netlist, view, sources, data_pin, register_chain, gate_enable, extra=()):
    """Next state of each register and the value of every other register and macro input, into the view."""
    registers = [(name, netlist.cells[name]) for name in netlist.cells
                 if netlist.kind(name) in ("register", "latch", "macro")]
    registers += list(extra)
    for name, (master, pins) in registers:
        kind = netlist.kind(name) if name in netlist.cells else "register"
        for pin in sorted(pins):
            if pin in ("CLK", "A_CLK", "B_CLK") or pin.startswith(("Q", "A_DOUT", "B_DOUT")):
                continue
            value = data_pin(name, pin)
            if value is None:
                continue
            if kind == "register" and pin == "D":
                enable = view.enable([gate_enable(gate) for gate in register_chain(name)])
                view.compare(("next", name),
                             f"({enable}) ? {value} : {view.input(('register', name, 'Q'))}")
            else:
                view.compare(("pin", name, pin), value)


def gate_liberty(netlist, paths):
    """The Liberty files that define the gates of a netlist."""
    masters = {master for name, (master, _) in netlist.cells.items() if netlist.kind(name) == "gate"}
    chosen = [path for path in paths if masters & set(read_liberty([path]))]
    if not chosen:
        raise PatchError("no Liberty file defines the netlist's gates")
    return chosen


def prove_patch(base, new, patch, liberty_paths, work):
    os.makedirs(work, exist_ok=True)
    ports = {}
    new_sources, new_clock_nets = clock_structure(new)
    base_sources, base_clock_nets = clock_structure(base)

    # The revision
    gold = LogicView(new, "g", ports, new_clock_nets)
    gold.gates()

    def gold_pin(name, pin):
        master, pins = new.cells[name]
        if new.direction(master, pin) == "output":
            return None
        return gold.net(pins[pin])

    def gold_enable(gate):
        pins = new.cells[gate][1]
        return [gold.net(pins[pin]) for pin in ("GATE", "SCE") if pin in pins]

    compared_cells(new, gold, new_sources, gold_pin, lambda name: gate_chain(new_sources, name), gold_enable)
    for port, bit in new.output_bits():
        gold.compare(("port", port), gold.net(bit))

    # The base as patched
    view = LogicView(base, "p", ports, base_clock_nets)
    new_outputs = {}
    for record in patch["gates"]:
        for pin in record["outputs"]:
            new_outputs[(record["name"], pin)] = view.wire(("new", record["name"], pin))
    registers = {record["name"]: record for record in patch["registers"]}

    def reference(ref):
        key = reference_key(ref)
        if key[0] == "constant":
            return f"1'b{key[1]}"
        if key[0] == "port":
            return view.net(key[1])
        if key[0] == "cell":
            bit = base.cells[key[1]][1].get(key[2])
            if bit is None:
                raise PatchError(f"the patch reads {key[1]}/{key[2]}, which is not connected in the base")
            return view.net(bit)
        if key[1] in registers:
            return view.input(("register", key[1], key[2]))
        if (key[1], key[2]) not in new_outputs:
            raise PatchError(f"the patch reads {key[1]}/{key[2]}, which it does not define")
        return new_outputs[(key[1], key[2])]

    for record in patch["drivers"]:
        cell, pin = record["driver"]["cell"], record["driver"]["pin"]
        view.cut_outputs.add((cell, pin))
    for record in patch["drivers"]:
        cell, pin = record["driver"]["cell"], record["driver"]["pin"]
        view.overrides[base.resolve(base.cells[cell][1][pin])] = reference(record["source"])
    view.gates()
    for record in patch["gates"]:
        connections = [f".{pin}({reference(ref)})" for pin, ref in sorted(record["inputs"].items())]
        connections += [f".{pin}({new_outputs[(record['name'], pin)]})" for pin in sorted(record["outputs"])]
        view.instances.append(f"  {record['master']} p_c{len(view.instances)} ({', '.join(connections)});")
    reconnected = {}
    for record in patch["reconnections"]:
        endpoint = record["endpoint"]
        key = ("port", endpoint["port"]) if "port" in endpoint else (endpoint["cell"], endpoint["pin"])
        reconnected[key] = reference(record["source"])

    def patched_pin(name, pin):
        if name in registers:
            ref = registers[name]["inputs"].get(pin)
            return None if ref is None else reference(ref)
        master, pins = base.cells[name]
        if base.direction(master, pin) == "output":
            return None
        if (name, pin) in reconnected:
            return reconnected[(name, pin)]
        return view.net(pins[pin])

    def patched_enable(gate):
        pins = base.cells[gate][1]
        return [patched_pin(gate, pin) for pin in ("GATE", "SCE") if pin in pins]

    def patched_chain(name):
        if name not in registers:
            return gate_chain(base_sources, name)
        clock = registers[name]["clock"]
        if "port" in clock:
            return []
        return [clock["cell"]] + gate_chain(base_sources, clock["cell"])

    extra = [(name, (record["master"], {pin: None for pin in record["inputs"]})) for name, record in registers.items()]
    compared_cells(base, view, base_sources, patched_pin, patched_chain, patched_enable, extra)
    for port, bit in base.output_bits():
        view.compare(("port", port), reconnected.get(("port", port)) or view.net(bit))

    missing = sorted(key for key, name in ports.items() if key[0] == "out"
                     and (name in gold.outputs) != (name in view.outputs))
    inputs = sorted(name for key, name in ports.items() if key[0] == "in")
    outputs = sorted(name for key, name in ports.items() if key[0] == "out"
                     and name in gold.outputs and name in view.outputs)
    # The points are proved in PROOF_JOBS parts side by side; each part keeps only the logic of its own points
    names = {name: key[1:] for key, name in ports.items() if key[0] == "out"}
    parts = [outputs[index::PROOF_JOBS] for index in range(PROOF_JOBS)]
    scripts = []
    for index, part in enumerate(parts):
        with open(f"{work}/gold_{index}.v", "w") as stream:
            stream.write(gold.text("gold", inputs, part))
        with open(f"{work}/gate_{index}.v", "w") as stream:
            stream.write(view.text("gate", inputs, part))
        scripts.append([*(f"read_liberty -ignore_miss_func {path}" for path in liberty_paths),
                        f"read_verilog {work}/gold_{index}.v", f"read_verilog {work}/gate_{index}.v",
                        "flatten gold gate", "opt_clean", "equiv_make gold gate equiv", "hierarchy -top equiv",
                        "equiv_simple", "equiv_status"])
    with concurrent.futures.ThreadPoolExecutor(PROOF_JOBS) as pool:
        logs = list(pool.map(lambda index: run_yosys(scripts[index], work, f"proof_{index}"), range(PROOF_JOBS)))
    failed = set()
    total = proven = 0
    for index, log in enumerate(logs):
        match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) "
                          r"are unproven", log)
        if not match:
            raise PatchError(f"cannot read the proof's result in {work}/proof_{index}.log")
        part_total, part_proven, part_unproven = (int(group) for group in match.groups())
        if parts[index] and part_total == 0:
            raise PatchError(f"{work}/proof_{index}.log compared nothing")
        total += part_total
        proven += part_proven
        named = set()
        for line in log.splitlines():
            found = re.search(r"Unproven \$equiv .*?\\(o_\d+)_gold", line)
            if found:
                named.add(names[found.group(1)])
        if part_unproven and not named:
            raise PatchError(f"{part_unproven} points unproven, but none named in {work}/proof_{index}.log")
        failed |= named
    failed |= {key[1:] for key in missing}
    print(f"patch proof: {len(outputs)} points compared, {proven} proved, "
          f"{len(failed)} not")
    return sorted(failed, key=repr)


def rebuild_patch(patch, block, netlist, script):
    prefix = patch["prefix"]
    names = {name: f"{prefix}_logic_{index}" for index, name in enumerate(sorted(netlist.cells))}
    gates = []
    for name in sorted(netlist.cells):
        master, pins = netlist.cells[name]
        outputs = {pin: f"{names[name]}_{pin.lower()}" for pin in sorted(pins)
                   if netlist.direction(master, pin) == "output"}
        gates.append({"name": names[name], "master": master, "inputs": {}, "outputs": outputs})

    def reference(bit):
        bit = netlist.resolve(bit)
        if bit.startswith("1'"):
            return {"constant": int(bit[2])}
        driver = netlist.driver[bit]
        if driver[0] == "port":
            return block.inputs[int(bit[3:])]
        return {"new": names[driver[0]], "pin": driver[1]}

    for record, name in zip(gates, sorted(netlist.cells)):
        master, pins = netlist.cells[name]
        record["inputs"] = {pin: reference(bit) for pin, bit in sorted(pins.items())
                            if netlist.direction(master, pin) != "output"}
    added = []

    def buffered(source):
        name = f"{prefix}_logic_buffer_{len(added)}"
        added.append({"name": name, "master": "sg13g2_buf_1", "inputs": {"A": source}, "outputs": {"X": f"{name}_x"}})
        return {"new": name, "pin": "X"}

    count = len(patch["reconnections"])
    result = dict(patch)
    result["reconnections"] = [{**record, "source": reference(f"out_{index}")}
                               for index, record in enumerate(patch["reconnections"])]
    drivers = []
    taken = set()
    for index, record in enumerate(patch["drivers"]):
        source = reference(f"out_{count + index}")
        if "new" not in source or reference_key(source) in taken:
            source = buffered(source)
        taken.add(reference_key(source))
        drivers.append({**record, "source": source})
    result["drivers"] = drivers
    count += len(patch["drivers"])
    registers = []
    for record in patch["registers"]:
        inputs = {}
        for pin in sorted(record["inputs"]):
            inputs[pin] = reference(f"out_{count}")
            count += 1
        registers.append({**record, "inputs": inputs})
    result["registers"] = registers
    result["gates"] = gates + added
    reused = {reference_key(reference) for record in result["gates"] + result["registers"]
              for reference in record["inputs"].values() if "cell" in reference}
    reused |= {reference_key(record["source"]) for record in result["reconnections"] if "cell" in record["source"]}
    result["summary"] = {**patch["summary"], "new_gates": len(result["gates"]), "reused_base_drivers": len(reused),
                         "gates_before_resynthesis": len(patch["gates"]), "resynthesis_script": script}
    return result


PROOF_ATTEMPTS = 3


def cut_names_read(netlist, keys):
    """Public net names in the combinational fan-in of the compared points, through gates to registers and ports."""
    sources, _ = clock_structure(netlist)
    stack = []
    for key in keys:
        if key[0] == "port":
            stack.append(netlist.resolve(key[1]))
        elif key[0] == "next":
            stack.append(netlist.cells[key[1]][1]["D"])
            for gate in (gate_chain(sources, key[1]) if (key[1], "CLK") in sources else []):
                stack.extend(netlist.cells[gate][1][pin] for pin in ("GATE", "SCE") if pin in netlist.cells[gate][1])
        elif key[1] in netlist.cells:
            stack.append(netlist.cells[key[1]][1][key[2]])
    seen = set()
    while stack:
        bit = netlist.resolve(stack.pop())
        if bit in seen or bit.startswith("1'"):
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "gate":
            continue
        master, pins = netlist.cells[driver[0]]
        stack.extend(input_bit for pin, input_bit in pins.items() if netlist.direction(master, pin) != "output")
    names = set()
    for wire in netlist.wires:
        bits = [f"{wire}[{bit}]" for bit in range(min(netlist.widths[wire]), max(netlist.widths[wire]) + 1)] \
            if wire in netlist.widths else [wire]
        names.update(bit for bit in bits if netlist.resolve(bit) in seen)
    return names


def main():
    parser = argparse.ArgumentParser(description="functional patch between two flat netlists")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="start of every new gate and net name")
    parser.add_argument("--output", help="the patch (required unless --prove)")
    parser.add_argument("--start-patch", action="append", default=[], metavar="JSON",
                        help="patch of an earlier revision, applied to the base first; repeat in order")
    parser.add_argument("--prove", metavar="JSON",
                        help="only prove this patch against the revision; fails on any unproved point")
    parser.add_argument("--cut", action="append", metavar="PATTERN",
                        help="public nets that may be cut, * for any characters; repeat for more (default: all)")
    parser.add_argument("--no-cut", action="store_true", help="cut at no net")
    parser.add_argument("--resynthesize", action="store_true",
                        help="map the new gates again with Yosys and keep the smallest proved result")
    parser.add_argument("--resynthesis-script", action="append", choices=sorted(RESYNTHESIS_SCRIPTS),
                        help="script to try; repeat for more (default: every script)")
    parser.add_argument("--resynthesis-work", metavar="FOLDER",
                        help="folder for the resynthesis files (default: resynthesis beside the output)")
    options = parser.parse_args()
    cut_patterns = [] if options.no_cut else options.cut or ["*"]
    try:
        library = read_liberty(options.liberty)
        base = Netlist(options.base, library)
        for path in options.start_patch:
            with open(path) as stream:
                apply_patch(base, json.load(stream))
        revision = Netlist(options.revision, library)
        if options.prove:
            with open(options.prove) as stream:
                patch = json.load(stream)
            failed = prove_patch(base, revision, patch, gate_liberty(base, options.liberty),
                                 options.resynthesis_work or f"{options.prove}.proof")
            for key in failed:
                print(f"not proved: {' '.join(key)}")
            sys.exit(1 if failed else 0)
        if not options.output:
            raise PatchError("--output is required")
        work = options.resynthesis_work or os.path.join(os.path.dirname(options.output) or ".", "resynthesis")
        strict_endpoints = set()
        strict_cuts = set()
        for attempt in range(1, PROOF_ATTEMPTS + 1):
            patch = build_patch(base, revision, options.prefix, cut_patterns, frozenset(strict_endpoints),
                                frozenset(strict_cuts))
            if options.resynthesize:
                patch = resynthesize(patch, library, options.liberty, f"{work}/attempt{attempt}",
                                     options.resynthesis_script or list(RESYNTHESIS_SCRIPTS))
                check_loops(base, patch["drivers"], patch["gates"])
            failed = prove_patch(base, revision, patch, gate_liberty(base, options.liberty), f"{work}/proof{attempt}")
            patch["summary"]["proof_attempts"] = attempt
            patch["summary"]["strict_endpoints"] = len(strict_endpoints)
            patch["summary"]["strict_cut_points"] = len(strict_cuts)
            if not failed:
                break
            for key in failed:
                print(f"attempt {attempt}: not proved: {' '.join(key)}")
            # The next attempt reuses base nets by structure only in each unproved endpoint's cone and in the cones
            # of the cut points that the revision's logic of those endpoints reads
            strict_endpoints |= set(failed)
            strict_cuts |= cut_names_read(revision, strict_endpoints)
        else:
            raise PatchError(f"{len(failed)} points unproved after {PROOF_ATTEMPTS} attempts (see {work})")
    except PatchError as error:
        sys.exit(f"eco_diff: {error}")
    with open(options.output, "w") as stream:
        json.dump(patch, stream, indent=1)
        stream.write("\n")
    summary = patch["summary"]
    for name, count in summary.items():
        print(f"{name.replace('_', ' ')}: {count}")
    for record in patch["reconnections"]:
        endpoint = record["endpoint"]
        print("  endpoint", endpoint.get("port") or f"{endpoint['cell']}/{endpoint['pin']}")
    for record in patch["drivers"]:
        print("  cut point", record["name"])
    for record in patch["registers"]:
        print("  register", record["name"], "clock", record["clock"])


if __name__ == "__main__":
    main()
