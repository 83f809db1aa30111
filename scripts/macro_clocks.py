#!/usr/bin/env python3
"""Clock edges and accesses of the SRAM macros in a power window, the check that no macro is clocked
without an access, and the netlist copies that try that check."""

import argparse
import re
import sys

DEFAULT_MASTER = "fakeram7_2048x39"
COLUMNS = ["macro", "window_cycles", "clock_edges", "enabled_cycles", "write_cycles"]
PROBE = re.compile(r"^MACRO (.+) (\d+) (\d+) (\d+)$")
PROBE_SCOPE = re.compile(r"^.*?\.dut\.(.+)\.power_probe$")
STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


class ClockError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# counts of the power harness

def read_log(path, window_cycles):
    with open(path) as text:
        lines = text.read().splitlines()
    failures = [line for line in lines if line.startswith("POWER FAIL")]
    if failures:
        raise ClockError(f"{path}: {failures[0]}")
    if "BENCH PASS" not in lines:
        raise ClockError(f"{path}: the testbench did not pass")
    if not any(line.startswith("power window closed") for line in lines):
        raise ClockError(f"{path}: the window was not closed at its last cycle")
    rows = {}
    for line in lines:
        if not line.startswith("MACRO "):
            continue
        match = PROBE.match(line)
        scope = PROBE_SCOPE.match(plain(match.group(1))) if match else None
        if not scope:
            raise ClockError(f"{path}: cannot read '{line}'")
        edges, enabled, writes = (int(match.group(k)) for k in (2, 3, 4))
        if max(enabled, writes) > window_cycles or writes > enabled:
            raise ClockError(f"{path}: counts {edges} {enabled} {writes} do not fit {window_cycles} cycles")
        rows[scope.group(1)] = (window_cycles, edges, enabled, writes)
    if not rows:
        raise ClockError(f"{path}: no macro counts")
    return rows


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for macro, values in sorted(rows.items()):
            table.write("\t".join([macro] + [str(value) for value in values]) + "\n")


def read_table(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ClockError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                rows[fields[0]] = tuple(int(field) for field in fields[1:])
            except ValueError as error:
                raise ClockError(f"{path}:{number}: cannot read the row: {error}")
    if not rows:
        raise ClockError(f"{path}: no macros")
    return rows


# netlist

def port_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as text:
            for name, body in MODULE.findall(text.read()):
                directions[name] = {port: kind for kind, port in PORT.findall(body)}
    return directions


class Netlist:
    """Instances of a flat netlist, their connections and the span of each statement in the text."""

    def __init__(self, path, directions, master=DEFAULT_MASTER):
        self.master = master
        with open(path) as text:
            self.text = text.read()
        self.directions = directions
        self.instances = {}
        start = 0
        for end in STATEMENT_END.finditer(self.text):
            statement = self.text[start:end.start()]
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                connections = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
                self.instances[plain(match.group(2))] = (match.group(1), connections, start, end.start())
            start = end.end()

    def macros(self):
        return sorted(name for name, (master, _, _, _) in self.instances.items() if master == self.master)

    def driver(self, net):
        found = []
        for name, (master, connections, _, _) in self.instances.items():
            if master not in self.directions:
                continue
            for pin, connected in connections.items():
                if connected == net and self.directions[master].get(pin) == "output":
                    found.append((name, master, pin))
        if len(found) != 1:
            raise ClockError(f"the net {net} has {len(found)} drivers among the instances")
        return found[0]

    def clock_driver(self, macro):
        if macro not in self.instances or self.instances[macro][0] != self.master:
            raise ClockError(f"the netlist has no macro {macro}")
        net = self.instances[macro][1].get("clk")
        if not net:
            raise ClockError(f"the clock pin of {macro} is not connected")
        return net, self.driver(net)

    def rewrite(self, changes, path):
        """Writes a copy with the statements of some instances replaced."""
        pieces = []
        position = 0
        for name, statement in sorted(changes.items(), key=lambda item: self.instances[item[0]][2]):
            _, _, start, end = self.instances[name]
            pieces += [self.text[position:start], statement]
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as text:
            text.write("".join(pieces))


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else f"\\{name} "


def tie_enable(args):
    netlist = Netlist(args.netlist, port_directions(args.models), args.master)
    macros = netlist.macros()
    macro = args.macro or (macros[0] if macros else None)
    if not macro:
        raise ClockError(f"{args.netlist} has no {args.master}")
    net, (gate, master, pin) = netlist.clock_driver(macro)
    if not master.startswith("ICG") or pin != "GCLK":
        raise ClockError(f"the clock pin of {macro} (net {net}) is driven by {gate} ({master}, pin {pin}), "
                         "which is no clock gate")
    _, connections, start, end = netlist.instances[gate]
    statement = netlist.text[start:end]
    tied, count = re.subn(r"\.ENA\s*\(\s*(?:\\\S+\s*|[^()]*?)\s*\)", ".ENA(1'b1)", statement)
    if count != 1:
        raise ClockError(f"the clock gate {gate} has {count} ENA connections")
    netlist.rewrite({gate: tied}, args.out)
    print(f"tied ENA of {gate} ({master}, enable was {connections.get('ENA')}) high, which clocks {macro}; "
          f"copy in {args.out}")


def gate_clocks(args):
    netlist = Netlist(args.netlist, port_directions(args.models), args.master)
    changes = {}
    for macro in netlist.macros():
        net, (driver, master, pin) = netlist.clock_driver(macro)
        _, connections, start, end = netlist.instances[driver]
        inputs = [name for name, kind in netlist.directions[master].items() if kind == "input"]
        if len(inputs) != 1 or inputs[0] not in connections:
            raise ClockError(f"the clock pin of {macro} is driven by {driver} ({master}), which is no buffer")
        enable = netlist.instances[macro][1].get("ce_in")
        changes[driver] = (f"\n {args.gate} {escaped(driver)} (.CLK({escaped(connections[inputs[0]])}),\n"
                           f"    .ENA({escaped(enable)}),\n    .SE(1'b0),\n    .GCLK({escaped(net)}))")
    if not changes:
        raise ClockError(f"{args.netlist} has no {args.master}")
    netlist.rewrite(changes, args.out)
    print(f"{len(changes)} macro clock buffers replaced by {args.gate}, enabled by the macro's ce_in, "
          f"in {args.out}")


# the gating check

def check(args):
    failed = 0
    total = 0
    print(f"{'window':10s} {'macro':36s} {'cycles':>8s} {'edges':>8s} {'enabled':>8s} {'writes':>7s} "
          f"{'edges without access':>21s}")
    for path, name in zip(args.table, args.names or args.table):
        for macro, (cycles, edges, enabled, writes) in sorted(read_table(path).items()):
            excess = edges - enabled
            total += 1
            failed += excess > 0
            print(f"{name:10s} {macro:36s} {cycles:8d} {edges:8d} {enabled:8d} {writes:7d} {max(excess, 0):21d}")
    if failed:
        print(f"FAIL gating check: {failed} of {total} macro windows have clock edges without an access")
        return 1
    print(f"PASS gating check: every macro clock edge of the {total} macro windows comes with an access")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="the counts of a power harness run as a table")
    table.add_argument("--log", required=True)
    table.add_argument("--first", type=int, required=True)
    table.add_argument("--last", type=int, required=True)
    table.add_argument("--out", required=True)

    checking = commands.add_parser("check", help="fails on a macro clock edge without an access")
    checking.add_argument("--table", action="append", required=True)
    checking.add_argument("--names", action="append", help="window name of each table")

    tie = commands.add_parser("tie-enable", help="a netlist copy whose gate on one macro clock is always open")
    gate = commands.add_parser("gate-clocks", help="a netlist copy with a clock gate on every macro clock")
    for command in (tie, gate):
        command.add_argument("--netlist", required=True)
        command.add_argument("--models", action="append", required=True, help="models that give the cells' ports")
        command.add_argument("--out", required=True)
        command.add_argument("--master", default=DEFAULT_MASTER, help="the macros' master")
    tie.add_argument("--macro", help="macro instance, the first by name when left out")
    gate.add_argument("--gate", default="ICGx1_ASAP7_75t_L")
    args = parser.parse_args()

    try:
        if args.command == "table":
            if args.last < args.first:
                raise ClockError(f"the window from cycle {args.first} to {args.last} is empty")
            rows = read_log(args.log, args.last - args.first + 1)
            write_table(args.out, rows)
            print(f"counts of {len(rows)} macros over cycles {args.first} to {args.last} in {args.out}")
            return 0
        if args.command == "check":
            if args.names and len(args.names) != len(args.table):
                raise ClockError("give one name a table")
            return check(args)
        if args.command == "tie-enable":
            tie_enable(args)
        else:
            gate_clocks(args)
    except (OSError, ClockError) as error:
        print(f"FAIL macro clocks: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
