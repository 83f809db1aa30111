#!/usr/bin/env python3
"""Clock skew and insertion delay by floorplan region, and the SRAM clock's lead over its launch registers."""

import argparse
import json
import statistics
import sys

COLUMNS = ["kind", "clock", "instance", "macro", "x", "y", "arrival"]
ORDER = ["west", "raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east", "band"]
CLOCKS = ["clk", "ring_clk"]


class ReportError(Exception):
    pass


def read_table(path):
    header = {}
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("# ")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
    for key in ("stage", "corner", "parasitics"):
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line")
    if not body or body[0][1].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the column line is missing or changed")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("sink", "macro", "launch"):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("x", "y", "arrival"):
                row[key] = float(row[key])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
        rows.append(row)
    for kind in ("sink", "macro", "launch"):
        if not any(row["kind"] == kind for row in rows):
            raise ReportError(f"{path}: no {kind} rows")
    return header, rows


def region_of(regions, x, y):
    for name in ORDER:
        x0, y0, x1, y1 = regions[name]
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def report(header, rows, regions, lead_target):
    corner = header["corner"].upper()
    lines = [f"clock report of {header['stage']} at {corner} ({header['parasitics']})", ""]
    lines.append(f"{'clock':9s} {'region':8s} {'sinks':>6s} {'min ps':>8s} {'max ps':>8s} {'skew ps':>8s}")
    for clock in CLOCKS:
        by_region = {name: [] for name in ORDER}
        for row in rows:
            if row["kind"] != "sink" or row["clock"] != clock:
                continue
            name = region_of(regions, row["x"], row["y"])
            if name is None:
                raise ReportError(f"{row['instance']} at ({row['x']}, {row['y']}) lies in no region of the plan")
            by_region[name].append(row["arrival"])
        every = [value for values in by_region.values() for value in values]
        if not every:
            raise ReportError(f"clock {clock} has no sinks")
        for name in ORDER + ["all"]:
            values = every if name == "all" else by_region[name]
            if not values:
                lines.append(f"{clock:9s} {name:8s} {0:6d} {'-':>8s} {'-':>8s} {'-':>8s}")
                continue
            lines.append(f"{clock:9s} {name:8s} {len(values):6d} {min(values):8.1f} {max(values):8.1f} "
                         f"{max(values) - min(values):8.1f}")
    lines += ["", f"SRAM clock lead over the registers that launch into the macro (plan: about {lead_target:.0f} ps at SS)",
              f"{'macro':36s} {'clock ps':>9s} {'launches':>9s} {'earliest':>9s} {'mean':>8s} {'lead min':>9s} "
              f"{'lead mean':>10s}"]
    macros = [row for row in rows if row["kind"] == "macro"]
    for macro in sorted(macros, key=lambda row: row["x"]):
        launches = [row["arrival"] for row in rows if row["kind"] == "launch" and row["macro"] == macro["instance"]]
        if not launches:
            raise ReportError(f"no launch register rows for {macro['instance']}")
        mean = statistics.fmean(launches)
        lines.append(f"{macro['instance']:36s} {macro['arrival']:9.1f} {len(launches):9d} {min(launches):9.1f} "
                     f"{mean:8.1f} {min(launches) - macro['arrival']:9.1f} {mean - macro['arrival']:10.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="table of flow/report_clocks.tcl, one a corner")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lead", type=float, default=50.0, help="planned SRAM clock lead at SS in ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        with open(args.plan) as text:
            regions = json.load(text)["regions"]
        missing = [name for name in ORDER if name not in regions]
        if missing:
            raise ReportError(f"{args.plan}: no region {', '.join(missing)}")
        for path in args.table:
            header, rows = read_table(path)
            lines += report(header, rows, regions, args.lead) + [""]
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"FAIL clock report: {error}")
        return 1
    lines.append("PASS clock report: a tree at every corner given")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
