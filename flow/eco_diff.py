#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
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
                if match.group(1) != "wire":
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
# instance and get the same random values in both netlists; buffers pass their input on. Synthesis maps unchanged
# logic differently once anything changes, so nets are matched by signature, and structure only picks among
# equal signatures. Equal signatures are no proof: the revision's equivalence check is.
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
    def __init__(self, netlist, identity, clock_nets):
        self.netlist = netlist
        self.identity = identity
        self.clock_nets = clock_nets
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
            name, pin = source
            master, pins = self.netlist.cells[name]
            kind = self.netlist.kind(name)
            if kind != "gate":
                key = (kind, name, pin)
                self.structure[top] = self.identity.intern(key)
                self.signature[top] = source_signature(key)
                continue
            inputs = sorted((input_pin, bit) for input_pin, bit in pins.items()
                            if self.netlist.direction(master, input_pin) != "output")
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
            numbers = [(input_pin, self.structure[bit]) for input_pin, bit in inputs]
            if SYMMETRIC.match(master):
                numbers = sorted(number for _, number in numbers)
            self.structure[top] = self.identity.intern((master, pin, tuple(numbers)))
            function = self.identity.function(self.netlist.library, master, pin, [input_pin for input_pin, _ in inputs])
            self.signature[top] = function([self.signature[bit] for _, bit in inputs], MASK)
            visiting.discard(top)
        return self.signature[wanted]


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
# shares the most registers, or else the one with the same enable.
def match_gates(base, new, base_sources, new_sources, base_cones, new_cones):
    base_sinks = gate_sinks(base, base_sources)
    new_sinks = gate_sinks(new, new_sources)
    base_gates = [name for name in base.cells if base.kind(name) == "clock_gate"]
    new_gates = [name for name in new.cells if new.kind(name) == "clock_gate"]
    pairs = {}
    for gate in new_gates:
        if gate in base.cells and not re.fullmatch(r"_\d+_", gate):
            pairs[gate] = gate
            continue
        owners = {}
        for candidate in base_gates:
            shared = len(new_sinks[gate] & base_sinks[candidate])
            if shared:
                owners[candidate] = shared
        if owners:
            pairs[gate] = max(sorted(owners), key=lambda candidate: owners[candidate])
            continue
        enable = new_cones.of(new.cells[gate][1]["GATE"])
        equal = [candidate for candidate in base_gates if base_cones.of(base.cells[candidate][1]["GATE"]) == enable]
        if len(equal) == 1:
            pairs[gate] = equal[0]
    used = defaultdict(list)
    for gate, partner in pairs.items():
        used[partner].append(gate)
    for partner, gates in used.items():
        if len(gates) > 1:
            raise PatchError(f"clock gates {', '.join(sorted(gates))} of the revision all pair with {partner}")
    return pairs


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


# PATCH
def build_patch(base, new, prefix):
    identity = Identity()
    base_sources, base_clock_nets = clock_structure(base)
    new_sources, new_clock_nets = clock_structure(new)
    base_cones = Cones(base, identity, base_clock_nets)
    new_cones = Cones(new, identity, new_clock_nets)

    for name in base.cells:
        if base.kind(name) in ("register", "macro", "latch") and name not in new.cells:
            raise PatchError(f"{name} of the base is missing from the revision")
    for name in new.cells:
        kind = new.kind(name)
        if kind == "macro" and name not in base.cells:
            raise PatchError(f"macro {name} is new in the revision")
        if kind == "latch" and name not in base.cells:
            raise PatchError(f"latch {name} is new in the revision")
        if name in base.cells and kind != "gate" and base.cells[name][0] != new.cells[name][0]:
            raise PatchError(f"{name} is a {base.cells[name][0]} in the base and a {new.cells[name][0]} in the revision")

    pairs = match_gates(base, new, base_sources, new_sources, base_cones, new_cones)
    for key, source in new_sources.items():
        if key[0] not in base.cells or new.kind(key[0]) == "clock_gate":
            continue
        mapped = map_clock(source, pairs, f"{key[0]}/{key[1]}")
        driver, pin = base_sources[key]
        expected = {"port": pin} if driver == "port" else {"cell": driver}
        if mapped != expected:
            raise PatchError(f"{key[0]}/{key[1]} moves from clock {expected} to {mapped}")

    # Base drivers by signature, and by structure among those
    base_by_signature = defaultdict(dict)
    for bit in sorted(base.driver):
        if bit in base_clock_nets:
            continue
        signature = base_cones.of(bit)
        base_by_signature[signature].setdefault(base_cones.structure[bit], base_cones.source(bit))
    matches = defaultdict(int)

    def same(new_bit, base_bit):
        if new_cones.of(new_bit) != base_cones.of(base_bit):
            return False
        exact = new_cones.structure[new_bit] == base_cones.structure[base_bit]
        matches["endpoints by structure" if exact else "endpoints by simulation only"] += 1
        return True

    def base_equal(bit):
        candidates = base_by_signature.get(new_cones.of(bit))
        if not candidates:
            return None
        structure = new_cones.structure[bit]
        exact = structure in candidates
        matches["reused by structure" if exact else "reused by simulation only"] += 1
        return candidates[structure] if exact else candidates[min(candidates)]

    # A net that is the complement of a base net becomes an inverter on that net
    inverters = {}

    def base_complement(bit):
        candidates = base_by_signature.get(MASK ^ new_cones.of(bit))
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
    reconnections = []
    reused = set()
    output_nets = {}

    def net_name(name, pin):
        if new.kind(name) == "register":
            return new.cells[name][1][pin]
        return f"{prefix}_net_{len(output_nets)}"

    def reference(bit):
        source = new_cones.source(bit)
        if source[0] == "constant":
            return {"constant": source[1]}
        equal = base_equal(bit)
        if equal is not None:
            return base_reference(equal)
        inverted = base_complement(bit)
        if inverted is not None:
            return inverted
        if source[0] == "port":
            raise PatchError(f"{bit}: source {source} has no equal in the base")
        name, pin = source
        kind = new.kind(name)
        if kind == "register":
            if name in base.cells:
                raise PatchError(f"register {name} output {pin} does not match the base")
            add_register(name)
        elif kind == "gate":
            add_gate(name)
        else:
            raise PatchError(f"{bit} comes from {name} ({kind}), which has no equal in the base")
        key = (name, pin)
        if key not in output_nets:
            output_nets[key] = net_name(name, pin)
        return {"new": cell_name(name), "pin": pin}

    def cell_name(name):
        return name if new.kind(name) == "register" else f"{prefix}_{name.strip('_')}"

    pending = []

    def add_gate(name):
        if name not in new_cells:
            new_cells[name] = None
            pending.append(name)

    def add_register(name):
        if name not in new_registers:
            new_registers[name] = None
            pending.append(name)

    for key, bit in sorted(new_endpoints.items()):
        if key[0] != "port" and key[0] not in base.cells:
            continue
        if key[0] != "port" and new.kind(key[0]) == "clock_gate":
            base_key = (pairs.get(key[0]), key[1])
            if base_key[0] is None:
                raise PatchError(f"clock gate {key[0]} of the revision has no equal in the base")
        else:
            base_key = key
        if base_key not in base_endpoints:
            raise PatchError(f"endpoint {key[0]}/{key[1]} is missing from the base")
        if same(bit, base_endpoints[base_key]):
            continue
        reconnections.append({"endpoint": endpoint_record(base_key), "source": reference(bit)})

    while pending:
        name = pending.pop()
        master, pins = new.cells[name]
        inputs = {}
        for pin, bit in sorted(pins.items()):
            if new.direction(master, pin) == "output" or pin in clock_pins(new, name):
                continue
            inputs[pin] = reference(bit)
        record = {"name": cell_name(name), "master": master, "inputs": inputs}
        if name in new_registers:
            record["clock"] = map_clock(new_sources[(name, "CLK")], pairs, name)
            new_registers[name] = record
        else:
            new_cells[name] = record

    for (name, pin), net in output_nets.items():
        record = new_registers.get(name) or new_cells[name]
        record.setdefault("outputs", {})[pin] = net

    gates = [new_cells[name] for name in sorted(new_cells)] + list(inverters.values())
    return {
        "prefix": prefix,
        "base": base.path,
        "revision": new.path,
        "summary": {
            "changed_endpoints": len(reconnections),
            "new_gates": len(gates),
            "new_registers": len(new_registers),
            "reused_base_drivers": len(reused),
            **{name.replace(" ", "_"): count for name, count in sorted(matches.items())},
        },
        "reconnections": reconnections,
        "gates": gates,
        "registers": [new_registers[name] for name in sorted(new_registers)],
    }


def main():
    parser = argparse.ArgumentParser(description="functional patch between two flat netlists")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="start of every new gate and net name")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        library = read_liberty(options.liberty)
        base = Netlist(options.base, library)
        revision = Netlist(options.revision, library)
        patch = build_patch(base, revision, options.prefix)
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
    for record in patch["registers"]:
        print("  register", record["name"], "clock", record["clock"])


if __name__ == "__main__":
    main()
