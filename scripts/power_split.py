#!/usr/bin/env python3
"""Power of the clock network against the rest of the block, estimated from a sign-off power run."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
sys.path.insert(0, HERE)
import def_reader  # noqa: E402
from eco_map import MapError, parse_function, read_liberty  # noqa: E402

CLOCK_PORTS = {"clk": "core", "ring_clk": "ring"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.001
CALIBRATION_TOLERANCE = 0.05
FEMTOJOULE = 1e-15
MILLI = 1e3
PLACES = ("clock gates", "buffers behind a clock gate", "buffers to SRAM clock pins", "other buffers and inverters")

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LIBRARY_LIST = re.compile(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class SplitError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# inputs

def read_table(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
            except ValueError as error:
                raise SplitError(f"{path}:{number}: cannot read the row: {error}")
            if fields[0] in rows:
                raise SplitError(f"{path}:{number}: instance {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    applying = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = None if applying else ACTIVITY.match(line)
            if match:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise SplitError(f"{path}:{number}: cannot read the activity '{line}'")
            elif line.startswith("foreach "):
                applying = True
            elif line.strip() and not applying:
                raise SplitError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not activity:
        raise SplitError(f"{path}: no activities")
    return activity


def liberty_files(power_script):
    with open(power_script) as text:
        match = LIBRARY_LIST.search(text.read())
    if not match:
        raise SplitError(f"{power_script}: no list of Liberty files")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    for path in paths:
        if not os.path.isfile(path):
            raise SplitError(f"cannot read the Liberty file {path}")
    return paths


# clock pin models

def parse_group(tokens, position=0):
    attributes, groups = {}, []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if position >= len(tokens):
            raise SplitError(f"a Liberty statement ends at '{name}'")
        if tokens[position] == ":":
            end = position + 1
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            attributes[name] = " ".join(token.strip('"') for token in tokens[position + 1:end])
            position = end + (end < len(tokens) and tokens[end] == ";")
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                (inner_attributes, inner_groups), position = parse_group(tokens, position + 1)
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes[name] = arguments
                position += position < len(tokens) and tokens[position] == ";"
        else:
            raise SplitError(f"cannot read the Liberty statement '{name} {tokens[position]}'")
    return (attributes, groups), position + 1


def numbers(arguments):
    return [float(value) for value in " ".join(arguments).replace(",", " ").split()]


class Table:
    def __init__(self, name, attributes):
        self.values = numbers(attributes.get("values", []))
        self.index = numbers(attributes["index_1"]) if "index_1" in attributes else []
        if "index_2" in attributes or len(self.values) != max(len(self.index), 1):
            raise SplitError(f"{name}: only scalar tables and tables over the input slew are read")

    def at(self, slew):
        if len(self.index) < 2:
            return self.values[0]
        for number in range(1, len(self.index)):
            if slew <= self.index[number] or number == len(self.index) - 1:
                x0, x1 = self.index[number - 1], self.index[number]
                y0, y1 = self.values[number - 1], self.values[number]
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


class ClockPin:
    """The internal power of a register's clock pin, as the conditions and tables of its Liberty."""

    def __init__(self, master, pin, text):
        text = re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S)
        (_, groups), _ = parse_group(LIBERTY_TOKEN.findall(text))
        self.models = []
        for kind, arguments, _, inner in groups:
            if kind == "pin" and arguments == [pin]:
                for model in inner:
                    if model[0] == "internal_power":
                        self.models.append(self._model(model))
        if not self.models:
            raise SplitError(f"{master}: no internal power on pin {pin}")

    @staticmethod
    def _model(group):
        _, _, attributes, tables = group
        edges = [Table(kind, inner) for kind, _, inner, _ in tables if kind in ("rise_power", "fall_power")]
        when = attributes.get("when")
        return parse_function(when) if when else None, edges

    def energy(self, slew, pin_duty):
        """Energy in fJ per clock transition, with rise and fall averaged and each condition weighted by its duty."""
        total = 0.0
        for when, edges in self.models:
            if edges:
                weight = duty(when, pin_duty) if when else 1.0
                total += weight * sum(table.at(slew) for table in edges) / len(edges)
        return total


def duty(node, pin_duty):
    kind = node[0]
    if kind == "pin":
        return pin_duty(node[1])
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - duty(node[1], pin_duty)
    left, right = duty(node[1], pin_duty), duty(node[2], pin_duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left + right - 2.0 * left * right


def read_clock_pins(paths, wanted):
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = text.read()
        for master, pin in wanted:
            if (master, pin) in pins:
                continue
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), content)
            if not start:
                continue
            depth = 1
            for position in range(start.end(), len(content)):
                depth += {"{": 1, "}": -1}.get(content[position], 0)
                if depth == 0:
                    break
            else:
                raise SplitError(f"{path}: the cell {master} does not end")
            pins[(master, pin)] = ClockPin(master, pin, content[start.end():position])
    missing = sorted(set(wanted) - set(pins))
    if missing:
        raise SplitError(f"no Liberty file holds the register {missing[0][0]}")
    return pins


# clock network

class Network:
    def __init__(self, design, library):
        self.master = {unescape(component.name): component.master for component in design.components}
        self.library = library
        self.nets = {name: [(unescape(instance), pin) for instance, pin in connections]
                     for name, connections in design.nets.items()}
        self.outputs = defaultdict(list)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                cell = library.get(self.master.get(instance))
                if cell and cell.directions.get(pin) == "output":
                    self.outputs[instance].append(net)
        self.ports = {pin.name: pin.net for pin in design.pins}
        self.dropped = None
        self.domain = {}
        self.cells = {}
        self.driver = {}
        self.fed_by = {}
        self.registers = {}
        self.macros = set()

    def role(self, instance, pin, net):
        master = self.master.get(instance)
        if master is None:
            raise SplitError(f"the clock net {net} reaches {instance}, which is no component")
        cell = self.library.get(master)
        if cell is None:
            raise SplitError(f"no Liberty for {master} ({instance}) on the clock net {net}")
        if cell.directions.get(pin) == "output":
            return "driver"
        if cell.kind == "block":
            return "macro"
        if cell.kind in ("register", "gate") and pin in cell.clocks:
            return cell.kind
        outputs = cell.outputs
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(outputs) == 1 \
                and cell.trees[outputs[0]] in (("pin", pin), ("not", ("pin", pin))):
            return "buffer"
        raise SplitError(f"the clock net {net} reaches pin {pin} of {instance} ({master}), "
                         "which is no buffer, inverter, clock gate or clock pin")

    def port_net(self, port):
        if self.ports.get(port) not in self.nets:
            raise SplitError(f"the layout has no net on the port {port}")
        return self.ports[port]

    def trace(self, port, domain):
        waiting = [self.port_net(port)]
        while waiting:
            net = waiting.pop()
            if net in self.domain:
                if self.domain[net] != domain:
                    raise SplitError(f"the clock net {net} is reached from both clocks")
                continue
            self.domain[net] = domain
            for instance, pin in self.nets[net]:
                if instance == "PIN":
                    continue
                role = self.role(instance, pin, net)
                if role == "register":
                    self.registers[instance] = (domain, pin)
                elif role == "macro":
                    self.macros.add(instance)
                elif role in ("buffer", "gate"):
                    for output in self.outputs[instance]:
                        if output != self.dropped:
                            self.cells[instance] = domain
                            self.fed_by[instance] = net
                            self.driver[output] = instance
                            waiting.append(output)

    def first_net(self, port):
        net = self.port_net(port)
        for instance, pin in sorted(self.nets[net]):
            if instance != "PIN" and self.role(instance, pin, net) in ("buffer", "gate"):
                return sorted(self.outputs[instance])[0]
        raise SplitError(f"no buffer or clock gate on the port {port}")

    def place(self, instance):
        if self.library[self.master[instance]].kind == "gate":
            return PLACES[0]
        driver = self.driver.get(self.fed_by[instance])
        if driver and self.library[self.master[driver]].kind == "gate":
            return PLACES[1]
        if any(load in self.macros for net in self.outputs[instance] for load, _ in self.nets[net]):
            return PLACES[2]
        return PLACES[3]


# split

class Split:
    """Power of the table's instances by part: SRAM macros, clock cells, registers' clock pins and the rest."""

    def __init__(self, table, design, activity, libraries, clock_slew_ps, drop_clock_net=False, source="activity"):
        self.table = table
        self.activity = activity
        self.source = source
        self.clock_slew_ps = clock_slew_ps
        self.library = read_liberty(libraries)
        def_path = design.path

        network = Network(design, self.library)
        if drop_clock_net:
            network.dropped = network.first_net("clk")
        for port, domain in CLOCK_PORTS.items():
            network.trace(port, domain)
        self.network = network

        absent = sorted(set(self.table) - set(network.master))
        if absent:
            raise SplitError(f"{len(absent)} instances of the table are not in {def_path}, such as {absent[0]}")
        unlisted = sorted(set(network.master) - set(self.table))
        if unlisted:
            raise SplitError(f"{len(unlisted)} components of {def_path} are not in the table, "
                             f"such as {unlisted[0]}")

        self.clock_pins = read_clock_pins(libraries, {(network.master[instance], pin)
                                                      for instance, (_, pin) in network.registers.items()})
        self.parts = defaultdict(float)
        self.registers = Counter()
        self.register_internal = defaultdict(float)
        self.calibration = [0, 0.0, 0.0]
        for instance, row in self.table.items():
            self.add(instance, *row)

    @classmethod
    def from_signoff(cls, args):
        """The split of a sign-off power run, with the run's own figures."""
        for path in (args.table, args.def_path, args.activity, args.figures, args.power_script):
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise SplitError(f"cannot read {path}")
        table = read_table(args.table)
        activity = read_activity(args.activity)
        with open(args.figures) as text:
            signoff = json.load(text)
        figures = signoff.get("figures", {})
        for key in ("power_mw", "clock_power_mw"):
            if not isinstance(figures.get(key), (int, float)):
                raise SplitError(f"{args.figures} has no figure {key}")
        split = cls(table, def_reader.Def(args.def_path), activity, liberty_files(args.power_script),
                    args.clock_slew_ps, args.fault == "drop_clock_net", args.activity)
        split.args = args
        split.signoff = signoff
        split.figures = figures
        return split

    def pin_activity(self, instance, pin):
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in self.activity:
            raise SplitError(f"{self.source} has no activity for {instance}/{pin}")
        return self.activity[key]

    def add(self, instance, cell, internal, switching, leakage, total):
        power = internal + switching + leakage
        network = self.network
        if instance in network.cells:
            self.parts[f"{network.cells[instance]} cells"] += power
        elif cell in self.library and self.library[cell].kind == "block":
            self.parts["macros"] += power
        elif instance in network.registers:
            domain, pin = network.registers[instance]
            model = self.clock_pins[(cell, pin)]
            density = self.pin_activity(instance, pin)[0]
            energy = model.energy(self.clock_slew_ps, lambda name: self.pin_activity(instance, name)[1])
            estimate = density * energy * FEMTOJOULE
            self.parts[f"{domain} pins"] += estimate
            self.parts["rest"] += power - estimate
            self.registers[domain] += 1
            self.register_internal[domain] += internal

            # a register whose other pins never toggle spends its internal power at the clock pin alone
            others = [name for name in self.library[cell].directions if name != pin]
            if internal > 0 and all(self.pin_activity(instance, name)[0] == 0 for name in others):
                self.calibration[0] += 1
                self.calibration[1] += estimate
                self.calibration[2] += internal
        else:
            self.parts["rest"] += power

    def report(self):
        parts = self.parts
        network = self.network
        total = sum(row[4] for row in self.table.values())
        cells_total = total - parts["macros"]
        clock = sum(parts[f"{domain} {kind}"] for domain in CLOCK_PORTS.values() for kind in ("cells", "pins"))
        run = next((item.get("text") for item in self.signoff.get("checks", {}).get("power", {}).get("items", [])
                    if item.get("name") == "total"), None)
        if not run:
            raise SplitError(f"{self.args.figures} has no total of the power check")
        lines = [
            "power of the clock network against the rest, an estimate",
            f"table      {self.args.table}",
            f"layout     {self.args.def_path}",
            f"sign-off   {run}",
        ]
        if network.dropped:
            lines.append(f"fault      drop_clock_net: the net {network.dropped} is taken as data")
        lines += ["", f"{'part':38s} {'mW':>9s} {'of all %':>9s} {'of cells %':>11s}"]

        def row(label, value, of_cells=True):
            cells = f"{share(value, cells_total):11.2f}" if of_cells else ""
            lines.append(f"{label:38s} {value * MILLI:9.3f} {share(value, total):9.2f} {cells}".rstrip())

        row("all instances of the table", total, False)
        row("SRAM macros", parts["macros"], False)
        row("standard cells", cells_total)
        row("clock network", clock)
        for domain in CLOCK_PORTS.values():
            row(f"  {domain} clock cells", parts[f"{domain} cells"])
            row(f"  {domain} clock, registers' clock pins", parts[f"{domain} pins"])
        row("rest of the standard cells", parts["rest"])

        added = self.figures["power_mw"] - total * MILLI
        count, estimate, internal = self.calibration
        lines += [
            "",
            f"The sign-off adds {added:.3f} mW for the SRAM macros outside the table (power_mw "
            f"{self.figures['power_mw']:.3f}).",
            "The switching power of the clock wires and of the registers' clock pins is in the clock cells that "
            "drive them. The registers' clock pins hold the internal power of those pins, from the rise and fall "
            f"tables of the Liberty files that the run read, at {self.args.clock_slew_ps:g} ps, each condition "
            "weighted by the duty of the register's own pins in the activity, times the clock pin's toggle rate.",
            f"Registers on a clock net: {self.registers['core']} core, {self.registers['ring']} ring. "
            f"On the {count} whose other pins never toggle, the estimate is {estimate * MILLI:.3f} mW against "
            f"their internal power of {internal * MILLI:.3f} mW in the table.",
            "",
        ]

        by_master = defaultdict(float)
        count_by_master = Counter()
        by_place = defaultdict(float)
        count_by_place = Counter()
        for instance, domain in network.cells.items():
            power = sum(self.table[instance][1:4])
            master, place = network.master[instance], network.place(instance)
            by_master[(master, domain)] += power
            count_by_master[(master, domain)] += 1
            by_place[(place, domain)] += power
            count_by_place[(place, domain)] += 1

        totals = Counter(network.cells.values())

        def cell_table(title, names, counts, powers):
            lines.append(f"{title:30s} {'core':>6s} {'core mW':>9s} {'ring':>6s} {'ring mW':>9s}")
            for name in names:
                lines.append(f"{name:30s} {counts[(name, 'core')]:6d} {powers[(name, 'core')] * MILLI:9.3f} "
                             f"{counts[(name, 'ring')]:6d} {powers[(name, 'ring')] * MILLI:9.3f}")
            lines.append(f"{'all':30s} {totals['core']:6d} {parts['core cells'] * MILLI:9.3f} "
                         f"{totals['ring']:6d} {parts['ring cells'] * MILLI:9.3f}")
            lines.append("")

        cell_table("clock cells by master", sorted({master for master, _ in count_by_master}),
                   count_by_master, by_master)
        cell_table("clock cells by place", PLACES, count_by_place, by_place)

        failed = False
        for passed, text in self.checks(total):
            lines.append(f"{'pass' if passed else 'FAIL'} power split: {text}")
            failed |= not passed
        lines.append(f"{'FAIL' if failed else 'PASS'} power split")
        return lines, failed

    def checks(self, total):
        summed = sum(self.parts.values())
        yield (abs(summed - total) <= SUM_TOLERANCE * total,
               f"the parts add up to {summed * MILLI:.3f} mW and the table's total_w to {total * MILLI:.3f} mW, "
               f"at most {100 * SUM_TOLERANCE:g} % apart")

        cells = self.parts["core cells"] + self.parts["ring cells"]
        reference = self.figures["clock_power_mw"] / MILLI
        yield (abs(cells - reference) <= SUM_TOLERANCE * reference,
               f"clock cells {cells * MILLI:.3f} mW against the run's clock_power_mw of {reference * MILLI:.3f} mW, "
               f"at most {100 * SUM_TOLERANCE:g} % apart")

        count, estimate, internal = self.calibration
        yield (count > 0 and abs(estimate - internal) <= CALIBRATION_TOLERANCE * internal,
               f"the clock pin estimate is {share(estimate, internal):.1f} % of the table's internal power on the "
               f"{count} registers whose other pins never toggle, at most {100 * CALIBRATION_TOLERANCE:g} % apart")

        for domain in CLOCK_PORTS.values():
            estimate, internal = self.parts[f"{domain} pins"], self.register_internal[domain]
            yield (estimate <= internal,
                   f"{domain} clock pins {estimate * MILLI:.3f} mW, at most the registers' internal "
                   f"{internal * MILLI:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that was signed off")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--power-script", required=True, help="power.tcl of the run, for its Liberty files")
    parser.add_argument("--figures", required=True, help="report.json of the run")
    parser.add_argument("--clock-slew-ps", type=float, required=True, help="slew at the registers' clock pins")
    parser.add_argument("--report", help="file for the report, which is also printed")
    parser.add_argument("--fault", choices=["drop_clock_net"],
                        help="takes the net below the first cell on clk as data, to see the check fail")
    args = parser.parse_args()

    try:
        lines, failed = Split.from_signoff(args).report()
    except (OSError, ValueError, KeyError, SplitError, MapError) as error:
        print(f"FAIL power split: {error}")
        return 1
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as text:
            text.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
