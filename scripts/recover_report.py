#!/usr/bin/env python3
"""Rule check and record of the power recovery stage: slacks before and after, changes, power."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SLACK_COLUMNS = ["instance", "pin", "master", "class", "endpoint", "setup_ps", "hold_ps"]
CHANGE_COLUMNS = ["instance", "class", "from", "to", "kind", "slack_ps"]
POWER_COLUMNS = ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w", "leakage_ss_w"]
CLASSES = ["clock", "register", "logic", "buffer"]
UNCHANGEABLE = {"clock", "macro", "port"}
MILLI = 1e3
MICRO = 1e6
LISTED = 10


class RecordError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def rows_of(path, columns):
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text]
    notes = [line[2:] for line in lines if line.startswith("# ")]
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != columns:
        raise RecordError(f"{path}: the column line is missing or changed")
    rows = []
    for number, line in enumerate(body[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise RecordError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise RecordError(f"{path}: no rows")
    return rows, notes


def number(value, path):
    if value == "INF":
        return None
    try:
        return float(value)
    except ValueError:
        raise RecordError(f"{path}: cannot read the slack '{value}'") from None


def read_slacks(path):
    rows, _ = rows_of(path, SLACK_COLUMNS)
    pins = {}
    for row in rows:
        key = (plain(row["instance"]), row["pin"])
        if key in pins:
            raise RecordError(f"{path}: pin {key[0]}/{key[1]} stands twice")
        pins[key] = (row["master"], row["class"], row["endpoint"] == "1",
                     number(row["setup_ps"], path), number(row["hold_ps"], path))
    return pins


def read_power(path):
    rows, notes = rows_of(path, POWER_COLUMNS)
    power = {}
    for row in rows:
        try:
            power[plain(row["instance"])] = (row["master"], *[float(row[key]) for key in POWER_COLUMNS[2:]])
        except ValueError:
            raise RecordError(f"{path}: cannot read the power of {row['instance']}") from None
    return power, notes


def fault(after, before, band):
    """The pin nearest above the band before is put 1 ps under it after, which the check must catch."""
    above = [(values[3], key) for key, values in before.items() if values[3] is not None and values[3] >= band]
    if not above:
        raise RecordError("no pin above the band to take under it")
    _, key = min(above)
    master, cell_class, endpoint, _, hold = after[key]
    after[key] = (master, cell_class, endpoint, band - 1.0, hold)
    return f"fault: {key[0]}/{key[1]} taken to {band - 1.0:.1f} ps after"


class Record:
    def __init__(self, args):
        self.args = args
        self.lines = []
        self.failed = False
        self.before = read_slacks(args.before)
        self.after = read_slacks(args.after)
        if args.fault:
            self.lines.append(fault(self.after, self.before, args.band))
        change_rows, _ = rows_of(args.changes, CHANGE_COLUMNS) if args.changes else ([], [])
        self.changes = {plain(row["instance"]): row for row in change_rows}
        self.power_before, self.notes_before = read_power(args.power_before)
        self.power_after, self.notes_after = read_power(args.power_after)

    def verdict(self, passed, text):
        self.lines.append(f"{'pass' if passed else 'FAIL'} recover: {text}")
        self.failed |= not passed

    def cells(self, pins):
        cells = {}
        for (instance, _), (master, cell_class, _, setup, _) in pins.items():
            worst = cells.get(instance, (master, cell_class, None))[2]
            if setup is not None:
                worst = setup if worst is None else min(worst, setup)
            cells[instance] = (master, cell_class, worst)
        return cells

    def check(self):
        band, margin = self.args.band, self.args.hold_margin
        before, after = self.before, self.after
        missing = sorted(set(before) ^ set(after))
        self.verdict(not missing, f"{len(before)} pins before and {len(after)} after"
                     + (f", {len(missing)} in one table only, such as {missing[0][0]}/{missing[0][1]}" if missing else ""))

        # paths above the band stay above it
        fallen = sorted((after[key][3], before[key][3], key) for key in set(before) & set(after)
                        if before[key][3] is not None and before[key][3] >= band
                        and (after[key][3] is None or after[key][3] < band))
        fallen = [entry for entry in fallen if entry[0] is not None]
        self.verdict(not fallen, f"{len(fallen)} pins above the band of {band:.1f} ps before are below it after")
        for after_slack, before_slack, (instance, pin) in fallen[:LISTED]:
            self.lines.append(f"  {instance}/{pin}: {before_slack:.1f} to {after_slack:.1f} ps")

        # no cell with a path below the band changed, and none of the clock network, macros or spares
        cells_before, cells_after = self.cells(before), self.cells(after)
        changed = sorted(name for name in set(cells_before) & set(cells_after)
                         if cells_before[name][0] != cells_after[name][0])
        low = [name for name in changed if cells_before[name][2] is not None and cells_before[name][2] < band]
        self.verdict(not low, f"{len(changed)} cells changed, {len(low)} of them with a path below the band before")
        for name in low[:LISTED]:
            self.lines.append(f"  {name}: {cells_before[name][0]} to {cells_after[name][0]}, "
                              f"{cells_before[name][2]:.1f} ps before")
        forbidden = [name for name in changed if cells_before[name][1] in UNCHANGEABLE
                     or name.startswith(self.args.spare_prefix) or cells_before[name][0].startswith("TIE")]
        self.verdict(not forbidden, f"{len(forbidden)} clock, macro, spare or tie cells changed"
                     + (f", such as {forbidden[0]}" if forbidden else ""))
        unlisted = sorted(set(changed) ^ set(self.changes))
        self.verdict(not unlisted, f"{len(self.changes)} changes listed by the stage against {len(changed)} found"
                     + (f", such as {unlisted[0]}" if unlisted else ""))

        # hold at FF is reported, not judged: the routed repair that follows pads every end below
        # ECO_HOLD_MARGIN, and the final layout's hold margin check holds the 10 ps
        lost = sorted((after[key][4], before[key][4], key) for key in set(before) & set(after)
                      if before[key][4] is not None and after[key][4] is not None
                      and before[key][4] >= margin and after[key][4] < margin)
        self.lines.append(f"note recover: {len(lost)} pins with hold of {margin:.1f} ps or more before are below it "
                          "after, for the routed repair")
        for after_hold, before_hold, (instance, pin) in lost[:LISTED]:
            self.lines.append(f"  {instance}/{pin}: hold {before_hold:.1f} to {after_hold:.1f} ps")
        worse = sorted((after[key][4] - before[key][4], key) for key in set(before) & set(after)
                       if before[key][4] is not None and after[key][4] is not None
                       and before[key][4] < margin and after[key][4] < before[key][4] - self.args.hold_tolerance)
        self.lines.append(f"note recover: {len(worse)} pins with hold under {margin:.1f} ps before lost more than "
                          f"{self.args.hold_tolerance:.1f} ps, for the routed repair")
        for loss, (instance, pin) in worse[:LISTED]:
            self.lines.append(f"  {instance}/{pin}: hold {before[(instance, pin)][4]:.1f} to "
                              f"{after[(instance, pin)][4]:.1f} ps")

    def timing_table(self):
        band, margin = self.args.band, self.args.hold_margin

        def figures(pins):
            ends = [values for values in pins.values() if values[2]]
            setups = [values[3] for values in ends if values[3] is not None]
            holds = [values[4] for values in ends if values[4] is not None]
            if not setups or not holds:
                raise RecordError("no timed endpoints")
            return [min(setups), sum(1 for value in setups if value < band), min(holds),
                    sum(1 for value in holds if value < margin), len(ends)]

        first, last = figures(self.before), figures(self.after)
        self.lines += ["", f"{'timing, worst endpoint':40s} {'before':>10s} {'after':>10s}"]
        labels = ["setup at SS, ps", f"endpoints under the band ({band:.1f} ps)", "hold at FF, ps",
                  f"endpoints under {margin:.1f} ps of hold", "endpoints"]
        for label, one, two in zip(labels, first, last):
            form = "{:10.1f}" if isinstance(one, float) else "{:10d}"
            self.lines.append(f"{label:40s} {form.format(one)} {form.format(two)}")

    def change_table(self):
        kinds = Counter(row["kind"] for row in self.changes.values())
        self.lines += ["", "changes: " + ", ".join(f"{kind} {kinds[kind]}" for kind in ("vt", "size", "vt+size")),
                       "", f"{'from':28s} {'to':28s} {'kind':8s} {'cells':>6s}"]
        pairs = Counter((row["from"], row["to"], row["kind"]) for row in self.changes.values())
        for (source, target, kind), count in sorted(pairs.items(), key=lambda item: (item[0][2], -item[1], item[0])):
            self.lines.append(f"{source:28s} {target:28s} {kind:8s} {count:6d}")

    def power_table(self):
        classes = {instance: values[1] for (instance, _), values in self.before.items()}
        self.lines += ["", f"activity before: {'; '.join(self.notes_before)}",
                       f"activity after: {'; '.join(self.notes_after)}", "",
                       f"{'class':10s} {'cells':>6s} {'TT mW before':>13s} {'after':>9s} {'change %':>9s} "
                       f"{'SS leak uW before':>18s} {'after':>9s} {'change %':>9s}"]
        sums = {}
        for label, power in (("before", self.power_before), ("after", self.power_after)):
            totals = defaultdict(lambda: [0, 0.0, 0.0])
            for instance, (master, _, _, _, total, slow) in power.items():
                cell_class = "macro" if master == self.args.macro else classes.get(instance)
                if cell_class is None:
                    raise RecordError(f"{instance} of the {label} power table has no class in the slack table")
                entry = totals[cell_class]
                entry[0] += 1
                entry[1] += total
                entry[2] += slow
            sums[label] = totals
        for names, label in [([name], name) for name in CLASSES] + [(CLASSES, "standard cells")]:
            first = [sum(sums["before"][name][index] for name in names) for index in range(3)]
            last = [sum(sums["after"][name][index] for name in names) for index in range(3)]
            self.lines.append(
                f"{label:10s} {first[0]:6d} {first[1] * MILLI:13.3f} {last[1] * MILLI:9.3f} "
                f"{100 * (last[1] - first[1]) / first[1] if first[1] else 0:9.2f} {first[2] * MICRO:18.2f} "
                f"{last[2] * MICRO:9.2f} {100 * (last[2] - first[2]) / first[2] if first[2] else 0:9.2f}")
        macros = sums["before"]["macro"][1], sums["after"]["macro"][1]
        self.lines.append(f"{'macros':10s} {sums['before']['macro'][0]:6d} {macros[0] * MILLI:13.3f} "
                          f"{macros[1] * MILLI:9.3f}")

    def report(self):
        self.check()
        self.timing_table()
        self.change_table()
        self.power_table()
        self.lines.append(f"{'FAIL' if self.failed else 'PASS'} recover")
        return self.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="slack table of the stage's input")
    parser.add_argument("--after", required=True, help="slack table of the result, extracted again")
    parser.add_argument("--changes", required=True, help="the stage's list of changes")
    parser.add_argument("--power-before", required=True)
    parser.add_argument("--power-after", required=True)
    parser.add_argument("--band-share", type=float, required=True, help="guard band, share of the period")
    parser.add_argument("--period", type=float, required=True, help="core period in ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold kept at FF in ps")
    parser.add_argument("--hold-tolerance", type=float, required=True,
                        help="hold that a pin already under the margin may lose to routing, in ps")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--fault", action="store_true", help="takes one pin under the band after, to see the check fail")
    args = parser.parse_args()
    args.band = args.band_share * args.period

    try:
        lines = Record(args).report()
    except (OSError, RecordError) as error:
        print(f"FAIL recover: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if lines[-1].startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
