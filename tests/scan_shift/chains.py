#!/usr/bin/env python3
# Scan chain tracer and bench tables

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=~#@*])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "logic", "supply0", "supply1", "tri")
SCAN_PINS = {"CLK", "D", "SI", "SE", "QN"}
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"chains: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(match.group())
    if position != len(text):
        raise SystemExit(f"chains: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    # Expand a sized literal into bit keys, most significant first
    if "'" not in literal:
        value = int(literal)
        return ["1" if value >> bit & 1 else "0" for bit in range(31, -1, -1)]
    width, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width)
    if re.search(r"[xXzZ]", digits):
        return ["x"] * width
    value = int(digits, base)
    return ["1" if value >> bit & 1 else "0" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        # Bit keys of a port, in the order of its declared range
        if port not in self.ranges:
            return [port]
        left, right = self.ranges[port]
        step = -1 if left >= right else 1
        return [f"{port}[{bit}]" for bit in range(left, right + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SystemExit(f"chains: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def bit_range(self):
        self.take("[")
        left = int(self.take())
        self.take(":")
        right = int(self.take())
        self.take("]")
        return left, right

    def expression(self, module):
        # Return the bit keys of a connection, most significant first
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            left = int(self.take())
            if self.peek() == ":":
                self.take()
                right = int(self.take())
                self.take("]")
                step = -1 if left >= right else 1
                return [f"{name}[{bit}]" for bit in range(left, right + step, step)]
            self.take("]")
            return [f"{name}[{left}]"]
        if name in module.ranges:
            left, right = module.ranges[name]
            step = -1 if left >= right else 1
            return [f"{name}[{bit}]" for bit in range(left, right + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = Module(self.take())
            self.header(module)
            self.items(module)
            found[module.name] = module
        return found

    def header(self, module):
        if self.peek() == "#":
            raise SystemExit(f"chains: parameters of {module.name} are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS or token in ("wire", "logic", "reg", "[", "]", ":", ",") \
                        or token[0].isdigit():
                    raise SystemExit(f"chains: {module.name} declares its ports in its header")
                module.ports.append(token)
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")

    def items(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                declared_range = None
                names = []
                while self.peek() != ";":
                    item = self.take()
                    if item == "[":
                        self.index -= 1
                        declared_range = self.bit_range()
                    elif item not in ("wire", "logic", "reg", ","):
                        names.append(item)
                self.take(";")
                for name in names:
                    if token in DIRECTIONS:
                        module.direction[name] = token
                    if declared_range is not None:
                        module.ranges[name] = declared_range
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                negate = self.peek() == "~"
                if negate:
                    self.take()
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SystemExit(f"chains: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right, negate))
                continue
            if token in ("always", "always_ff", "always_comb", "always_latch", "initial", "function", "task",
                         "parameter", "localparam", "generate"):
                raise SystemExit(f"chains: {module.name} is not a structural netlist ({token})")

            # Cell or module instance
            cell = token
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


MODEL = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;\s*$")
BEHAVIOUR = re.compile(r"\b(always\w*|initial|reg|function|task)\b")


def read_models(paths):
    # Read port directions and the function of one-input cells from the simulation models
    models = {}
    kinds = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in MODEL.findall(text):
            model = Module(name)
            for direction, left, right, port in PORT.findall(body):
                model.ports.append(port)
                model.direction[port] = direction
                if left:
                    model.ranges[port] = (int(left), int(right))
            assigns = []
            plain = not BEHAVIOUR.search(body)
            for line in body.split(";"):
                if line.strip().startswith("assign"):
                    match = ASSIGN.match(line + ";")
                    if match:
                        assigns.append(([match.group(1)], [match.group(3)], match.group(2) == "~"))
                    else:
                        plain = False
            model.assigns = assigns
            models[name] = model
            kinds[name] = model_kind(model, plain)
    return models, kinds


def model_kind(model, plain):
    ports = set(model.ports)
    inputs = [port for port in model.ports if model.direction[port] == "input"]
    outputs = [port for port in model.ports if model.direction[port] == "output"]
    if SCAN_PINS <= ports:
        return "scan_flop"
    if GATE_PINS <= ports:
        return "clock_gate"
    if {"CLK", "D"} <= ports and {"Q", "QN"} & ports:
        return "plain_flop"
    if plain and len(inputs) == 1 and len(outputs) == 1 and not model.ranges:
        return single_input_kind(model, inputs[0], outputs[0])
    return None


def single_input_kind(model, input_port, output_port):
    # A buffer or inverter is a chain of plain and inverted assigns from the input to the output
    source = {}
    for left, right, negate in model.assigns:
        if len(left) != 1 or len(right) != 1:
            return None
        source[left[0]] = (right[0], negate)
    net = output_port
    inverted = False
    for _ in range(len(source) + 1):
        if net == input_port:
            return "inverter" if inverted else "buffer"
        if net not in source:
            return None
        net, negate = source[net]
        inverted ^= negate
    return None


class Design:
    def __init__(self, netlists, models, kinds):
        self.modules = netlists
        self.models = models
        self.kinds = kinds
        instantiated = {cell for module in netlists.values() for cell, _, _ in module.instances}
        roots = [name for name in netlists if name not in instantiated]
        if len(roots) != 1:
            raise SystemExit(f"chains: expected one top module, found {roots}")
        self.root = roots[0]
        self.index = {name: self.build_index(module) for name, module in netlists.items()}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.models[cell].direction.get(pin)

    def pin_bits(self, cell, pin):
        owner = self.modules.get(cell) or self.models[cell]
        return owner.port_bits(pin)

    def build_index(self, module):
        loads = defaultdict(list)
        drivers = {}
        missing = set()
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell not in self.modules and cell not in self.models:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction is None:
                    raise SystemExit(f"chains: {cell} has no pin {pin} ({name} in {module.name})")
                cell_bits = self.pin_bits(cell, pin)
                if len(cell_bits) != len(bits):
                    raise SystemExit(f"chains: {name}.{pin} connects {len(bits)} bits to {len(cell_bits)}")
                for net, cell_bit in zip(bits, cell_bits):
                    if direction == "input":
                        loads[net].append((number, pin, cell_bit))
                    else:
                        drivers[net] = (number, pin, cell_bit)
        if missing:
            raise SystemExit(f"chains: no model for {', '.join(sorted(missing))}")
        aliases = defaultdict(list)
        sources = {}
        for left, right, negate in module.assigns:
            for target, source in zip(left, right):
                aliases[source].append((target, negate))
                sources[target] = source
        outputs = {}
        inputs = {}
        for port in module.ports:
            for position, bit in enumerate(module.port_bits(port)):
                if module.direction.get(port) == "output":
                    outputs[bit] = port
                else:
                    inputs[bit] = (port, position)
        return {"loads": loads, "drivers": drivers, "aliases": aliases, "sources": sources, "outputs": outputs,
                "inputs": inputs}

    def follow(self, path, net):
        # Find every scan input and scan_out bit that a net reaches through buffers, inverters,
        # assigns and module ports, with the number of inversions on the way
        found = []
        seen = set()
        pending = [(path, net, False)]
        while pending:
            path, net, inverted = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = self.module_at(path)
            module = self.modules[module_name]
            index = self.index[module_name]
            for target, negate in index["aliases"].get(net, []):
                pending.append((path, target, inverted ^ negate))
            if net in index["outputs"]:
                if path:
                    parent_path = path[:-1]
                    parent = self.modules[self.module_at(parent_path)]
                    pins = parent.instances[path[-1]][2]
                    port = index["outputs"][net]
                    for outer, inner in zip(pins.get(port, []), module.port_bits(port)):
                        if inner == net:
                            pending.append((parent_path, outer, inverted))
                elif re.fullmatch(r"scan_out\[\d+\]", net):
                    found.append(("port", path, net, inverted))
            for number, pin, cell_bit in index["loads"].get(net, []):
                cell, name, pins = module.instances[number]
                if cell in self.modules:
                    pending.append((path + (number,), cell_bit, inverted))
                    continue
                kind = self.kinds.get(cell)
                if kind in ("buffer", "inverter"):
                    output_pin = next(p for p in pins if self.pin_direction(cell, p) == "output")
                    if pins[output_pin]:
                        pending.append((path, pins[output_pin][0], inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", path, number, inverted))
        return found

    def clock_gates(self, path, number):
        # Walk back from a flop's clock pin through buffers, inverters and module ports, and collect
        # every clock gate on the way
        gates = []
        net = self.modules[self.module_at(path)].instances[number][2]["CLK"][0]
        for _ in range(1000):
            module = self.modules[self.module_at(path)]
            index = self.index[module.name]
            if net in index["sources"]:
                net = index["sources"][net]
            elif net in index["drivers"]:
                driver, pin, cell_bit = index["drivers"][net]
                cell, name, pins = module.instances[driver]
                kind = self.kinds.get(cell)
                if cell in self.modules:
                    path = path + (driver,)
                    net = cell_bit
                elif kind in ("buffer", "inverter"):
                    input_pin = next(p for p in pins if self.pin_direction(cell, p) == "input")
                    net = pins[input_pin][0]
                elif kind == "clock_gate":
                    gates.append((path, driver))
                    net = pins["CLK"][0]
                else:
                    return gates
            elif net in index["inputs"] and path:
                port, position = index["inputs"][net]
                parent = self.modules[self.module_at(path[:-1])]
                net = parent.instances[path[-1]][2][port][position]
                path = path[:-1]
            else:
                return gates
        raise SystemExit(f"chains: the clock of {self.display((path, number))} loops")

    def module_at(self, path):
        name = self.root
        for number in path:
            name = self.modules[name].instances[number][0]
        return name

    def flop_output(self, path, number):
        module = self.modules[self.module_at(path)]
        pins = module.instances[number][2]
        return pins["QN"][0] if pins.get("QN") else None

    def all_flops(self, path=(), kind="scan_flop"):
        module = self.modules[self.module_at(path)]
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell in self.modules:
                yield from self.all_flops(path + (number,), kind)
            elif self.kinds.get(cell) == kind:
                yield path, number

    def hierarchical_name(self, path, number):
        parts = []
        name = self.root
        for step in path + (number,):
            instance = self.modules[name].instances[step]
            parts.append(instance[1])
            name = instance[0]
        return parts

    def trace(self, bit):
        # Walk one chain from scan_in[bit] to scan_out[bit]
        flops = []
        hops = []
        visited = set()
        net = f"scan_in[{bit}]"
        path = ()
        while True:
            found = self.follow(path, net)
            if not found:
                where = "scan_in" if not flops else self.display(flops[-1])
                return flops, hops, f"chain stops at {where}, which reaches no scan input"
            if len(found) > 1:
                where = "scan_in" if not flops else self.display(flops[-1])
                names = ", ".join(self.display(item[1:3]) if item[0] == "flop" else item[2] for item in found[:3])
                return flops, hops, f"chain forks at {where} into {names}"
            kind, found_path, target, inverted = found[0]
            hops.append(int(inverted))
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    return flops, hops, f"chain ends at {target}"
                return flops, hops, None
            key = (found_path, target)
            if key in visited:
                return flops, hops, f"chain loops back to {self.display(key)}"
            visited.add(key)
            flops.append(key)
            path = found_path
            net = self.flop_output(found_path, target)
            if net is None:
                return flops, hops, f"{self.display(key)} has no QN connection"

    def display(self, key):
        path, number = key
        return "/".join(part.lstrip("\\") for part in self.hierarchical_name(path, number))


def escape(name):
    return name + " " if name.startswith("\\") else name


def sv_list(values):
    lines = []
    for start in range(0, len(values), 32):
        lines.append("    " + ", ".join(str(value) for value in values[start:start + 32]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', "'") + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the cell models and the netlists
    models, kinds = read_models(arguments.models)
    netlists = {}
    for path in arguments.netlists:
        with open(path) as handle:
            found = Parser(tokenize(handle.read())).modules()
        print(f"chains: read {path} ({', '.join(found)})", flush=True)
        netlists.update(found)

    # Give cells without a model and without connections, such as taps, an empty module
    physical = set()
    for module in netlists.values():
        for cell, name, pins in module.instances:
            if cell not in netlists and cell not in models and not any(pins.values()):
                physical.add(cell)
    for cell in physical:
        models[cell] = Module(cell)
        kinds[cell] = None
    with open(f"{arguments.output}/physical_cells.v", "w") as handle:
        for cell in sorted(physical):
            handle.write(f"module {cell} ();\nendmodule\n")
    design = Design(netlists, models, kinds)
    root = netlists[design.root]
    print(f"chains: top module {design.root}", flush=True)

    # Find the level's clocks and chain bits
    if "scan_in" not in root.ranges or "scan_out" not in root.ranges:
        raise SystemExit(f"chains: {design.root} has no scan_in and scan_out buses")
    scan_bits = root.ranges["scan_in"][0] + 1
    staggered = all(f"scan_clk{group}" in root.direction for group in range(4))
    if staggered:
        engine_chains = 0
        for cell, name, pins in root.instances:
            if cell in netlists and "scan_in" in netlists[cell].ranges:
                engine_chains = netlists[cell].ranges["scan_in"][0] + 1
        if engine_chains == 0:
            raise SystemExit("chains: no engine with scan chains under the top")
        groups = [bit // engine_chains if bit < 4 * engine_chains else 0 for bit in range(scan_bits)]
        clock_ports = {f"scan_clk{group}": f"scan_clock[{group}]" for group in range(4)}
        clock_ports["clk"] = "1'b0"
    elif "clk" in root.direction:
        groups = [0] * scan_bits
        clock_ports = {"clk": "scan_clock[0]"}
    else:
        raise SystemExit(f"chains: {design.root} has neither scan_clk0 to scan_clk3 nor clk")

    # Trace every chain, and check that it stays in the engine or level that its bit belongs to
    chains = []
    reached = set()
    for bit in range(scan_bits):
        flops, hops, error = design.trace(bit)
        reached.update(flops)
        owner = f"u_engine{groups[bit]}" if staggered and bit < 4 * engine_chains else ""
        for key in flops:
            if error is None and (design.hierarchical_name(*key)[0] if key[0] else "") != owner:
                error = f"chain leaves {owner or design.root} at {design.display(key)}"
        print(f"chains: chain {bit:2d} group {groups[bit]} {len(flops):4d} flops {error or 'traced'}", flush=True)
        chains.append((bit, [] if error else flops, hops, error))

    # Find flops that are on no chain, or that are not scan flops
    # Spare flops are plain flops kept off the chains until a metal change uses them, so they are counted
    # apart. The floorplan and target checks hold them to their tie cells.
    unchained = [key for key in design.all_flops() if key not in reached]
    plain = []
    spares = 0
    for key in design.all_flops(kind="plain_flop"):
        if design.hierarchical_name(*key)[-1].lstrip("\\").startswith("spare_"):
            spares += 1
        else:
            plain.append(key)
    print(f"chains: {spares} spare flops left off the chains", flush=True)
    problems = []
    if unchained:
        names = ", ".join(design.display(key) for key in unchained[:3])
        problems.append(f"{len(unchained)} scan flops on no chain ({names})")
    if plain:
        names = ", ".join(design.display(key) for key in plain[:3])
        problems.append(f"{len(plain)} flops without scan ({names})")
    for problem in problems:
        print(f"chains: {problem}", flush=True)

    # Chain tables and inversions
    # A bit leaving flop k inverts at the QN of every flop from k to the end, and at every inverter on
    # the way. A chain whose trace failed keeps no flops, so only its flush length is measured.
    lengths = []
    starts = []
    flush_parity = []
    out_parity = []
    flop_keys = []
    for bit, flops, hops, error in chains:
        starts.append(len(flop_keys))
        if error:
            lengths.append(0)
            flush_parity.append(0)
            continue
        lengths.append(len(flops))
        parity = [0] * len(flops)
        running = 0
        for position in range(len(flops) - 1, -1, -1):
            running ^= 1 ^ hops[position + 1]
            parity[position] = running
        flush_parity.append((running ^ hops[0]) & 1)
        out_parity += parity
        flop_keys += flops
    flop_count = len(flop_keys)

    # Bench parameters
    functional = []
    for port in root.ports:
        if root.direction.get(port) != "input" or port in clock_ports:
            continue
        if port in ("scan_en", "scan_in", "test_mode", "rst_n"):
            continue
        width = abs(root.ranges[port][0] - root.ranges[port][1]) + 1 if port in root.ranges else 1
        functional.append((port, width))
    functional_bits = max(1, sum(width for _, width in functional))
    notes = [error or "" for _, _, _, error in chains]
    with open(f"{arguments.output}/chains_params.svh", "w") as handle:
        handle.write(f"// Chain tables of {design.root}\n\n")
        handle.write(f"localparam string LEVEL = \"{design.root}\";\n")
        handle.write(f"localparam int SCAN_BITS = {scan_bits};\n")
        handle.write(f"localparam int GROUPS = {4 if staggered else 1};\n")
        handle.write(f"localparam int FLOPS = {max(1, flop_count)};\n")
        handle.write(f"localparam int FUNCTIONAL_BITS = {functional_bits};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths + [1])};\n")
        handle.write(f"localparam int PROBLEMS = {len(problems)};\n")
        handle.write(f"localparam int CHAIN_GROUP [SCAN_BITS] = {sv_list(groups)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [SCAN_BITS] = {sv_list(lengths)};\n")
        handle.write(f"localparam int CHAIN_START [SCAN_BITS] = {sv_list(starts)};\n")
        handle.write(f"localparam bit CHAIN_PARITY [SCAN_BITS] = {sv_list(flush_parity)};\n")
        handle.write(f"localparam bit OUT_PARITY [FLOPS] = {sv_list(out_parity or [0])};\n")
        handle.write(f"localparam string CHAIN_NOTE [SCAN_BITS] = {sv_list([sv_string(note) for note in notes])};\n")

    # Design instance, and the pins and clock gate enables of every flop in chain order
    with open(f"{arguments.output}/chains_dut.svh", "w") as handle:
        handle.write(f"// Instance of {design.root} and its flops\n\n")
        connections = [f"    .{port} ({signal})" for port, signal in clock_ports.items()]
        connections.append("    .scan_en (scan_en)")
        connections.append("    .scan_in (scan_in)")
        connections.append("    .scan_out (scan_out)")
        if "test_mode" in root.direction:
            connections.append("    .test_mode (test_mode)")
        if "rst_n" in root.direction:
            connections.append("    .rst_n (reset_n)")
        offset = 0
        for port, width in functional:
            connections.append(f"    .{port} (functional_in[{offset + width - 1}:{offset}])")
            offset += width
        for port in root.ports:
            if root.direction.get(port) == "output" and port != "scan_out":
                connections.append(f"    .{port} ()")
        handle.write(f"{design.root} dut (\n" + ",\n".join(connections) + "\n);\n\n")
        for number, key in enumerate(flop_keys):
            reference = "dut." + ".".join(escape(part) for part in design.hierarchical_name(*key))
            handle.write(f"assign flop_d[{number}] = {reference}.D;\n")
            handle.write(f"assign flop_qn[{number}] = {reference}.QN;\n")
            handle.write(f"assign flop_clock[{number}] = {reference}.CLK;\n")
            enables = ["1'b1"]
            for gate in design.clock_gates(*key):
                gate_reference = "dut." + ".".join(escape(part) for part in design.hierarchical_name(*gate))
                enables.append(f"({gate_reference}.ENA | {gate_reference}.SE)")
            handle.write(f"assign flop_gate[{number}] = {' & '.join(enables)};\n")

    # Names of the flops in chain order, for reading a failure
    with open(f"{arguments.output}/chains.txt", "w") as handle:
        for bit, flops, hops, error in chains:
            handle.write(f"chain {bit} group {groups[bit]} length {len(flops)} {error or 'traced'}\n")
            for position, key in enumerate(flops):
                handle.write(f"  {position} {design.display(key)}\n")
    print(f"chains: {flop_count} flops on {scan_bits - sum(1 for note in notes if note)} traced chains, "
          f"{len(problems)} problems", flush=True)


if __name__ == "__main__":
    sys.exit(main())
