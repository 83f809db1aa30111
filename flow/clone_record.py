#!/usr/bin/env python3
"""Turn the table of the cloning stage into a before-and-after summary, and into the run record on request."""

import argparse
import sys
from collections import OrderedDict

COLUMNS = ["register", "risk", "fanout_before", "slack_before", "input_before", "copy", "fanout_after", "slack_after",
           "input_after"]
REASONS = {"-": "slack", "port": "drives a port", "input": "input slack", "reset": "no reset"}


class RecordError(Exception):
    pass


def read_table(path):
    header = {}
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = header.get(key, []) + [value]
    for key in ("stage", "settings", "setup"):
        if key not in header:
            raise RecordError(f"{path}: no '{key}' line")
    totals = {}
    for value in header["setup"]:
        words = value.split()
        if len(words) != 3 or words[0] not in ("wns", "tns"):
            raise RecordError(f"{path}: cannot read '# setup {value}'")
        try:
            totals[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            raise RecordError(f"{path}: cannot read '# setup {value}'") from None
    if set(totals) != {"wns", "tns"}:
        raise RecordError(f"{path}: setup WNS or TNS missing")
    words = header["settings"][0].split()
    try:
        settings = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
    except ValueError:
        raise RecordError(f"{path}: cannot read '# settings {header['settings'][0]}'") from None
    if len(words) % 2 or set(settings) != {"min_fanout", "slack_margin", "input_margin", "loads_per_copy", "max_copies"}:
        raise RecordError(f"{path}: cannot read '# settings {header['settings'][0]}'")
    header["values"] = settings
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("# ")]
    if not body or body[0][1].split("\t") != COLUMNS:
        raise RecordError(f"{path}: the column line is missing or changed")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise RecordError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("fanout_before", "fanout_after"):
                row[key] = int(row[key])
            for key in ("slack_before", "slack_after", "input_before", "input_after"):
                row[key] = float(row[key])
        except ValueError:
            raise RecordError(f"{path}:{number}: cannot read '{line}'") from None
        rows.append(row)
    return header, totals, rows


def group(rows):
    cloned = OrderedDict()
    kept = []
    for row in rows:
        if row["copy"] in REASONS:
            kept.append(row)
        else:
            cloned.setdefault(row["register"], []).append(row)
    for name, copies in cloned.items():
        if sum(copy["fanout_after"] for copy in copies) < copies[0]["fanout_before"]:
            raise RecordError(f"{name}: its copies drive fewer loads than it did")
        if not any(copy["copy"] == name for copy in copies):
            raise RecordError(f"{name}: the original is missing from its copies")
    return cloned, kept


def summary(header, totals, cloned, kept):
    values = header["values"]
    lines = [f"cloning of {header['stage'][0]}: fanout above {values['min_fanout']:.0f}, slack below "
             f"{values['slack_margin']:.0f} ps, {values['loads_per_copy']:.0f} loads a copy, "
             f"at most {values['max_copies']:.0f} copies",
             f"setup WNS {totals['wns'][0]:.1f} ps before, {totals['wns'][1]:.1f} ps after; "
             f"TNS {totals['tns'][0]:.1f} ps before, {totals['tns'][1]:.1f} ps after", ""]
    lines.append(f"{'register':48s} {'copies':>6s} {'fanout':>6s} {'slack':>8s} {'worst after':>11s} {'largest':>7s} "
                 f"{'input':>7s} {'input after':>11s}")
    for name, copies in cloned.items():
        first = copies[0]
        lines.append(f"{name:48s} {len(copies):6d} {first['fanout_before']:6d} {first['slack_before']:8.1f} "
                     f"{min(copy['slack_after'] for copy in copies):11.1f} "
                     f"{max(copy['fanout_after'] for copy in copies):7d} {first['input_before']:7.1f} "
                     f"{min(copy['input_after'] for copy in copies):11.1f}")
    for row in kept:
        reason = REASONS[row["copy"]]
        lines.append(f"{row['register']:48s} {'-':>6s} {row['fanout_before']:6d} {row['slack_before']:8.1f} "
                     f"{row['slack_after']:11.1f} {'':7s} {row['input_before']:7.1f} {'':11s} not cloned ({reason})")
    return lines


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def record(header, totals, cloned, kept):
    stage = header["stage"][0]
    values = header["values"]
    lines = ["Cloning of high-fanout registers", "================================", "",
             f"The cloning stage read ``{stage}`` and took the registers of every unit whose fanout,",
             f"counted through buffers and inverters, is above {values['min_fanout']:.0f} and whose worst setup "
             f"slack at placement",
             f"is under {values['slack_margin']:.0f} ps. The risk column names the expected group (color "
             "phase, column phase or",
             "frame settings) that a register's name matches, and other where it matches none. Because",
             "the copies share the data input, whose net then",
             f"spans every cluster, a register also needs {values['input_margin']:.0f} ps of setup slack at that input.",
             "A register without a reset is not cloned, because its copies can power up with different",
             "values and keep them until the unit's clock gate first opens.",
             f"The loads of each were split by location into one cluster per {values['loads_per_copy']:.0f} "
             f"loads, at most {values['max_copies']:.0f}.",
             "The original keeps the cluster nearest to it, and every other cluster gets a copy that takes",
             "the original's data input, clock and scan enable, stands at the cluster's centroid and drives",
             "that cluster alone. The new nets were then repaired and the placement legalized. Slack is at",
             "SS with placement-estimated parasitics, on the legalized placement both before and after.", "",
             f"Setup WNS went from {totals['wns'][0]:.1f} ps to {totals['wns'][1]:.1f} ps and TNS from "
             f"{totals['tns'][0]:.1f} ps to {totals['tns'][1]:.1f} ps.", "",
             "Cloned registers", "----------------", "",
             "Fanout is the count of loads, slack the worst setup slack of the paths that start at the",
             "register, and input the worst setup slack at its data input, in picoseconds.", ""]
    rows = []
    for name, copies in cloned.items():
        for index, copy in enumerate(copies):
            first = index == 0
            rows.append([f"``{name}``" if first else "", copy["risk"] if first else "",
                         str(copy["fanout_before"]) if first else "", f"{copy['slack_before']:.1f}" if first else "",
                         f"{copy['input_before']:.1f}" if first else "",
                         "original" if copy["copy"] == name else copy["copy"][len(name) + 1:],
                         str(copy["fanout_after"]), f"{copy['slack_after']:.1f}", f"{copy['input_after']:.1f}"])
    lines += rst_table(["register", "risk", "fanout", "slack", "input", "copy", "fanout after", "slack after",
                        "input after"], rows)
    if kept:
        lines += ["", "Not cloned", "----------", "",
                  "These registers have the fanout but were left alone, because their slack is above the margin,",
                  "their data input is short of slack, they have no reset, or their tree also drives a port.", ""]
        lines += rst_table(["register", "risk", "fanout", "slack", "input", "reason"],
                           [[f"``{row['register']}``", row["risk"], str(row["fanout_before"]),
                             f"{row['slack_before']:.1f}", f"{row['input_before']:.1f}", REASONS[row["copy"]]]
                            for row in kept])
    lines += ["", "Not checked here", "----------------", "",
              "The slack after routing, and hold at FF on the copies, come from the routed database's",
              "reports. Equivalence of the copies is proven by the equivalence check of the netlist."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table written by the cloning stage")
    parser.add_argument("--record", help="write the run record (reStructuredText) to this file")
    args = parser.parse_args()

    try:
        header, totals, rows = read_table(args.table)
        cloned, kept = group(rows)
    except (OSError, RecordError) as error:
        print(f"FAIL cloning record: {error}")
        return 1
    print("\n".join(summary(header, totals, cloned, kept)))
    if args.record:
        with open(args.record, "w") as out:
            out.write(record(header, totals, cloned, kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
