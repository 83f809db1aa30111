#!/usr/bin/env python3
"""Worst register-to-register delay of each arithmetic stage, and the balance rule across them."""

import argparse
import sys

COLUMNS = ["unit", "rank", "endpoints", "delay", "slack", "startpoint", "endpoint"]
SPREAD_SHARE = 0.25


class ReportError(Exception):
    pass


def read_table(path, stages):
    header = {}
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    body = []
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        else:
            body.append((number, line))
    for key in ("stage", "parasitics", "clocks", "period"):
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line")
    if not body or body[0][1].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the column line is missing or changed")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            row = dict(zip(COLUMNS, fields))
            row["endpoints"] = int(row["endpoints"])
            row["delay"] = float(row["delay"])
            row["slack"] = float(row["slack"])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
        if row["endpoints"] <= 0 or row["delay"] <= 0:
            raise ReportError(f"{path}:{number}: {row['unit']} {row['rank']} has no timed path")
        rows.append(row)
    try:
        period = float(header["period"])
    except ValueError:
        raise ReportError(f"{path}: cannot read the period '{header['period']}'") from None
    found = [f"{row['unit']}:{row['rank']}" for row in rows]
    if found != stages:
        missing = sorted(set(stages) - set(found))
        extra = sorted(set(found) - set(stages))
        raise ReportError(f"{path}: stages differ from the list (missing {missing}, unexpected {extra})")
    return header, period, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table written by flow/report_stages.tcl")
    parser.add_argument("--stages", required=True, help="unit:rank pairs, blank-separated")
    parser.add_argument("--record", help="also write the report to this file")
    args = parser.parse_args()

    try:
        header, period, rows = read_table(args.table, args.stages.split())
    except (OSError, ReportError) as error:
        print(f"FAIL stage report: {error}")
        return 1

    slowest = max(rows, key=lambda row: row["delay"])
    fastest = min(rows, key=lambda row: row["delay"])
    spread = slowest["delay"] - fastest["delay"]
    allowed = SPREAD_SHARE * period
    lines = [f"stage report of {header['stage']} at SS with derates",
             f"parasitics: {header['parasitics']}, clocks: {header['clocks']}, period {period:.1f} ps", "",
             f"{'unit':10s} {'rank':5s} {'endpoints':>9s} {'delay ps':>9s} {'slack ps':>9s} {'below slowest':>13s}"]
    for row in rows:
        lines.append(f"{row['unit']:10s} {row['rank']:5s} {row['endpoints']:9d} {row['delay']:9.1f} "
                     f"{row['slack']:9.1f} {slowest['delay'] - row['delay']:13.1f}")
    lines += ["",
              f"slowest {slowest['unit']} {slowest['rank']} {slowest['delay']:.1f} ps: "
              f"{slowest['startpoint']} to {slowest['endpoint']}",
              f"fastest {fastest['unit']} {fastest['rank']} {fastest['delay']:.1f} ps: "
              f"{fastest['startpoint']} to {fastest['endpoint']}",
              f"spread {spread:.1f} ps, allowed {allowed:.1f} ps ({100 * SPREAD_SHARE:.0f}% of the period)"]
    failed = spread > allowed
    if failed:
        late = [f"{row['unit']} {row['rank']}" for row in rows if slowest["delay"] - row["delay"] > allowed]
        lines.append(f"FAIL stage report: {', '.join(late)} more than {allowed:.1f} ps below the slowest stage")
    else:
        lines.append("PASS stage report")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.record:
        with open(args.record, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
