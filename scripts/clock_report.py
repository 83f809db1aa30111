#!/usr/bin/env python3
"""Clock insertion delay and skew by floorplan region, the SRAM clock's lead over its launch registers, and the setup skew between units."""

import argparse
import json
import math
import statistics
import sys

COLUMNS = ["kind", "clock", "instance", "macro", "x", "y", "arrival"]
PATH_COLUMNS = ["kind", "launch", "capture", "slack", "skew"]
ORDER = ["west", "raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east", "band"]
CLOCKS = ["clk", "ring_clk"]


class ReportError(Exception):
    pass


def number_of(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path):
    header = {}
    rows = []
    paths = []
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

    # the setup paths between clk registers follow under a column line of their own, at SS only
    starts = [index for index, (_, line) in enumerate(body) if line.split("\t") == PATH_COLUMNS]
    if header["corner"] == "ss" and not starts:
        raise ReportError(f"{path}: no section of setup paths between registers")
    if header["corner"] != "ss" and starts:
        raise ReportError(f"{path}: a section of setup paths at {header['corner']}, where none is made")
    split = starts[0] if starts else len(body)

    for number, line in body[1:split]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("sink", "macro", "launch"):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("x", "y", "arrival"):
                row[key] = number_of(row[key])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
        rows.append(row)
    for kind in ("sink", "macro", "launch"):
        if not any(row["kind"] == kind for row in rows):
            raise ReportError(f"{path}: no {kind} rows")

    captures = set()
    for number, line in body[split + 1:]:
        fields = line.split("\t")
        if len(fields) != len(PATH_COLUMNS) or fields[0] != "path" or not fields[1] or not fields[2]:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(PATH_COLUMNS, fields))
        try:
            for key in ("slack", "skew"):
                row[key] = number_of(row[key])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
        if row["capture"] in captures:
            raise ReportError(f"{path}:{number}: a second path to {row['capture']}")
        captures.add(row["capture"])
        paths.append(row)
    if starts and not paths:
        raise ReportError(f"{path}: the section of setup paths is empty")
    return header, rows, paths


# the release floorplan's regions west to east, or a two-row plan's own in its order
def region_order(plan):
    return list(plan["regions"]) if plan.get("kind") == "rows" else ORDER


def region_of(plan, x, y):
    for name in region_order(plan):
        x0, y0, x1, y1 = plan["regions"][name]
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def report(header, rows, plan, hold_floor):
    corner = header["corner"].upper()
    lines = [f"clock report of {header['stage']} at {corner} ({header['parasitics']})", ""]
    lines.append(f"{'clock':9s} {'region':8s} {'sinks':>6s} {'min ps':>8s} {'mean ps':>8s} {'max ps':>8s} {'skew ps':>8s}")
    for clock in CLOCKS:
        by_region = {name: [] for name in region_order(plan)}
        for row in rows:
            if row["kind"] != "sink" or row["clock"] != clock:
                continue
            name = region_of(plan, row["x"], row["y"])
            if name is None:
                raise ReportError(f"{row['instance']} at ({row['x']}, {row['y']}) lies in no region of the plan")
            by_region[name].append(row["arrival"])
        every = [value for values in by_region.values() for value in values]
        if not every:
            raise ReportError(f"clock {clock} has no sinks")
        for name in region_order(plan) + ["all"]:
            values = every if name == "all" else by_region[name]
            if not values:
                lines.append(f"{clock:9s} {name:8s} {0:6d} {'-':>8s} {'-':>8s} {'-':>8s} {'-':>8s}")
                continue
            lines.append(f"{clock:9s} {name:8s} {len(values):6d} {min(values):8.1f} {statistics.fmean(values):8.1f} "
                         f"{max(values):8.1f} {max(values) - min(values):8.1f}")
    lines += ["", f"SRAM clock lead over the registers that launch into the macro (rule: hold into the macro at FF at least {hold_floor:.0f} ps, no ceiling)",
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


SERVED = {}


def unit_of(instance):
    instance = SERVED.get(instance, instance)
    return instance.split(".")[0] if "." in instance else "dms"


def read_served(path):
    served = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            served[fields[0]] = fields[1]
    return served


def worst_of(paths):
    worst = min(paths, key=lambda path: path["slack"])
    return worst, max(path["skew"] for path in paths)


def skew_report(paths, clock_sinks, skew_aim):
    pairs = {}
    inside = {}
    for path in paths:
        launch, capture = unit_of(path["launch"]), unit_of(path["capture"])
        if launch == capture:
            inside.setdefault(launch, []).append(path)
        else:
            pairs.setdefault((launch, capture), []).append(path)
    if not pairs:
        raise ReportError("no setup path between two units")
    if not inside:
        raise ReportError("no setup path inside a unit")

    lines = ["Launch-late skew of the worst setup paths at SS (derated, less the pessimism removal, "
             "without the setup uncertainty)",
             f"{len(paths)} of {clock_sinks} clk registers take their worst setup path from a clk register",
             f"{'launch':18s} {'capture':18s} {'ends':>6s} {'worst slack':>12s} {'its skew':>9s} {'max skew':>9s}"]
    worst_paths = []
    for (launch, capture), members in sorted(pairs.items(), key=lambda item: worst_of(item[1])[0]["slack"]):
        worst, largest = worst_of(members)
        worst_paths.append((worst["skew"], launch, capture))
        lines.append(f"{launch:18s} {capture:18s} {len(members):6d} {worst['slack']:12.1f} {worst['skew']:9.1f} "
                     f"{largest:9.1f}")
    skew, launch, capture = max(worst_paths)
    ends = sum(len(members) for members in pairs.values())
    lines.append(f"between units: {ends} endpoints, largest skew on a pair's worst path {skew:.1f} ps "
                 f"({launch} to {capture}) against an aim of {skew_aim:.0f} ps")

    every = [path for members in inside.values() for path in members]
    worst, largest = worst_of(every)
    skew, unit = max((worst_of(members)[0]["skew"], unit) for unit, members in inside.items())
    lines.append(f"inside one unit: {len(every)} endpoints, worst slack {worst['slack']:.1f} ps "
                 f"({unit_of(worst['capture'])}) with skew {worst['skew']:.1f} ps, largest skew on a unit's worst "
                 f"path {skew:.1f} ps ({unit}), largest skew {largest:.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="table of flow/report_clocks.tcl, one a corner")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--hold-floor", type=float, default=10.0, help="least hold into the SRAMs at FF in ps, which sets the least lead")
    parser.add_argument("--skew-aim", type=float, default=25.0,
                        help="aimed largest launch-late skew between units at SS in ps, reported only")
    parser.add_argument("--names", help="spares put to use by a metal-only change: instance, tab, the register it serves")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        if args.names:
            SERVED.update(read_served(args.names))
        with open(args.plan) as text:
            plan = json.load(text)
        missing = [name for name in region_order(plan) if name not in plan["regions"]]
        if missing:
            raise ReportError(f"{args.plan}: no region {', '.join(missing)}")
        for path in args.table:
            header, rows, paths = read_table(path)
            lines += report(header, rows, plan, args.hold_floor) + [""]
            if paths:
                registers = {row["instance"] for row in rows if row["kind"] == "sink" and row["clock"] == "clk"}
                for path_row in paths:
                    for key in ("launch", "capture"):
                        if path_row[key] not in registers:
                            raise ReportError(f"{path}: setup path {key} {path_row[key]} is no clk register sink")
                lines += skew_report(paths, len(registers), args.skew_aim) + [""]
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
