#!/usr/bin/env python3
"""Maps a functional change onto the free spare cells of a routed base: change list, name map and report."""

import argparse
import glob
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
sys.path.insert(0, HERE)
from spare_report import ReportError, load, region_of, size_of  # noqa: E402

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "SLVT")
SPARE_LOGIC = "INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1"
SPARE_FLOP = "SDFHx1"
SUFFIX = "_ASAP7_75t_L"
CLONE = re.compile(r"_clone\d+$")
CONSTANT_PORTS = "scan_en=0 test_mode=0"
BLOCK = 512
BIASES = (0, 0, 1, -1, 2, -2, 3, -3)


class MapError(Exception):
    pass


# liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|(\d)|(.))")


def parse_function(text):
    tokens = [(name, digit, symbol) for name, digit, symbol in TOKEN.findall(text) if name or digit or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise MapError(f"cannot read the function '{text}'")
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek()[2] in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while True:
            name, digit, symbol = peek()
            if symbol in ("*", "&"):
                take()
            elif not (name or digit or symbol in ("(", "!")):
                return node
            node = ("and", node, differ())

    def differ():
        node = single()
        while peek()[2] == "^":
            take()
            node = ("xor", node, single())
        return node

    def single():
        name, digit, symbol = take()
        if symbol == "!":
            node = ("not", single())
        elif symbol == "(":
            node = either()
            if take()[2] != ")":
                raise MapError(f"unbalanced function '{text}'")
        elif digit:
            node = ("const", int(digit))
        elif name:
            node = ("pin", name)
        else:
            raise MapError(f"cannot read the function '{text}'")
        while peek()[2] == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if position != len(tokens):
        raise MapError(f"cannot read the function '{text}'")
    return node


def python_of(node):
    kind = node[0]
    if kind == "pin":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return f"(m ^ {python_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_of(node[1])} {operator} {python_of(node[2])})"


def verilog_of(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1], names)} {operator} {verilog_of(node[2], names)})"


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.clocks = set()
        self.texts = {}
        self.trees = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.next_tree = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def finish(self):
        if self.kind == "logic" and self.name.startswith(("TIEHI", "TIELO")):
            for pin in self.outputs:
                self.texts.setdefault(pin, "1" if self.name.startswith("TIEHI") else "0")
        if self.kind == "logic" and not self.texts:
            self.kind = "block" if self.outputs else "physical"
        for pin, text in self.texts.items():
            self.trees[pin] = parse_function(text)
            self.functions[pin] = eval(f"lambda v, m: {python_of(self.trees[pin])}")
        if self.next_state:
            self.next_tree = parse_function(self.next_state)
            self.next_function = eval(f"lambda v, m: {python_of(self.next_tree)}")


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(paths, library=None):
    library = {} if library is None else library
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        master = None
        with opener(path, "rt") as text:
            for line in text:
                opens, closes = line.count("{"), line.count("}")
                if opens:
                    group = GROUP.match(line)
                    kind, name = (group.group(1), group.group(2).replace('"', "").strip()) if group else ("", "")
                    stack.append((kind, name))
                    stack += [("", "")] * (opens - 1)
                    if kind == "cell" and len(stack) == 2:
                        master = None if name in library else Master(name)
                    elif master and len(stack) == 3 and kind in ("pin", "bus"):
                        master.directions.setdefault(name, None)
                    elif master and len(stack) == 3 and kind in ("ff", "latch"):
                        master.kind = "register"
                        master.state = [part.strip() for part in name.split(",")]
                elif master and len(stack) >= 2:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        where = stack[-1]
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            master.kind = "gate"
                        elif len(stack) == 3 and where[0] in ("pin", "bus"):
                            if key == "direction":
                                master.directions[where[1]] = value
                            elif key == "function":
                                master.texts[where[1]] = value
                            elif key == "clock" and value == "true":
                                master.clocks.add(where[1])
                        elif len(stack) == 3 and where[0] in ("ff", "latch"):
                            if key in ("next_state", "data_in"):
                                master.next_state = value
                            elif key in ("clocked_on", "enable"):
                                master.clocks |= pins_of(parse_function(value))
                for _ in range(closes):
                    if not stack:
                        break
                    kind, name = stack.pop()
                    if kind == "cell" and master is not None and len(stack) == 1:
                        master.directions = {pin: direction for pin, direction in master.directions.items()
                                             if direction in ("input", "output", "inout")}
                        master.finish()
                        library[master.name] = master
                        master = None
    return library


def platform_libraries(platform, corner="SS"):
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
    paths += sorted(glob.glob(os.path.join(folder, "fakeram7_*.lib")))
    if not paths:
        raise MapError(f"no Liberty files under {folder}")
    return paths


# netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path=None):
        self.path = path
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []

    def add(self, name, master, pins):
        if name in self.instances:
            raise MapError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = Instance(name, master, pins)

    def connections(self):
        found = defaultdict(list)
        for inst in self.instances.values():
            for pin, bits in inst.pins.items():
                for index, net in enumerate(bits):
                    found[net].append((inst.name, pin, index))
        return found


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(size) if size else max(1, value.bit_length())
    return ["1" if value >> bit & 1 else "0" for bit in reversed(range(width))]


def read_verilog(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    tokens = VERILOG_TOKEN.findall(source)
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise MapError(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise MapError(f"{path}: '{expected}' expected, '{token}' found")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.top = identifier(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = identifier(take())
                if span:
                    ranges[name] = span
                    step = -1 if span[0] >= span[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                else:
                    bits = [name]
                if token == "input":
                    netlist.inputs += bits
                elif token == "output":
                    netlist.outputs += bits
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise MapError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
        elif token == "endmodule":
            break
        else:
            master = token
            if peek() == "#":
                raise MapError(f"{path}: parameters of {master} are not read")
            name = identifier(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.add(name, master, pins)
    return netlist


def netlist_of_def(design):
    netlist = Netlist(design.path)
    netlist.raw_names = {}
    pins = defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins[inst][pin] = [net]
    for component in design.components:
        name = component.name.replace("\\", "")
        netlist.raw_names[name] = component.name
        netlist.add(name, component.master, pins.get(component.name, {}))
    for pin in design.pins:
        if pin.net is None or pin.use in ("POWER", "GROUND"):
            continue
        (netlist.inputs if pin.direction == "INPUT" else netlist.outputs).append(pin.net)
    return netlist


# simulation

def leaf_source(seed, blocks):
    cache = {}

    def value(key):
        if key not in cache:
            generator = random.Random(f"{seed}/{key}")
            word = 0
            for index in range(blocks):
                bias = BIASES[index % len(BIASES)]
                bits = generator.getrandbits(BLOCK)
                for _ in range(abs(bias)):
                    other = generator.getrandbits(BLOCK)
                    bits = bits & other if bias > 0 else bits | other
                word = word << BLOCK | bits
            cache[key] = word
        return cache[key]
    value.width = blocks * BLOCK
    return value


def register_key(name):
    return "reg:" + CLONE.sub("", name)


def bus_key(inst, pin, index, width):
    return f"{inst}/{pin}" if width == 1 and "[" in pin else f"{inst}/{pin}[{width - 1 - index}]"


class Simulation:
    """Values of every net of a netlist on the same random draws of the shared leaves."""

    def __init__(self, netlist, library, leaf, constants=None, overrides=None):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << leaf.width) - 1
        self.drivers = {}
        self.loads = defaultdict(list)
        self.values = {"0": 0, "1": self.mask}
        self.registers = {}
        self.gates = {}
        self.blocks = {}
        constants = constants or {}
        overrides = overrides or {}
        for net in netlist.inputs:
            self.drivers[net] = ("port", net)
            if net in overrides:
                self.values[net] = overrides[net]
            elif net in constants:
                self.values[net] = self.mask if constants[net] else 0
            else:
                self.values[net] = leaf("port:" + net)
        logic = []
        for inst in netlist.instances.values():
            master = library.get(inst.master)
            if master is None:
                if any(inst.pins.values()):
                    raise MapError(f"{netlist.path}: no Liberty cell {inst.master} for {inst.name}")
                continue
            for pin, bits in inst.pins.items():
                direction = master.directions.get(pin, master.directions.get(pin.split("[")[0]))
                if direction is None:
                    raise MapError(f"{netlist.path}: {inst.master} has no pin {pin} ({inst.name})")
                for index, net in enumerate(bits):
                    if direction == "output":
                        if net in self.drivers:
                            raise MapError(f"{netlist.path}: net {net} has two drivers")
                        self.drivers[net] = (inst.name, pin)
                    else:
                        self.loads[net].append((inst.name, pin, index))
            if master.kind == "register":
                state = overrides.get(inst.name, leaf(register_key(inst.name)))
                self.registers[inst.name] = state
                values = {master.state[0]: state, master.state[1]: self.mask ^ state}
                for pin, function in master.functions.items():
                    for net in inst.pins.get(pin, []):
                        self.values[net] = function(values, self.mask)
            elif master.kind == "gate":
                self.gates[inst.name] = inst
                for pin in master.outputs:
                    for net in inst.pins.get(pin, []):
                        self.values[net] = leaf(f"clock:{inst.name}")
            elif master.kind == "block":
                self.blocks[inst.name] = inst
                for pin, bits in inst.pins.items():
                    if master.directions.get(pin.split("[")[0]) != "output":
                        continue
                    for index, net in enumerate(bits):
                        self.values[net] = leaf("block:" + bus_key(inst.name, pin, index, len(bits)))
            elif master.kind == "logic":
                logic.append(inst)
        for left, right in netlist.assigns:
            logic.append(Instance(f"assign:{left}", "assign", {"A": [right], "Y": [left]}))
            self.drivers[left] = (f"assign:{left}", "Y")
            self.loads[right].append((f"assign:{left}", "A", 0))
        self.order = self._order(logic)
        self.logic = {inst.name: inst for inst in self.order}
        for inst in self.order:
            self._evaluate(inst)

    def _order(self, logic):
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for inst in logic:
            inputs = self.input_nets(inst)
            missing = {net for net in inputs if net not in self.values}
            pending = {net for net in missing if net in self.drivers}
            for net in missing - pending:
                self.values[net] = 0
            waiting[inst.name] = len(pending)
            for net in pending:
                readers[net].append(inst)
            if not pending:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for net in self.output_nets(inst):
                for reader in readers.pop(net, []):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
        if len(order) != len(logic):
            stuck = sorted(name for name, count in waiting.items() if count)[:5]
            raise MapError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        return order

    def input_nets(self, inst):
        if inst.master == "assign":
            return set(inst.pins["A"])
        master = self.library[inst.master]
        return {net for pin, bits in inst.pins.items() for net in bits
                if master.directions.get(pin.split("[")[0]) != "output"}

    def output_nets(self, inst):
        if inst.master == "assign":
            return inst.pins["Y"]
        master = self.library[inst.master]
        return [net for pin in master.outputs for net in inst.pins.get(pin, [])]

    def pin_values(self, inst):
        return {pin: self.values.get(bits[0], 0) for pin, bits in inst.pins.items() if bits}

    def _evaluate(self, inst):
        if inst.master == "assign":
            self.values[inst.pins["Y"][0]] = self.values[inst.pins["A"][0]]
            return
        master = self.library[inst.master]
        values = self.pin_values(inst)
        for pin in master.inputs:
            values.setdefault(pin, 0)
        for pin, function in master.functions.items():
            for net in inst.pins.get(pin, []):
                self.values[net] = function(values, self.mask)

    def next_state(self, name):
        inst = self.netlist.instances[name]
        master = self.library[inst.master]
        values = self.pin_values(inst)
        for pin in master.inputs:
            values.setdefault(pin, 0)
        return master.next_function(values, self.mask)

    def endpoints(self):
        """Signatures of everything that registers, clock gates, blocks and ports take in."""
        found = {}
        for name in self.registers:
            inst = self.netlist.instances[name]
            master = self.library[inst.master]
            found[f"register {name}"] = self.next_state(name)
            for pin in master.inputs:
                if pin not in master.clocks and pin not in pins_of(master.next_tree) and inst.pins.get(pin):
                    found[f"register {name}/{pin}"] = self.values[inst.pins[pin][0]]
        for name, inst in self.gates.items():
            master = self.library[inst.master]
            for pin in master.inputs:
                if pin not in master.clocks and inst.pins.get(pin):
                    found[f"clock gate {name}/{pin}"] = self.values[inst.pins[pin][0]]
        for name, inst in self.blocks.items():
            master = self.library[inst.master]
            for pin, bits in inst.pins.items():
                if master.directions.get(pin.split("[")[0]) != "input" or pin in master.clocks:
                    continue
                for index, net in enumerate(bits):
                    found[f"block {bus_key(name, pin, index, len(bits))}"] = self.values[net]
        for net in self.netlist.outputs:
            found[f"output {net}"] = self.values.get(net, 0)
        return found

    def clock_source(self, name):
        inst = self.netlist.instances[name]
        master = self.library[inst.master]
        for pin in sorted(master.clocks):
            for net in inst.pins.get(pin, []):
                driver = self.drivers.get(net)
                return driver[0] if driver and driver[0] != "port" else net
        return None


def draws(netlists, library, seed, blocks, constants):
    leaf = leaf_source(seed, blocks)
    return [Simulation(netlist, library, leaf, constants) for netlist in netlists]


def short_name(register):
    return re.sub(r"\W+", "_", register.split("$")[0].split(".")[-1]).strip("_")


def rank_of(register):
    match = re.match(r"^(.+\.s\d+)_", register)
    return match.group(1) if match else register.split(".")[0]


# changed registers

class Change:
    def __init__(self):
        self.new = []
        self.changed = []
        self.clock_sources = {}
        self.findings = []


def compare(base, patched):
    change = Change()
    before, after = base.endpoints(), patched.endpoints()
    for key in sorted(set(before) | set(after)):
        kind, _, name = key.partition(" ")
        if key not in before:
            if kind == "register" and "/" not in name:
                change.new.append(name)
                change.clock_sources[name] = patched.clock_source(name)
            elif kind != "register":
                change.findings.append(f"new {key}")
        elif key not in after:
            change.findings.append(f"removed {key}")
        elif before[key] != after[key]:
            if kind == "register" and "/" not in name:
                change.changed.append(name)
                change.clock_sources[name] = patched.clock_source(name)
            else:
                change.findings.append(f"changed {key}")
    for name in change.changed:
        if base.clock_source(name) != patched.clock_source(name):
            change.findings.append(f"register {name} moved from the clock of {base.clock_source(name)} "
                                   f"to that of {patched.clock_source(name)}")
    return change


def data_nets(simulation, name):
    inst = simulation.netlist.instances[name]
    master = simulation.library[inst.master]
    return {pin: inst.pins[pin][0] for pin in pins_of(master.next_tree) if inst.pins.get(pin)}


# cuts at nets the base already has

class Index:
    """Base nets by signature, register outputs first."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.mask = simulation.mask
        self.nets = defaultdict(list)
        for net, value in simulation.values.items():
            if value in (0, self.mask) or net in ("0", "1"):
                continue
            self.nets[value].append(net)

    def rank(self, net):
        driver = self.simulation.drivers.get(net, (None,))[0]
        if driver in self.simulation.registers:
            return 0
        if driver == "port":
            return 1
        return 2

    def find(self, value):
        found = [(self.rank(net), 0, net) for net in self.nets.get(value, [])]
        found += [(self.rank(net), 1, net) for net in self.nets.get(self.mask ^ value, [])]
        if not found:
            return None
        _, inverted, net = min(found)
        return net, bool(inverted)


class Cone:
    def __init__(self):
        self.cells = {}
        self.cuts = {}
        self.feedback = {}
        self.constants = {}


def cut_cone(patched, index, starts, new_registers, cone=None):
    cone = cone or Cone()
    stack = list(starts)
    seen = set()
    mask = patched.mask
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched.values.get(net)
        if value is None:
            raise MapError(f"net {net} of the patched netlist has no driver")
        driver = patched.drivers.get(net, (None,))[0]
        if driver in new_registers:
            cone.feedback[net] = driver
            continue
        if value in (0, mask):
            cone.constants[net] = 1 if value else 0
            continue
        match = index.find(value)
        if match:
            cone.cuts[net] = match
            continue
        if driver not in patched.logic:
            raise MapError(f"net {net} of the patched netlist, driven by {driver}, matches no base net")
        inst = patched.logic[driver]
        cone.cells[driver] = inst
        stack += sorted(patched.input_nets(inst))
    return cone


TWO_INPUT = {number: f"{number:04b}" for number in range(16)}


def two_input(number, first, second, mask):
    result = 0
    for row, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        if number >> row & 1:
            result |= (first if a else mask ^ first) & (second if b else mask ^ second)
    return result


def depends_on_both(number):
    rows = [number >> row & 1 for row in range(4)]
    return rows[0] != rows[2] or rows[1] != rows[3], rows[0] != rows[1] or rows[2] != rows[3]


def combining_gate(base, patched, name, new_registers, depth=8):
    """The new next state as g(base next state, h) with h a net of the new logic."""
    before = data_nets(base, name)
    after = data_nets(patched, name)
    if set(before) != {"D"} or set(after) != {"D"}:
        return None
    old, new = base.values[before["D"]], patched.values[after["D"]]
    mask = patched.mask
    candidates = []
    frontier = [after["D"]]
    seen = set(frontier)
    for level in range(depth):
        following = []
        for net in frontier:
            driver = patched.drivers.get(net, (None,))[0]
            if driver in new_registers:
                candidates.append((0, level, net))
                continue
            if driver not in patched.logic:
                continue
            if level:
                candidates.append((1, level, net))
            for source in sorted(patched.input_nets(patched.logic[driver])):
                if source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    for _, _, net in sorted(candidates):
        value = patched.values[net]
        if value in (0, mask):
            continue
        for number in range(16):
            if all(depends_on_both(number)) and two_input(number, old, value, mask) == new:
                return before["D"], after["D"], net, number
    return None


# the remaining logic as a module

class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.lines = []
        self.port_nets = {}
        self.expected = {}
        self.inputs_of = {}


def write_module(patched, cone, translations, outputs, combines, path, top):
    """Nets of the routed base and spare flop outputs in, next-state functions out, every cell of the
    cone by its Liberty function."""
    module = Module(top)
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    def add_input(port, entry):
        module.inputs.append(port)
        module.port_nets[port] = entry

    body = []
    ports = {}
    for net in sorted(cone.cuts):
        layout_net, inverted = translations[net]
        if layout_net not in ports:
            ports[layout_net] = f"c{len(ports)}"
            add_input(ports[layout_net], ("cut", layout_net, [], None))
        module.port_nets[ports[layout_net]][2].append((net, inverted))
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{ports[layout_net]};")
    for net, register in sorted(cone.feedback.items()):
        port = f"q_{short_name(register)}"
        add_input(port, ("flop", net, [(net, False)], register))
        body.append(f"  assign {wire(net)} = {port};")
    for net, value in sorted(cone.constants.items()):
        body.append(f"  assign {wire(net)} = 1'b{value};")
    for name in sorted(cone.cells):
        inst = cone.cells[name]
        master = patched.library[inst.master]
        pin_names = {pin: wire(bits[0]) for pin, bits in inst.pins.items() if bits and pin in master.inputs}
        for pin in master.inputs:
            pin_names.setdefault(pin, "1'b0")
        for pin, tree in master.trees.items():
            for net in inst.pins.get(pin, []):
                body.append(f"  assign {wire(net)} = {verilog_of(tree, pin_names)};")
    for register, net in outputs:
        port = f"d_{short_name(register)}"
        module.outputs.append(port)
        module.port_nets[port] = ("next", net, None, register)
        body.append(f"  assign {port} = {wire(net)};")
    for register, (layout_net, new_net, source, number) in combines.items():
        port = f"d_{short_name(register)}"
        old_port = f"b_{short_name(register)}"
        add_input(old_port, ("base", layout_net, None, register))
        module.outputs.append(port)
        module.port_nets[port] = ("combine", new_net, number, register)
        terms = []
        for row, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            if number >> row & 1:
                terms.append(f"({'' if a else '~'}{old_port} & {'' if b else '~'}{wire(source)})")
        body.append(f"  assign {port} = {' | '.join(terms)};")
    text = [f"module {top} ({', '.join(module.inputs + module.outputs)});"]
    text += [f"  input {port};" for port in module.inputs]
    text += [f"  output {port};" for port in module.outputs]
    text += [f"  wire {name};" for name in sorted(names.values(), key=lambda n: int(n[1:]))]
    text += body
    text.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")
    return module


def port_values(module, base, patched, base_nets):
    """Values at the module's ports on the draws of one seed; base_nets names the base netlist's net
    of each changed register's old next state."""
    values = {}
    mask = patched.mask
    for port in module.inputs:
        kind, _, nets, register = module.port_nets[port]
        if kind == "base":
            values[port] = base.values[base_nets[register]]
        else:
            net, inverted = nets[0]
            values[port] = patched.values[net] ^ (mask if inverted else 0)
    expected = {port: patched.values[module.port_nets[port][1]] for port in module.outputs}
    return values, expected


def run_mapping(command, module_path, top, mapped_path, sdc_path, period, masters, platform, log_path):
    environment = dict(os.environ, SPARE_MAP_IN=os.path.abspath(module_path), SPARE_MAP_TOP=top,
                       SPARE_MAP_OUT=os.path.abspath(mapped_path), SPARE_MAP_SDC=os.path.abspath(sdc_path),
                       SPARE_MAP_PERIOD=f"{period:g}", SPARE_MAP_CELLS=" ".join(masters))
    if platform:
        environment["PLATFORM_DIR"] = platform
    if os.path.exists(mapped_path):
        os.remove(mapped_path)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(mapped_path):
        with open(log_path) as log:
            tail = "".join(log.readlines()[-8:])
        raise MapError(f"the mapping command exited {status}; {log_path} ends:\n{tail}")


def plant(mapped, library, fault, order):
    """Changes the mapped netlist, so that the check below must find the fault."""
    if fault == "swap_inputs":
        cells = [mapped.instances[name] for name in order if mapped.instances[name].master in library]
        for first in cells:
            for second in cells:
                if first is second:
                    continue
                a = library[first.master].inputs[0]
                b = library[second.master].inputs[0]
                if first.pins[a] != second.pins[b]:
                    first.pins[a], second.pins[b] = second.pins[b], first.pins[a]
                    return f"{first.name}/{a} and {second.name}/{b} swapped their nets"
    if fault == "invert_output":
        for name in order:
            inst = mapped.instances[name]
            if inst.master.startswith("BUF") or inst.master.startswith("INV"):
                inst.master = ("INV" if inst.master.startswith("BUF") else "BUF") + inst.master[3:]
                return f"{name} became a {inst.master}"
    raise MapError(f"no place to plant the fault {fault}")


def check_mapping(mapped, library, module, values, expected, masters, leaf_width):
    for inst in mapped.instances.values():
        if inst.master not in masters:
            raise MapError(f"mapped cell {inst.name} is a {inst.master}, which is no spare master")
    if set(mapped.inputs) != set(module.inputs) or set(mapped.outputs) != set(module.outputs):
        raise MapError(f"{mapped.path}: its ports differ from those of the module")
    leaf = leaf_source(0, 1)
    leaf.width = leaf_width
    simulation = Simulation(mapped, library, leaf, overrides=values)
    wrong = []
    for port, value in expected.items():
        got = simulation.values.get(port)
        if got != value:
            differ = bin((got or 0) ^ value).count("1")
            wrong.append(f"{port} differs on {differ} of {leaf_width} draws")
    return simulation, wrong


# the routed base

class Base:
    def __init__(self, design, sizes, pins, prefix):
        self.design = design
        self.unit = design.units
        self.places = {}
        self.masters = {}
        self.raw = {}
        for component in design.components:
            name = component.name.replace("\\", "")
            self.raw[name] = component.name
            self.masters[name] = component.master
            if component.x is not None:
                width, height = size_of(component, sizes)
                self.places[name] = (component.x / self.unit + width / 2, component.y / self.unit + height / 2)
        for pin in design.pins:
            if pin.x is not None:
                self.places[f"PIN {pin.name}"] = (pin.x / self.unit, pin.y / self.unit)
        self.nets = {}
        self.pin_nets = defaultdict(dict)
        for net, connections in design.nets.items():
            members = []
            for inst, pin in connections:
                name = f"PIN {pin}" if inst == "PIN" else inst.replace("\\", "")
                members.append((name, pin))
                self.pin_nets[name][pin] = net
            self.nets[net] = members
        self.pins = pins
        self.spares = self._spares(design, pins, prefix)

    def driver_strength(self, net):
        for name, pin in self.nets.get(net, []):
            if name.startswith("PIN "):
                if self.design and any(p.name == pin and p.direction == "INPUT" for p in self.design.pins):
                    return 4.0
                continue
            master = self.masters.get(name, "")
            if self.pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                return strength(master)
        return 1.0

    def _spares(self, design, pins, prefix):
        pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_([A-Za-z0-9]+)_(\d+)$")
        spares = {}
        for component in design.components:
            match = pattern.match(component.name)
            if not match or component.master.startswith(("TIEHI", "TIELO")):
                continue
            group = match.group(1)
            ties = {f"{prefix}{group}_tie_high", f"{prefix}{group}_tie_low"}
            connected = self.pin_nets.get(component.name, {})
            free = True
            for pin, view in pins.get(component.master, {}).items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = connected.get(pin)
                if view["direction"] == "INPUT" and net not in ties or view["direction"] != "INPUT" and net:
                    free = False
            spares[component.name] = {"master": component.master, "group": group, "free": free,
                                      "place": self.places[component.name]}
        if not spares:
            raise MapError(f"{design.path}: no spare cells named {prefix}*")
        return spares

    def points(self, net):
        return [self.places[name] for name, _ in self.nets.get(net, []) if name in self.places]

    def register_places(self, prefix):
        return [place for name, place in self.places.items()
                if name.startswith(prefix) and self.masters.get(name, "").startswith(("SDF", "DFF"))]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest(points, place):
    return min(points, key=lambda point: distance(point, place))


def translate(base_net, inverted, base_sim, def_sim, base, def_index):
    """The routed base's net for a net of the base netlist: by its driver's name, through buffers and
    inverters that the flow may have added or removed, and proved on the same draws."""
    mask = base_sim.mask
    wanted = base_sim.values[base_net] ^ (mask if inverted else 0)
    net = base_net
    for _ in range(16):
        driver, pin = base_sim.drivers.get(net, (None, None))
        candidate = net if driver == "port" else base.pin_nets.get(driver, {}).get(pin)
        if candidate is not None and candidate in def_sim.values:
            value = def_sim.values[candidate]
            if value == wanted:
                return candidate, False, "by name"
            if value == mask ^ wanted:
                return candidate, True, "by name, inverted"
        inst = base_sim.logic.get(driver)
        if inst is None:
            break
        master = base_sim.library[inst.master]
        if len(master.inputs) != 1:
            break
        net = inst.pins[master.inputs[0]][0]
    found = def_index.find(wanted)
    if found is None:
        raise MapError(f"no net of the routed base carries the function of {base_net}")
    return found[0], found[1], "by function"


# placement of the new cells and their spares

class Cell:
    def __init__(self, name, master, kind):
        self.name = name
        self.master = master
        self.kind = kind
        self.place = None
        self.spare = None
        self.register = None
        self.rank_place = None
        self.arrival = 0
        self.path = 0
        self.critical = False


def settle(cells, nets, anchors, rounds=60, tap=1.0):
    """Each free cell moves to the weighted mean of what it connects to, a few rounds over; a pin of
    the routed base weighs tap times as much, so that the long wires fall on the new nets."""
    members = defaultdict(list)
    for index, net in enumerate(nets):
        for kind, value, _ in net:
            if kind == "cell":
                members[value].append(index)
    free = [cell for cell in cells.values() if cell.spare is None]
    for _ in range(rounds):
        for cell in free:
            sum_x = sum_y = weight = 0.0
            for index in members[cell.name]:
                net = nets[index]
                share = 1.0 / max(1, len(net) - 1)
                for kind, value, _ in net:
                    if kind == "cell":
                        if value == cell.name:
                            continue
                        point = cells[value].place
                    else:
                        point = nearest(value, cell.place)
                    pull = share * (tap if kind == "fixed" else 1.0)
                    sum_x += pull * point[0]
                    sum_y += pull * point[1]
                    weight += pull
            if cell.name in anchors:
                point, share = anchors[cell.name]
                sum_x += share * point[0]
                sum_y += share * point[1]
                weight += share
            if weight:
                cell.place = (sum_x / weight, sum_y / weight)


# the mapped logic as spare cells

class Mapping:
    def __init__(self, label, masters, netlist, module, library):
        self.label = label
        self.masters = masters
        self.netlist = netlist
        self.module = module
        self.library = library
        self.refresh()

    def refresh(self):
        netlist, library, module = self.netlist, self.library, self.module
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.drivers = {}
        self.loads = defaultdict(list)
        for inst in netlist.instances.values():
            master = library[inst.master]
            for pin, bits in inst.pins.items():
                net = self.resolve(bits[0])
                if master.directions.get(pin) == "output":
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        for port in module.inputs:
            self.drivers.setdefault(port, ("port", port))
        self.counts = Counter(inst.master for inst in netlist.instances.values())

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def levels(self):
        arrival = {}
        order = []

        def visit(name):
            if name in arrival:
                return arrival[name]
            arrival[name] = 0
            inst = self.netlist.instances[name]
            master = self.library[inst.master]
            level = 0
            for pin in master.inputs:
                driver = self.drivers.get(self.resolve(inst.pins[pin][0]), ("port",))[0]
                if driver in self.netlist.instances:
                    level = max(level, visit(driver))
            arrival[name] = level + 1
            order.append(name)
            return level + 1

        for name in sorted(self.netlist.instances):
            visit(name)
        tail = {}
        for name in reversed(order):
            inst = self.netlist.instances[name]
            master = self.library[inst.master]
            after = 0
            for pin in master.outputs:
                for load, _ in self.loads.get(self.resolve(inst.pins[pin][0]), []):
                    after = max(after, tail.get(load, 0))
            tail[name] = after + 1
        return arrival, tail

    def reach(self, name):
        """Output ports that a mapped cell feeds."""
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inst = self.netlist.instances[current]
            for pin in self.library[inst.master].outputs:
                net = self.resolve(inst.pins[pin][0])
                if net in self.module.outputs:
                    found.add(net)
                found |= {port for port in self.module.outputs if self.resolve(port) == net}
                stack += [load for load, _ in self.loads.get(net, [])]
        return found


def supply_in_reach(base, points, reach):
    supply = Counter()
    for spare in base.spares.values():
        if spare["free"] and any(distance(spare["place"], point) <= reach for point in points):
            supply[spare["master"]] += 1
    return supply


def shortage(needed, supply):
    return {master: count - supply.get(master, 0) for master, count in needed.items() if count > supply.get(master, 0)}


# the run

def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True, help="netlist of the base, as synthesized")
    parser.add_argument("--patched-synth", required=True, help="netlist of the changed RTL, same synthesis")
    parser.add_argument("--def", dest="def_path", required=True, help="routed base")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--lef", action="append", help="LEF file in place of the platform's, repeatable")
    parser.add_argument("--liberty", action="append", help="Liberty file in place of the platform's, repeatable")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--map-command", required=True, help="restricted synthesis, run through the shell")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--input-delay", type=float, default=0.25, help="share of the period before the inputs")
    parser.add_argument("--output-delay", type=float, default=0.15, help="share of the period after the outputs")
    parser.add_argument("--masters", default=SPARE_LOGIC, help="spare logic masters, without the suffix")
    parser.add_argument("--alternatives", default="INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 OAI22x1 XNOR2x1;"
                        "INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 XNOR2x1;"
                        "INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 XNOR2x1",
                        help="further master sets, parted by semicolons, mapped and weighed against the first")
    parser.add_argument("--flop", default=SPARE_FLOP)
    parser.add_argument("--buffers", default="BUFx4 BUFx2", help="spare buffers for loaded nets, the first preferred")
    parser.add_argument("--max-buffers", type=int, default=16)
    parser.add_argument("--slew-ps", type=float, default=240.0,
                        help="slew at SS that no new net's estimated load may take its driver past")
    parser.add_argument("--aim", type=float, default=0.75, help="share of the period for the estimated worst path")
    parser.add_argument("--tap-weight", type=float, default=4.0, help="pull of a routed net's pin on a new cell")
    parser.add_argument("--tap-load", type=float, default=4.0,
                        help="fF that a routed net may take on before its new loads go behind a spare buffer")
    parser.add_argument("--suffix", default=SUFFIX)
    parser.add_argument("--name", default="map", help="new nets are named eco_NAME_*")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--report")
    parser.add_argument("--fault", choices=["swap_inputs", "invert_output"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=8, help=f"draws in blocks of {BLOCK}")
    parser.add_argument("--constant", default=CONSTANT_PORTS, help="ports held at a value, as port=0|1")
    parser.add_argument("--reach", type=float, default=30.0, help="um around the change's fixed pins")
    parser.add_argument("--rank-weight", type=float, default=1.0)
    return parser.parse_args(argv)


class Report:
    def __init__(self):
        self.lines = []

    def add(self, *lines):
        self.lines += lines

    def table(self, heads, rows):
        widths = [max(len(str(value)) for value in column) for column in zip(heads, *rows)]
        self.lines.append("  ".join(f"{head:{width}s}" for head, width in zip(heads, widths)).rstrip())
        for row in rows:
            self.lines.append("  ".join(f"{str(value):{width}s}" for value, width in zip(row, widths)).rstrip())


def analyse(args, library, report):
    base_netlist = read_verilog(args.base_synth)
    patched_netlist = read_verilog(args.patched_synth)
    constants = {}
    for entry in args.constant.split():
        port, _, value = entry.partition("=")
        constants[port] = int(value)
    base, patched = draws([base_netlist, patched_netlist], library, args.seed, args.blocks, constants)
    change = compare(base, patched)
    report.add(f"registers new or changed ({base.mask.bit_length()} draws over the shared leaves, seed {args.seed})")
    rows = [("new", name, change.clock_sources[name]) for name in change.new]
    rows += [("changed", name, change.clock_sources[name]) for name in change.changed]
    report.table(("kind", "register", "clock from"), rows)
    removed = [item for item in change.findings if item.startswith("removed register")]
    if change.findings:
        report.add("", *[f"FAIL endpoints: {item}" for item in change.findings])
        raise MapError(f"{len(change.findings)} endpoints other than new or changed registers, "
                       f"{len(removed)} of them removed registers")
    if not change.new and not change.changed:
        raise MapError("no register is new or changed")
    report.add("every other register, clock gate enable, SRAM input and output keeps its function")

    index = Index(base)
    new = set(change.new)
    cone = Cone()
    combines = {}
    outputs = []
    report.add("", "changed registers")
    for name in change.changed:
        found = combining_gate(base, patched, name, new)
        if found:
            old_net, new_net, source, number = found
            combines[name] = found
            cut_cone(patched, index, [source], new, cone)
            driver = patched.drivers.get(source, ("",))[0]
            report.add(f"{name}: new D = g(base D {old_net}, {source} of {driver}), g truth table "
                       f"{TWO_INPUT[number][::-1]} over (base, new) = 00 01 10 11; only g is mapped")
        else:
            net = data_nets(patched, name)["D"]
            outputs.append((name, net))
            cut_cone(patched, index, [net], new, cone)
            report.add(f"{name}: no two-input gate over its base D, its D cone is cut and mapped whole")
    for name in change.new:
        nets = data_nets(patched, name)
        if set(nets) != {"D"}:
            raise MapError(f"{name} is a {patched.netlist.instances[name].master}; only a plain D register maps "
                           f"onto a spare flop")
        outputs.append((name, nets["D"]))
        cut_cone(patched, index, [nets["D"]], new, cone)

    # a second draw proves the cuts, the constants and the combining gates once more
    base_again, patched_again = draws([base_netlist, patched_netlist], library, args.seed + 1, args.blocks,
                                      constants)
    mask = patched_again.mask
    for net, (base_net, inverted) in cone.cuts.items():
        if patched_again.values[net] != base_again.values[base_net] ^ (mask if inverted else 0):
            raise MapError(f"the cut {net} = {'~' if inverted else ''}{base_net} fails on seed {args.seed + 1}")
    for net, value in cone.constants.items():
        if patched_again.values[net] != (mask if value else 0):
            raise MapError(f"net {net} is not constant on seed {args.seed + 1}")
    for name, (old_net, new_net, source, number) in combines.items():
        if two_input(number, base_again.values[old_net], patched_again.values[source], mask) != \
                patched_again.values[new_net]:
            raise MapError(f"the combining gate of {name} fails on seed {args.seed + 1}")
    return base, patched, base_again, patched_again, change, cone, combines, outputs, constants


def route_cuts(args, library, base, cone, combines, constants, layout, design, report):
    layout_netlist = netlist_of_def(design)
    routed = Simulation(layout_netlist, library, leaf_source(args.seed, args.blocks), constants)
    same = sum(1 for name in base.registers if name in routed.registers
               and routed.next_state(name) == base.next_state(name))
    report.add("", f"routed base: {same} of {len(base.registers)} registers of the base netlist take the same "
                   f"next state in {args.def_path}")
    routed_index = Index(routed)
    translations = {}
    rows = []
    found = {}
    for net, (base_net, inverted) in sorted(cone.cuts.items()):
        key = (base_net, inverted)
        if key not in found:
            found[key] = translate(base_net, inverted, base, routed, layout, routed_index)
        layout_net, flipped, how = found[key]
        translations[net] = (layout_net, flipped)
        driver = base.drivers.get(base_net, ("-",))[0]
        rows.append((net, base_net, "inverted" if inverted else "same", layout_net,
                     "inverted" if flipped else "same", how, driver))
    routed_nets = {entry[0] for entry in translations.values()}
    report.add("", f"cut nets: {len(cone.cuts)} nets of the patched netlist on {len(routed_nets)} nets of the "
                   f"routed base")
    report.table(("patched net", "base net", "polarity", "routed net", "polarity", "found", "base driver"), rows)
    layout_combines = {}
    for name, (old_net, new_net, source, number) in combines.items():
        copies = [inst for inst in layout.raw if CLONE.sub("", inst) == name]
        if not copies:
            raise MapError(f"no register {name} in {args.def_path}")
        pin_nets = {layout.pin_nets.get(inst, {}).get("D") for inst in copies}
        if len(pin_nets) != 1 or None in pin_nets:
            raise MapError(f"the copies of {name} have D on {sorted(map(str, pin_nets))}")
        layout_net = pin_nets.pop()
        if routed.values[layout_net] != base.values[old_net]:
            raise MapError(f"the routed D net {layout_net} of {name} does not carry the base D {old_net}")
        layout_combines[name] = (layout_net, new_net, source, number)
        report.add(f"{name}: base D {old_net} is {layout_net} in the routed base, same polarity, "
                   f"on {len(copies)} register{'s' if len(copies) > 1 else ''}")
    if cone.constants:
        report.add(f"constant nets: {', '.join(f'{n}={v}' for n, v in sorted(cone.constants.items()))}")
    return translations, layout_combines, copies_of(layout, combines)


def copies_of(layout, combines):
    return {name: sorted(inst for inst in layout.raw if CLONE.sub("", inst) == name) for name in combines}


def map_logic(args, library, module, module_path, checks, report, points, layout):
    """Each master set in turn through the restricted synthesis, each result checked on both draws."""
    sdc_path = os.path.join(args.out_dir, "map.sdc")
    with open(sdc_path, "w") as out:
        out.write(f"create_clock -name eco_clock -period {args.period_ps:g}\n")
        out.write(f"set_input_delay {args.input_delay * args.period_ps:.1f} -clock eco_clock [all_inputs]\n")
        out.write(f"set_output_delay {args.output_delay * args.period_ps:.1f} -clock eco_clock [all_outputs]\n")
    sets = [args.masters] + [entry for entry in args.alternatives.split(";") if entry.strip()]
    supply = supply_in_reach(layout, points, args.reach)
    tries = []
    for number, entry in enumerate(sets):
        masters = [master + args.suffix for master in entry.split()]
        for master in masters:
            if master not in library:
                raise MapError(f"no Liberty cell {master}")
        label = "first" if number == 0 else f"other {number}"
        mapped_path = os.path.join(args.out_dir, f"mapped_{number}.v")
        run_mapping(args.map_command, module_path, module.name, mapped_path, sdc_path, args.period_ps, masters,
                    args.platform, os.path.join(args.out_dir, f"mapped_{number}.log"))
        mapping = Mapping(label, masters, read_verilog(mapped_path), module, library)
        for values, expected, width in checks:
            _, wrong = check_mapping(mapping.netlist, library, module, values, expected, masters, width)
            if wrong:
                raise MapError(f"mapping check of the {label} set: {'; '.join(wrong)}")
        short = shortage(mapping.counts, supply)
        tries.append((sum(short.values()), sum(mapping.counts.values()), number, mapping, short))
    report.add("", f"restricted synthesis at {args.period_ps:g} ps (inputs {args.input_delay:.0%} and outputs "
                   f"{args.output_delay:.0%} of it for the wires); free spares within {args.reach:g} um of the "
                   f"change's fixed pins: " + " ".join(f"{m.split('_')[0]} {n}" for m, n in sorted(supply.items())
                                                       if any(m in entry[3].counts for entry in tries)))
    rows = []
    for short_count, cells, number, mapping, short in tries:
        counts = " ".join(f"{m.split('_')[0]} {n}" for m, n in sorted(mapping.counts.items()))
        missing = " ".join(f"{m.split('_')[0]} {n}" for m, n in sorted(short.items())) or "none"
        rows.append((mapping.label, cells, counts, missing, "passed"))
    report.table(("set", "cells", "by master", "short within reach", "check on both seeds"), rows)
    chosen = min(tries, key=lambda entry: entry[:3])
    report.add(f"taken: the {chosen[3].label} set ({chosen[1]} cells)")
    for short_count, _, _, mapping, short in tries[:1]:
        if short_count:
            report.add(f"the first set needs more than the groups within reach hold: " +
                       ", ".join(f"{n} {m}" for m, n in sorted(short.items())))
    return chosen[3]


def strength(master):
    match = re.search(r"x(p?)(\d+)", master.split("_")[0])
    if not match:
        return 1.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def change_nets(layout, mapping, module, copies):
    """Each net of the change as its driver and loads: cells that move, or pins of the routed base."""
    def terminal(net):
        net = mapping.resolve(net)
        if net in ("0", "1"):
            return None
        driver = mapping.drivers.get(net)
        if driver and driver[0] == "port":
            kind, layout_net, _, register = module.port_nets[net]
            if kind == "flop":
                return ("cell", register, None)
            points = layout.points(layout_net)
            if not points:
                raise MapError(f"routed net {layout_net} has no placed pin")
            return ("fixed", points, layout.driver_strength(layout_net))
        return ("cell", driver[0], None) if driver else None

    nets = []
    net_names = {}
    for net in sorted(set(mapping.drivers) | set(mapping.loads)):
        members = [terminal(net)]
        for load, _ in mapping.loads.get(net, []):
            members.append(("cell", load, None))
        for port in module.outputs:
            if mapping.resolve(port) == net:
                kind, _, _, register = module.port_nets[port]
                if kind == "next":
                    members.append(("cell", register, None))
                else:
                    members.append(("fixed", [layout.places[inst] for inst in copies[register]], None))
        members = [member for member in members if member]
        if len(members) > 1 and members[0] is not None:
            net_names[len(nets)] = net
            nets.append(members)
    return nets, net_names


def place(args, layout, mapping, module, change, combines, copies, report):
    cells = {}
    arrival, tail = mapping.levels()
    for name, inst in mapping.netlist.instances.items():
        cell = Cell(name, inst.master, "gate")
        cell.arrival, cell.path = arrival[name], arrival[name] + tail[name] - 1
        cells[name] = cell
    flop_master = args.flop + args.suffix
    registers = list(change.new)
    depth = {}
    for port in module.outputs:
        kind, _, _, register = module.port_nets[port]
        driver = mapping.drivers.get(mapping.resolve(port), ("port",))[0]
        depth[register] = arrival.get(driver, 0)
    for register in registers:
        cell = Cell(register, flop_master, "flop")
        cell.register = register
        cell.path = depth.get(register, 0)
        cell.arrival = cell.path + 1
        cell.rank_place = centroid(layout.register_places(rank_of(register) + "_") or [(0.0, 0.0)])
        cells[register] = cell
    critical_port = max(module.outputs, key=lambda port: (depth[module.port_nets[port][3]], port))
    critical = module.port_nets[critical_port][3]
    order_of = {register: index for index, register in enumerate(sorted(registers, key=lambda r: (r != critical, r)))}
    for name, cell in cells.items():
        if cell.kind == "gate":
            reached = [module.port_nets[port][3] for port in mapping.reach(name)]
            cell.register = min(reached, key=lambda r: order_of.get(r, len(order_of))) if reached else None
        cell.critical = cell.register == critical
        rank = rank_of(cell.register) if cell.register else None
        cell.rank_place = cell.rank_place or (centroid(layout.register_places(rank + "_")) if rank and
                                              layout.register_places(rank + "_") else None)

    nets, net_names = change_nets(layout, mapping, module, copies)
    anchors = {name: (cell.rank_place, args.rank_weight) for name, cell in cells.items()
               if cell.kind == "flop" and cell.rank_place}
    fixed = [point for net in nets for kind, value, _ in net if kind == "fixed" for point in value[:1]]
    start = centroid(fixed + [anchor for anchor, _ in anchors.values()])
    for cell in cells.values():
        cell.place = start
    settle(cells, nets, anchors, tap=args.tap_weight)
    ideal = {name: cell.place for name, cell in cells.items()}

    # free spares of each master, nearest first, in order of criticality
    needed = Counter(cell.master for cell in cells.values())
    free = defaultdict(list)
    for name, spare in layout.spares.items():
        if spare["free"]:
            free[spare["master"]].append(name)
    short = {master: count - len(free.get(master, [])) for master, count in needed.items()
             if count > len(free.get(master, []))}
    if short:
        raise MapError("spares run short: " + ", ".join(f"{m} needs {needed[m]}, {n} missing"
                                                       for m, n in sorted(short.items())))
    order = sorted(cells.values(), key=lambda c: (not c.critical, -c.path, c.arrival, c.kind == "flop", c.name))
    for cell in order:
        settle(cells, nets, anchors, rounds=20, tap=args.tap_weight)
        ideal[cell.name] = cell.place
        choice = min(free[cell.master], key=lambda name: (distance(layout.spares[name]["place"], cell.place), name))
        free[cell.master].remove(choice)
        cell.spare = choice
        cell.place = layout.spares[choice]["place"]
    before = wire_cost(cells, nets, arrival)
    moves = improve(cells, nets, arrival, free, layout, ideal, args.tap_weight)
    after = wire_cost(cells, nets, arrival)
    report.add("", f"greedy assignment: longest input-to-register wire {before[1]:.1f} um, all new wire "
                   f"{before[2]:.1f} um; {moves} moves and swaps of gates after it: {after[1]:.1f} um and "
                   f"{after[2]:.1f} um")
    return cells, nets, net_names, ideal, order, critical, free


WIRE_CAP = 0.2
PIN_CAP = 0.6
GATE_DELAY = 15.0
LOAD_DELAY = 3.6
LAUNCH = 40.0
SLEW_SHARE = 0.5


def load_of(net, cells):
    """Added capacitance on a net in fF: its new wire, driver to each load, and the load pins."""
    head, loads = net[0], net[1:]
    length = 0.0
    for kind, value, _ in loads:
        end = cells[value].place if kind == "cell" else value[0]
        start = cells[head[1]].place if head[0] == "cell" else nearest(head[1], end)
        length += distance(start, end)
    return WIRE_CAP * length + PIN_CAP * len(loads)


def estimate(cells, nets, order):
    """Arrival at each register of the change, by a load-over-strength delay of every driver and a
    share of the load delay before it, which stands for the slow edge that it passes on.

    Returns the worst arrival in ps, its endpoint and the nets along its path."""
    out = {}
    driven = defaultdict(list)
    for index, net in enumerate(nets):
        for kind, value, _ in net[1:]:
            driven[value if kind == "cell" else None].append(index)

    def delay(index):
        net = nets[index]
        head = net[0]
        if head[0] == "fixed":
            load = LOAD_DELAY * load_of(net, cells) / (head[2] or 1.0)
            return LAUNCH + load, [], load
        cell = cells[head[1]]
        begin, trail, slow = (0.0, [], 0.0) if cell.kind == "flop" else out[cell.name]
        start = LAUNCH if cell.kind == "flop" else GATE_DELAY
        load = LOAD_DELAY * load_of(net, cells) / strength(cell.master)
        return begin + start + load + SLEW_SHARE * slow, trail, load

    for name in order:
        best = (0.0, [], 0.0)
        for index in driven[name]:
            time, trail, load = delay(index)
            if time > best[0]:
                best = (time, trail + [index], load)
        out[name] = best
    worst = (0.0, None, [])
    for name, cell in cells.items():
        if cell.kind != "flop":
            continue
        for index in driven[name]:
            time, trail, _ = delay(index)
            if time > worst[0]:
                worst = (time, name, trail + [index])
    for index in driven[None]:
        time, trail, _ = delay(index)
        if time > worst[0]:
            worst = (time, "changed register", trail + [index])
    return worst


def gate_order(cells, mapping):
    arrival, _ = mapping.levels()
    return sorted((name for name, cell in cells.items() if cell.kind == "gate"), key=lambda name: arrival[name])


def insert_buffer(mapping, cells, layout, free, masters, source, loads, point, name):
    """A spare buffer on source, nearest to point, that takes the given loads; None without one."""
    options = [(distance(layout.spares[spare]["place"], point) * (1.0 if number == 0 else 1.5), spare, master)
               for number, master in enumerate(masters) for spare in free.get(master, [])]
    if not options:
        return None
    _, spare, master = min(options)
    output = f"{name}_y"
    mapping.netlist.add(name, master, {"A": [source], "Y": [output]})
    saved = [(inst, pin, mapping.netlist.instances[inst].pins[pin]) for inst, pin in loads]
    for inst, pin in loads:
        mapping.netlist.instances[inst].pins[pin] = [output]
    cell = Cell(name, master, "gate")
    cell.spare, cell.place = spare, layout.spares[spare]["place"]
    cells[name] = cell
    free[master].remove(spare)
    mapping.refresh()

    def undo():
        for inst, pin, bits in saved:
            mapping.netlist.instances[inst].pins[pin] = bits
        del mapping.netlist.instances[name]
        del cells[name]
        free[master].append(spare)
        mapping.refresh()
    return undo


def buffer_taps(args, layout, mapping, module, cells, copies, free):
    """New loads of a routed net go behind a spare buffer at the tap where they would add more than
    tap_load to it, since the base's own paths through that net were timed without them. These take
    the last of the buffer masters, so that the stronger ones stay for the worst path."""
    masters = [args.buffers.split()[-1] + args.suffix]
    inserted = []
    nets, net_names = change_nets(layout, mapping, module, copies)
    loaded = sorted(((load_of(net, cells), index) for index, net in enumerate(nets) if net[0][0] == "fixed"
                     and net[0][2] is not None), reverse=True)
    for added, index in loaded:
        if added <= args.tap_load:
            break
        name = net_names[index]
        loads = [(inst, pin) for inst, pin in mapping.loads.get(name, []) if inst in cells]
        if not loads:
            continue
        points = nets[index][0][1]
        point = nearest(points, centroid([cells[inst].place for inst, _ in loads]))
        buffer = f"eco_tap{len(inserted)}"
        undo = insert_buffer(mapping, cells, layout, free, masters, name, loads, point, buffer)
        if undo is None:
            break
        place = cells[buffer].place
        if WIRE_CAP * distance(nearest(points, place), place) + PIN_CAP >= added:
            undo()
            continue
        inserted.append(buffer)
    return inserted


TRANSITION = re.compile(r'(?:rise|fall)_transition \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                        r'\s*values \((.*?)\);', re.S)


def slew_loads(paths, masters, slew):
    """The load in fF at which each master's slowest output edge reaches slew, at 40 ps of input
    slew and SS, from the Liberty transition tables."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            body = text.read()
        for master in masters:
            start = body.find(f"cell ({master})")
            if start < 0 or master in found:
                continue
            end = body.find("\n  cell (", start + 1)
            limits = []
            for slews, loads, values in TRANSITION.findall(body[start:end if end > 0 else len(body)]):
                loads = [float(value) for value in loads.split(",")]
                row = [float(value) for value in re.findall(r'"([^"]+)"', values)[3].split(",")]
                limit = loads[-1]
                for k in range(1, len(loads)):
                    if row[k] >= slew:
                        limit = loads[k - 1] + (loads[k] - loads[k - 1]) * (slew - row[k - 1]) / (row[k] - row[k - 1])
                        break
                limits.append(limit)
            if limits:
                found[master] = min(limits)
    missing = sorted(set(masters) - set(found))
    if missing:
        raise MapError(f"no transition tables for {', '.join(missing)}")
    return found


def buffer_slews(args, layout, mapping, module, cells, copies, free, limits):
    """Spare buffers on every new net whose estimated load would take its driver past the slew aim.

    A buffer goes toward the loads, as far from the driver as the driver's limit allows, and takes
    the loads nearer to it than to the driver, until every new net is within its driver's limit."""
    masters = [master + args.suffix for master in args.buffers.split()]
    inserted = []
    for _ in range(4 * len(cells)):
        nets, net_names = change_nets(layout, mapping, module, copies)
        over = []
        for index, net in enumerate(nets):
            head = net[0]
            if head[0] != "cell":
                continue
            limit = limits[cells[head[1]].master]
            if load_of(net, cells) > limit:
                over.append((load_of(net, cells) - limit, index, limit))
        if not over:
            return inserted
        _, index, limit = max(over)
        name = net_names[index]
        driver = cells[nets[index][0][1]].place
        loads = [(inst, pin) for inst, pin in mapping.loads.get(name, []) if inst in cells]
        if not loads:
            raise MapError(f"slew: the loads of {name} are not new cells")
        ends = [cells[inst].place for inst, _ in loads]
        target = centroid(ends)
        span = distance(driver, target)
        reach = max((limit - 2 * PIN_CAP) / WIRE_CAP * 0.8, 1.0)
        share = min(1.0, reach / span) if span > 0 else 1.0
        point = (driver[0] + (target[0] - driver[0]) * share, driver[1] + (target[1] - driver[1]) * share)
        taken = [(inst, pin) for inst, pin in loads
                 if distance(cells[inst].place, point) < distance(cells[inst].place, driver)]
        if not taken:
            taken = loads
        buffer = f"eco_slew{len(inserted)}"
        if insert_buffer(mapping, cells, layout, free, masters, name, taken, point, buffer) is None:
            raise MapError(f"slew: no free spare buffer for {name}")
        inserted.append(buffer)
    raise MapError("slew: the buffering did not converge")


def buffer_nets(args, layout, mapping, module, cells, copies, free, required, inserted):
    """Spare buffers on the most loaded nets of the worst estimated path, while that path gets faster.

    A net that a buffer drives already is split instead: a second buffer beside the first takes the
    loads that lie farther from it."""
    masters = [master + args.suffix for master in args.buffers.split()]
    tried = set()
    for _ in range(args.max_buffers * 3):
        if len(inserted) >= args.max_buffers:
            break
        nets, net_names = change_nets(layout, mapping, module, copies)
        worst, _, trail = estimate(cells, nets, gate_order(cells, mapping))
        if worst <= required:
            break
        choices = []
        for index in trail:
            head = nets[index][0]
            grip = head[2] if head[0] == "fixed" else strength(cells[head[1]].master)
            choices.append((LOAD_DELAY * load_of(nets[index], cells) / (grip or 1.0), index))
        choice = next((index for cost, index in sorted(choices, reverse=True)
                       if net_names[index] not in tried and cost > GATE_DELAY), None)
        if choice is None:
            break
        name = net_names[choice]
        tried.add(name)
        head = nets[choice][0]
        loads = [(inst, pin) for inst, pin in mapping.loads.get(name, []) if inst in cells]
        if len(loads) < 1:
            continue
        source = name
        if head[0] == "cell" and head[1] in inserted and len(loads) > 1:
            source = mapping.netlist.instances[head[1]].pins["A"][0]
            anchor = cells[head[1]].place
            loads = sorted(loads, key=lambda load: -distance(cells[load[0]].place, anchor))[:len(loads) // 2]
            point = centroid([cells[inst].place for inst, _ in loads])
        else:
            ends = centroid([cells[inst].place for inst, _ in loads])
            point = cells[head[1]].place if head[0] == "cell" else nearest(head[1], ends)
        buffer = f"eco_buffer{len(inserted)}"
        undo = insert_buffer(mapping, cells, layout, free, masters, source, loads, point, buffer)
        if undo is None:
            break
        nets, _ = change_nets(layout, mapping, module, copies)
        after = estimate(cells, nets, gate_order(cells, mapping))[0]
        if after < worst - 1.0:
            inserted.append(buffer)
            tried.clear()
            continue
        undo()
    return inserted


def wire_cost(cells, nets, arrival, share=0.2, tap=1.0):
    """The longest sum of wire from a routed pin or register to a register, and all new wire."""
    driven = defaultdict(list)
    for net in nets:
        head = net[0]
        for load in net[1:]:
            driven[load[1] if load[0] == "cell" else None].append((head, load))
    late = {}
    total = 0.0
    worst = 0.0

    def point(terminal, towards):
        return cells[terminal[1]].place if terminal[0] == "cell" else nearest(terminal[1], towards)

    gates = sorted((cell for cell in cells.values() if cell.kind == "gate"), key=lambda c: arrival[c.name])
    for cell in gates:
        time = 0.0
        for head, _ in driven[cell.name]:
            start = point(head, cell.place)
            length = distance(start, cell.place)
            total += length * (tap if head[0] == "fixed" else 1.0)
            begin = late.get(head[1], 0.0) if head[0] == "cell" else 0.0
            time = max(time, begin + length)
        late[cell.name] = time
    for key, pairs in driven.items():
        if key is not None and cells[key].kind == "gate":
            continue
        for head, load in pairs:
            end = cells[load[1]].place if load[0] == "cell" else load[1][0]
            length = distance(point(head, end), end)
            total += length
            begin = late.get(head[1], 0.0) if head[0] == "cell" else 0.0
            worst = max(worst, begin + length)
    return worst + share * total, worst, total


def improve(cells, nets, arrival, free, layout, ideal, tap, rounds=3, choices=10):
    """Moves of a gate to a nearby free spare of its master, or swaps of two gates of one master,
    while the longest register-to-register wire and the total wire go down."""
    cost = wire_cost(cells, nets, arrival, tap=tap)[0]
    moves = 0
    gates = sorted((cell for cell in cells.values() if cell.kind == "gate"), key=lambda c: c.name)
    for _ in range(rounds):
        changed = False
        for cell in gates:
            near = sorted(free[cell.master], key=lambda name: distance(layout.spares[name]["place"], ideal[cell.name]))
            options = [("move", name) for name in near[:choices]]
            options += [("swap", other) for other in gates if other is not cell and other.master == cell.master
                        and distance(other.place, ideal[cell.name]) < distance(cell.place, ideal[cell.name])]
            for kind, target in options:
                if kind == "move":
                    old = cell.spare
                    cell.spare, cell.place = target, layout.spares[target]["place"]
                else:
                    cell.spare, target.spare = target.spare, cell.spare
                    cell.place, target.place = target.place, cell.place
                trial = wire_cost(cells, nets, arrival, tap=tap)[0]
                if trial < cost - 1e-6:
                    cost = trial
                    moves += 1
                    changed = True
                    if kind == "move":
                        free[cell.master].remove(target)
                        free[cell.master].append(old)
                    break
                if kind == "move":
                    cell.spare, cell.place = old, layout.spares[old]["place"]
                else:
                    cell.spare, target.spare = target.spare, cell.spare
                    cell.place, target.place = target.place, cell.place
        if not changed:
            break
    return moves


def model_register(base, layout, register, clock, place):
    """A register of the base of the same rank on the same clock gate, nearest to the spare flop."""
    rank = rank_of(register) + "_"
    found = [name for name in base.registers if name.startswith(rank) and base.clock_source(name) == clock
             and name in layout.places]
    if not found:
        unit = register.split(".")[0] + "."
        found = [name for name in base.registers if name.startswith(unit) and base.clock_source(name) == clock
                 and name in layout.places]
    if not found:
        raise MapError(f"no register of the base shares the clock gate {clock} of {register}")
    return min(found, key=lambda name: (distance(layout.places[name], place), name))


def wires(cells, nets, net_names, layout):
    """Estimated new wire of each net: driver to each load, a routed net tapped at its nearest pin."""
    found = []
    for index, net in enumerate(nets):
        head, loads = net[0], net[1:]
        for kind, value, _ in loads:
            end = cells[value].place if kind == "cell" else value[0]
            if head[0] == "cell":
                start = cells[head[1]].place
            else:
                start = nearest(head[1], end)
            found.append((distance(start, end), net_names[index],
                          head[1] if head[0] == "cell" else "routed net",
                          value if kind == "cell" else "fixed pin"))
    return sorted(found, reverse=True)


def path_wire(mapping, cells, module, layout, port):
    """The longest sum of estimated wire from an input to the output port, cell by cell."""
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = (0.0, [])
        inst = mapping.netlist.instances[name]
        best = (0.0, [name])
        for pin in mapping.library[inst.master].inputs:
            net = mapping.resolve(inst.pins[pin][0])
            driver = mapping.drivers.get(net, ("port", None))
            if driver[0] == "port":
                kind, layout_net, _, register = module.port_nets.get(net, ("const", None, None, None))
                if kind == "flop":
                    length, trail = distance(cells[register].place, cells[name].place), [register, name]
                elif layout_net:
                    length, trail = distance(nearest(layout.points(layout_net), cells[name].place),
                                             cells[name].place), [layout_net, name]
                else:
                    continue
            else:
                before, trail = reach(driver[0])
                length, trail = before + distance(cells[driver[0]].place, cells[name].place), trail + [name]
            best = max(best, (length, trail))
        memo[name] = best
        return best

    driver = mapping.drivers.get(mapping.resolve(port), ("port",))[0]
    register = module.port_nets[port][3]
    if driver not in mapping.netlist.instances:
        return 0.0, []
    length, trail = reach(driver)
    return length + distance(cells[driver].place, cells[register].place), trail + [register]


def write_lists(args, command, layout, base, mapping, module, cells, change, combines, copies, report):
    prefix = f"eco_{args.name}_"
    names = {}

    def new_net(net):
        if net not in names:
            if net in module.outputs:
                names[net] = prefix + net
            else:
                names[net] = f"{prefix}n{len(names)}"
        return names[net]

    def layout_net(net):
        net = mapping.resolve(net)
        driver = mapping.drivers.get(net)
        if driver and driver[0] == "port":
            kind, routed, _, register = module.port_nets[net]
            return ("net", prefix + f"q_{short_name(register)}" if kind == "flop" else routed)
        if net in ("0", "1"):
            return ("tie", "high" if net == "1" else "low")
        return ("net", new_net(net))

    changes = [f"# generated by {command}"]
    served = [f"# generated by {command}"]
    flops = [cell for cell in cells.values() if cell.kind == "flop"]
    gates = sorted((cell for cell in cells.values() if cell.kind == "gate"),
                   key=lambda c: (not c.critical, -c.path, c.arrival, c.name))
    changes.append(f"# {len(gates)} spare gates of the change's logic, most critical first")
    for cell in gates:
        inst = mapping.netlist.instances[cell.name]
        master = mapping.library[inst.master]
        spare = layout.raw.get(cell.spare, cell.spare)
        for pin in master.outputs:
            changes.append(f"drive\t{spare}/{pin}\t{layout_net(inst.pins[pin][0])[1]}")
        for pin in master.inputs:
            kind, value = layout_net(inst.pins[pin][0])
            changes.append(f"{'connect' if kind == 'net' else 'tie'}\t{spare}/{pin}\t{value}")
        served.append(f"{spare}\tlogic {cell.name} ({inst.master.split('_')[0]}) for {cell.register}")
    changes.append(f"# {len(flops)} spare flops, clocked from a register of their rank on the same clock gate")
    models = {}
    for register in change.new:
        cell = cells[register]
        spare = layout.raw.get(cell.spare, cell.spare)
        port = f"d_{short_name(register)}"
        model = model_register(base, layout, register, change.clock_sources[register], cell.place)
        models[register] = model
        changes.append(f"connect\t{spare}/D\t{layout_net(port)[1]}")
        changes.append(f"drive\t{spare}/QN\t{prefix}q_{short_name(register)}")
        changes.append(f"clock\t{spare}\t{layout.raw[model]}" + ("\tlatest" if cell.critical else ""))
        changes.append(f"scan\t{spare}")
        served.append(f"{spare}\t{register}")
    for register in combines:
        port = f"d_{short_name(register)}"
        changes.append(f"# {register} takes the new gate's output on D")
        for inst in copies[register]:
            changes.append(f"move\t{layout.raw[inst]}/D\t{layout_net(port)[1]}")
    taken = set(layout.design.nets)
    clash = sorted(name for name in list(names.values()) + [f"{prefix}q_{short_name(r)}" for r in change.new]
                   if name in taken)
    if clash:
        raise MapError(f"nets of the routed base already have the names {', '.join(clash[:5])}")
    labels = {net: layout_net(net)[1] for net in set(mapping.drivers) | set(mapping.loads)}
    return changes, served, models, labels


def main(argv=None):
    args = arguments(argv)
    report = Report()
    command = " ".join(shlex.quote(word) for word in
                       ["scripts/eco_map.py"] + (sys.argv[1:] if argv is None else list(argv)))
    try:
        if not args.platform and not (args.lef and args.liberty):
            raise MapError("no platform folder, give --platform or PLATFORM_DIR")
        os.makedirs(args.out_dir, exist_ok=True)
        status = run(args, report, command)
    except (MapError, ReportError, OSError, ValueError, KeyError) as error:
        report.add("", f"FAIL eco map: {error}")
        status = 1
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return status


def run(args, report, command):
    report.add(f"eco map of {args.patched_synth} against {args.base_synth}", f"routed base {args.def_path}", "")
    library = read_liberty(args.liberty or platform_libraries(args.platform))
    base, patched, base_again, patched_again, change, cone, combines, outputs, constants = \
        analyse(args, library, report)

    # the routed base
    design, plan, sizes, _, pins, _ = load(args)
    layout = Base(design, sizes, pins, args.prefix)
    translations, layout_combines, copies = route_cuts(args, library, base, cone, combines, constants, layout,
                                                       design, report)
    report.add("", f"logic left to map: {len(cone.cells)} cells of the patched netlist, {len(cone.cuts)} cut nets, "
                   f"{len(cone.feedback)} outputs of new registers, {len(combines)} combining gate"
                   f"{'s' if len(combines) != 1 else ''}")

    module_path = os.path.join(args.out_dir, "logic.v")
    module = write_module(patched, cone, translations, outputs, layout_combines, module_path, "eco_logic")
    old_nets = {name: found[0] for name, found in combines.items()}
    checks = []
    for first, second in ((base, patched), (base_again, patched_again)):
        values, expected = port_values(module, first, second, old_nets)
        checks.append((values, expected, second.mask.bit_length()))
    points = [layout.places[name] for net in set(t[0] for t in translations.values())
              for name, pin in layout.nets.get(net, []) if name in layout.places
              and pins.get(layout.masters.get(name), {}).get(pin, {}).get("direction") == "OUTPUT"]
    points += [layout.places[inst] for names in copies.values() for inst in names]
    points += [centroid(layout.register_places(rank_of(r) + "_")) for r in change.new
               if layout.register_places(rank_of(r) + "_")]
    mapping = map_logic(args, library, module, module_path, checks, report, points, layout)

    if args.fault:
        order = sorted(mapping.netlist.instances)
        planted = plant(mapping.netlist, library, args.fault, order)
        report.add("", f"fault planted: {planted}")
        for values, expected, width in checks:
            _, wrong = check_mapping(mapping.netlist, library, module, values, expected, mapping.masters, width)
            if wrong:
                raise MapError(f"mapping check: {'; '.join(wrong)}")
        raise MapError("mapping check: the planted fault was not seen")

    cells, nets, net_names, ideal, order, critical, free = place(args, layout, mapping, module, change, combines,
                                                                 copies, report)
    # the worst path first, then the taps, then the worst path again, which the taps may have slowed
    required = args.period_ps * args.aim
    before = estimate(cells, nets, gate_order(cells, mapping))
    inserted = []
    buffer_nets(args, layout, mapping, module, cells, copies, free, required, inserted)
    taps = buffer_taps(args, layout, mapping, module, cells, copies, free)
    buffer_nets(args, layout, mapping, module, cells, copies, free, required, inserted)
    drivers = sorted({cell.master for cell in cells.values()}
                     | {master + args.suffix for master in args.buffers.split() if free.get(master + args.suffix)})
    limits = slew_loads(args.liberty or platform_libraries(args.platform), drivers, args.slew_ps)
    slews = buffer_slews(args, layout, mapping, module, cells, copies, free, limits)
    report.add(f"{len(slews)} spare buffers where a new net's estimated load would take its driver past "
               f"{args.slew_ps:g} ps of slew at SS")
    inserted += slews
    nets, net_names = change_nets(layout, mapping, module, copies)
    heaviest = max((load_of(net, cells) for net in nets if net[0][0] == "fixed" and net[0][2] is not None),
                   default=0.0)
    report.add(f"{len(taps)} spare buffers at taps that would add more than {args.tap_load:g} fF to a routed net; "
               f"the most that a routed net takes on now is {heaviest:.1f} fF")
    after = estimate(cells, nets, gate_order(cells, mapping))
    report.add(f"estimated arrival at the registers of the change (load over drive strength, aim "
               f"{required:.0f} ps): {before[0]:.0f} ps at {short_name(before[1])}; "
               f"{len(inserted)} spare buffers on loaded nets of the worst path: {after[0]:.0f} ps at "
               f"{short_name(after[1])}")
    for values, expected, width in checks:
        _, wrong = check_mapping(mapping.netlist, library, module, values, expected,
                                 mapping.masters + [m + args.suffix for m in args.buffers.split()], width)
        if wrong:
            raise MapError(f"mapping check after the buffers: {'; '.join(wrong)}")
    arrival, tail = mapping.levels()
    for name in taps + inserted:
        cell = cells[name]
        cell.arrival, cell.path = arrival[name], arrival[name] + tail[name] - 1
        reached = [module.port_nets[port][3] for port in mapping.reach(name)]
        cell.register = critical if critical in reached else (sorted(reached) or [None])[0]
        cell.critical = cell.register == critical
        cell.rank_place = cells[cell.register].rank_place if cell.register in cells else None
        ideal[name] = cell.place
        order.append(cell)
    changes, served, models, labels = write_lists(args, command, layout, base, mapping, module, cells, change,
                                          layout_combines, copies, report)
    describe(args, report, layout, plan, mapping, module, cells, nets, net_names, ideal, order, critical, models,
             labels)
    for name, lines in (("changes.tsv", changes), ("names.tsv", served)):
        with open(os.path.join(args.out_dir, name), "w") as out:
            out.write("\n".join(lines) + "\n")
    report.add("", f"written: {os.path.join(args.out_dir, 'changes.tsv')} ({len(changes) - 1} lines), "
                   f"{os.path.join(args.out_dir, 'names.tsv')} ({len(served) - 1} spares)", "eco map: passed")
    return 0


def describe(args, report, layout, plan, mapping, module, cells, nets, net_names, ideal, order, critical, models,
             labels):
    groups = defaultdict(list)
    for spare in layout.spares.values():
        groups[spare["group"]].append(spare["place"])
    centres = {group: centroid(places) for group, places in groups.items()}

    counts = Counter(cell.master.split("_")[0] for cell in cells.values())
    report.add("", f"mapped cells by master: " + ", ".join(f"{master} {count}" for master, count in
                                                              sorted(counts.items())) +
               f"; {sum(counts.values())} spares in all")

    report.add("", f"assignments, most critical first (critical path ends at {critical})")
    rows = []
    for number, cell in enumerate(order, 1):
        spare = layout.spares[cell.spare]
        x, y = cell.place
        rank = f"{distance(cell.place, cell.rank_place):.1f}" if cell.kind == "flop" and cell.rank_place else "-"
        rows.append((number, cell.name if cell.kind == "gate" else short_name(cell.name),
                     cell.master.split("_")[0], cell.spare, spare["group"], region_of(plan, x, y),
                     f"{ideal[cell.name][0]:.1f},{ideal[cell.name][1]:.1f}",
                     f"{distance(ideal[cell.name], cell.place):.1f}", rank,
                     short_name(cell.register) if cell.register else "-"))
    report.table(("#", "cell", "master", "spare", "group", "region", "ideal um", "from ideal", "from rank",
                  "feeds"), rows)

    report.add("", "distance from the ideal point by master, um")
    spread = defaultdict(list)
    for cell in cells.values():
        spread[cell.master.split("_")[0]].append(distance(ideal[cell.name], cell.place))
    report.table(("master", "cells", "median", "largest"),
                 [(master, len(values), f"{sorted(values)[len(values) // 2]:.1f}", f"{max(values):.1f}")
                  for master, values in sorted(spread.items())])

    report.add("", "spares used by master and region")
    regions = sorted({region_of(plan, *cell.place) for cell in cells.values()})
    table = defaultdict(Counter)
    for cell in cells.values():
        table[cell.master.split("_")[0]][region_of(plan, *cell.place)] += 1
    report.table(["master"] + regions + ["all"],
                 [[master] + [table[master][region] or "-" for region in regions] + [sum(table[master].values())]
                  for master in sorted(table)] +
                 [["all"] + [sum(table[m][region] for m in table) for region in regions] + [len(cells)]])

    used = Counter(layout.spares[cell.spare]["group"] for cell in cells.values())
    places = [centres[group] for group in used]
    report.add("", f"used groups: {len(used)}, spread over x {min(p[0] for p in places):.0f} to "
                   f"{max(p[0] for p in places):.0f} um and y {min(p[1] for p in places):.0f} to "
                   f"{max(p[1] for p in places):.0f} um")
    report.add("  " + ", ".join(f"{group} {region_of(plan, *centres[group])} {count}"
                                for group, count in sorted(used.items())))
    far = []
    for cell in cells.values():
        if cell.rank_place:
            group = layout.spares[cell.spare]["group"]
            far.append((distance(centres[group], cell.rank_place), group, rank_of(cell.register)))
    if far:
        length, group, rank = max(far)
        report.add(f"farthest used group from its rank's registers: group {group} "
                   f"({region_of(plan, *centres[group])}), {length:.1f} um from the centroid of {rank}_*")

    found = wires(cells, nets, net_names, layout)
    report.add("", "longest estimated wires (Manhattan, a routed net tapped at its nearest pin)")
    report.table(("um", "net", "from", "to"), [(f"{length:.1f}", labels.get(net, net), start, end)
                                               for length, net, start, end in found[:6]])
    for port in module.outputs:
        kind, _, _, register = module.port_nets[port]
        if kind == "next" and register == critical:
            length, trail = path_wire(mapping, cells, module, layout, port)
            steps = [short_name(step) if step == register else step for step in trail]
            steps = [f"{step} ({cells[step].spare})" if step in cells and cells[step].kind == "gate" else step
                     for step in steps]
            report.add(f"critical path wire: {length:.1f} um over {max(0, len(trail) - 2)} gates, from the routed "
                       f"net {steps[0]}", "  " + " > ".join(steps[1:]))
    report.add("", "clock models: " + ", ".join(f"{short_name(r)} from {m}" for r, m in sorted(models.items())))


if __name__ == "__main__":
    sys.exit(main())
