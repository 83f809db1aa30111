#!/usr/bin/env python3
"""Power of one case window of the power harness: the macros, the clock network and the rest."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
sys.path.insert(0, HERE)
import def_reader  # noqa: E402
from eco_map import MapError, read_liberty  # noqa: E402
from macro_clocks import ClockError, read_table as read_macro_table  # noqa: E402
from power_split import CLOCK_PORTS, SUM_TOLERANCE, CALIBRATION_TOLERANCE, Network, Split, SplitError, \
    read_table, unescape  # noqa: E402

MILLI = 1e3
VALID_BIT = 40
FAULTS = ("empty_window", "drop_clock_activity")


class CaseError(Exception):
    pass


def read_window(path):
    window = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("//") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("first", "last") or not fields[1].isdigit():
                raise CaseError(f"{path}:{number}: cannot read '{line.strip()}'")
            window[fields[0]] = int(fields[1])
    if set(window) != {"first", "last"}:
        raise CaseError(f"{path} gives no first and last cycle")
    return window["first"], window["last"]


def blanking(stimulus, first, last):
    """Cycles of the window without a cluster on the port, from the case's stimulus."""
    words = []
    with open(stimulus) as text:
        for number, line in enumerate(text, 1):
            line = line.split("//", 1)[0].strip()
            if not line:
                continue
            try:
                words.append(int(line, 16))
            except ValueError:
                raise CaseError(f"{stimulus}:{number}: cannot read '{line}'")
    if last >= len(words):
        raise CaseError(f"the window ends at cycle {last}, beyond the {len(words)} cycles of {stimulus}")
    return sum(1 for word in words[first:last + 1] if not (word >> VALID_BIT) & 1)


def read_activity(path):
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError(f"{len(fields)} fields")
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError as error:
                raise CaseError(f"{path}:{number}: cannot read the activity: {error}")
    if not activity:
        raise CaseError(f"{path}: no activities")
    return activity


def pin_activities(design, activity):
    """Activity of every component pin, its own or its net's, keyed instance.pin as the split reads it."""
    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            instance = unescape(instance)
            value = activity.get(f"{instance}/{pin}", activity.get(unescape(net)))
            if value is not None:
                pins[f"{instance}.{pin}"] = value
    return pins


def clock_net(design, libraries):
    """The net below the first buffer or clock gate on clk, which the fault drops from the activity."""
    network = Network(design, read_liberty(libraries))
    return network.first_net("clk")


class Case:
    def __init__(self, args):
        self.args = args
        first, last = read_window(args.window) if args.window else (args.first, args.last)
        if args.fault == "empty_window":
            last = first - 1
        if last < first:
            raise CaseError(f"the window from cycle {first} to {last} is empty")
        self.first, self.last = first, last
        self.cycles = last - first + 1
        self.blank = blanking(args.stimulus, first, last)

        self.table = read_table(args.table)
        self.ss_table = read_table(args.ss_table)
        self.activity = read_activity(args.activity)
        self.macros = read_macro_table(args.macros) if args.macros else {}
        for macro, (cycles, *_) in self.macros.items():
            if cycles != self.cycles:
                raise CaseError(f"{args.macros} counts {cycles} cycles for {macro}, the window {self.cycles}")

        design = def_reader.Def(args.def_path)
        pins = pin_activities(design, self.activity)
        if args.fault == "drop_clock_activity":
            net = clock_net(design, args.liberty)
            self.activity.pop(unescape(net), None)
            for instance, pin in design.nets[net]:
                pins.pop(f"{unescape(instance)}.{pin}", None)
        self.split = Split(self.table, design, pins, args.liberty, args.clock_slew_ps, source=args.activity)

        # every clock net needs its own activity, since the power run would otherwise take a default
        for net in sorted(self.split.network.domain):
            connections = [(unescape(i), p) for i, p in design.nets[net] if i != "PIN"]
            if unescape(net) not in self.activity and not all(f"{i}.{p}" in pins for i, p in connections):
                raise CaseError(f"the activity has no toggle rate for the clock net {unescape(net)}")

        library = self.split.library
        self.macro_instances = sorted(name for name, row in self.table.items()
                                      if row[0] in library and library[row[0]].kind == "block")
        if self.macros and sorted(self.macros) != self.macro_instances:
            raise CaseError(f"{args.macros} counts {len(self.macros)} macros, the table holds "
                            f"{len(self.macro_instances)}")
        missing = sorted(set(self.table) - set(self.ss_table))
        if missing:
            raise CaseError(f"{len(missing)} instances have no row in {args.ss_table}, such as {missing[0]}")

        # another run's table of the same layout, split with the same activity
        self.reference = None
        if args.reference:
            reference = read_table(args.reference)
            if set(reference) != set(self.table):
                raise CaseError(f"{args.reference} holds other instances than {args.table}")
            self.reference = (reference, Split(reference, design, pins, args.liberty, args.clock_slew_ps,
                                               source=args.activity).parts)

    def figures(self, table, parts):
        macro_mw = self.args.macro_mw / MILLI * len(self.macro_instances)
        total = sum(row[4] for row in table.values())
        views = parts["macros"]
        rows = [
            ("total, with the specification's macro power", total + macro_mw),
            (f"  macro power of the specification, {len(self.macro_instances)} x {self.args.macro_mw:g} mW",
             macro_mw),
            ("total that the views give", total),
            ("  SRAM macros, their Liberty view", views),
            ("  standard cells", total - views),
            ("    clock network: clock cells", sum(parts[f"{domain} cells"] for domain in CLOCK_PORTS.values())),
        ]
        rows += [(f"      {domain}", parts[f"{domain} cells"]) for domain in CLOCK_PORTS.values()]
        rows.append(("    registers' clock pins", sum(parts[f"{domain} pins"] for domain in CLOCK_PORTS.values())))
        rows += [(f"      {domain}", parts[f"{domain} pins"]) for domain in CLOCK_PORTS.values()]
        rows += [
            ("    rest of the standard cells", parts["rest"]),
            ("leakage at TT 25 C, standard cells",
             sum(row[3] for name, row in table.items() if name not in self.macro_instances)),
            ("leakage at TT 25 C, SRAM macros (typical view)", sum(table[name][3] for name in self.macro_instances)),
        ]
        return rows

    def report(self):
        args = self.args
        split = self.split
        parts = split.parts
        table_total = sum(row[4] for row in self.table.values())
        constant = args.macro_mw / MILLI * len(self.macro_instances)
        ss_leakage = sum(self.ss_table[name][3] for name in self.table if name not in self.macro_instances)
        duration_ns = self.cycles * args.period_ns

        lines = [
            f"power of the window of {args.name}, an estimate",
            f"table      {args.table}",
            f"layout     {args.def_path}",
            f"activity   {args.activity}",
            f"window     cycles {self.first} to {self.last}: {self.cycles} cycles, {duration_ns:.1f} ns at "
            f"{args.period_ns:g} ns, {self.blank} without a cluster "
            f"({100.0 * self.blank / self.cycles:.2f}% blanking)",
            "",
            f"{'figure':52s} {'mW':>9s}" + (f" {'reference':>10s} {'diff %':>7s}" if self.reference else ""),
        ]
        rows = self.figures(self.table, parts)
        references = self.figures(*self.reference) if self.reference else [(label, None) for label, _ in rows]
        for (label, watts), (_, other) in zip(rows, references):
            line = f"{label:52s} {watts * MILLI:9.3f}"
            if other is not None:
                line += f" {other * MILLI:10.3f} {100.0 * (watts - other) / other if other else 0.0:7.2f}"
            lines.append(line)
        lines.append(f"{'leakage at SS 100 C, standard cells':52s} {ss_leakage * MILLI:9.3f}")
        if self.reference:
            lines.append(f"The reference is {args.reference}, split with the same activity.")
        lines += [
            "",
            "The SRAM has a typical view alone, so the slow corner's leakage covers the standard cells alone.",
            f"Energy over the window: {(table_total + constant) * duration_ns:.1f} nJ with the specification's "
            f"macro power, {table_total * duration_ns:.1f} nJ from the views.",
            "",
        ]
        if self.macros:
            lines.append(f"{'macro':36s} {'clock edges':>12s} {'enabled':>8s} {'writes':>7s} {'view mW':>8s}")
            for macro in self.macro_instances:
                _, edges, enabled, writes = self.macros[macro]
                lines.append(f"{macro:36s} {edges:12d} {enabled:8d} {writes:7d} {self.table[macro][4] * MILLI:8.3f}")
            lines.append("")

        checks = []
        summed = sum(parts.values())
        checks.append((abs(summed - table_total) <= SUM_TOLERANCE * table_total,
                       f"the parts add up to {summed * MILLI:.3f} mW and the table to {table_total * MILLI:.3f} mW"))
        count, estimate, internal = split.calibration
        checks.append((count > 0 and abs(estimate - internal) <= CALIBRATION_TOLERANCE * internal,
                       f"the clock pin estimate is {100.0 * estimate / internal if internal else 0:.1f}% of the "
                       f"table's internal power on the {count} registers whose other pins never toggle"))
        if args.idle:
            writes = sum(values[3] for values in self.macros.values())
            checks.append((writes == 0, f"{writes} macro writes in the idle window"))
        failed = False
        for passed, text in checks:
            lines.append(f"{'pass' if passed else 'FAIL'} power case: {text}")
            failed |= not passed
        lines.append(f"{'FAIL' if failed else 'PASS'} power case {args.name}")
        return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of the case window")
    parser.add_argument("--window", help="window.txt of the case")
    parser.add_argument("--first", type=int, help="first cycle of the window, for a case without a window file")
    parser.add_argument("--last", type=int, help="last cycle of the window, for a case without a window file")
    parser.add_argument("--stimulus", required=True, help="stimulus.hex of the case")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--table", required=True, help="instance power at the typical corner")
    parser.add_argument("--ss-table", required=True, help="instance power at the slow corner, for its leakage")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout of the power run")
    parser.add_argument("--activity", required=True, help="activity table of the window")
    parser.add_argument("--macros", help="macro counts of the window")
    parser.add_argument("--reference", help="instance power of another run of the same layout, for comparison")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--macro-mw", type=float, required=True, help="the specification's power per macro")
    parser.add_argument("--clock-slew-ps", type=float, required=True, help="slew at the registers' clock pins")
    parser.add_argument("--idle", action="store_true", help="the window must hold no macro write")
    parser.add_argument("--report", help="file for the report, which is also printed")
    parser.add_argument("--fault", choices=FAULTS, help="feeds a bad input, to see the figures fail")
    args = parser.parse_args()
    if not args.window and None in (args.first, args.last):
        parser.error("give --window, or --first and --last")
    if args.idle and not args.macros:
        parser.error("--idle needs --macros")

    try:
        lines, failed = Case(args).report()
    except (OSError, ValueError, KeyError, CaseError, ClockError, SplitError, MapError) as error:
        print(f"FAIL power case: {error}")
        return 1
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as text:
            text.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
