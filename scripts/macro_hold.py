#!/usr/bin/env python3
"""Hold into the SRAM macros at FF: worst slack at every macro input, the Vt of its launch register and the SRAM clock's lead."""

import argparse
import re
import statistics
import sys

from clock_report import ReportError as ClockTableError, read_table as read_clock_table

COLUMNS = ["macro", "pin", "slack", "launch", "master"]
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
LISTED = 20


class ReportError(Exception):
    pass


def read_table(path):
    header = {}
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
    for key in ("stage", "corner", "parasitics", "clocks"):
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line")
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("# ")]
    if not body or body[0][1].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the column line is missing or changed")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        if row["slack"] in ("tied", "none"):
            row["vt"] = "-"
        else:
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read the slack in '{line}'") from None
            match = VT.search(row["master"])
            if not match:
                raise ReportError(f"{path}:{number}: launch master {row['master']} has no known Vt suffix")
            row["vt"] = VT_NAMES[match.group(1)]
        rows.append(row)
    if not any(isinstance(row["slack"], float) for row in rows):
        raise ReportError(f"{path}: no timed macro input")
    return header, rows


def lead_rows(header, rows, clock_path):
    clock_header, clock_rows, _ = read_clock_table(clock_path)
    if clock_header["corner"] != "ff":
        raise ReportError(f"{clock_path}: the clock table is at {clock_header['corner']}, the lead is taken at FF")
    for key in ("stage", "parasitics"):
        if clock_header[key] != header[key]:
            raise ReportError(f"{clock_path}: {key} '{clock_header[key]}' differs from the hold table's '{header[key]}'")

    lines = ["SRAM clock lead over its launch registers at FF beside the hold slack",
             f"{'macro':36s} {'worst ps':>9s} {'its lead':>9s} {'lead min':>9s} {'lead mean':>10s}  earliest launch"]
    for macro in sorted({row["macro"] for row in rows}):
        clocks = [row["arrival"] for row in clock_rows if row["kind"] == "macro" and row["instance"] == macro]
        if len(clocks) != 1:
            raise ReportError(f"{clock_path}: {len(clocks)} clock rows for {macro}")
        arrivals = {row["instance"]: row["arrival"] for row in clock_rows
                    if row["kind"] == "launch" and row["macro"] == macro}
        if not arrivals:
            raise ReportError(f"{clock_path}: no launch register of {macro}")
        timed = [row for row in rows if row["macro"] == macro and isinstance(row["slack"], float)]
        for row in timed:
            if row["launch"] not in arrivals:
                raise ReportError(f"{clock_path}: no clock arrival at {row['launch']}, which launches into "
                                  f"{macro}/{row['pin']}")
        worst = min(timed, key=lambda row: row["slack"]) if timed else None
        earliest = min(arrivals, key=arrivals.get)
        lines.append(f"{macro:36s} {worst['slack'] if worst else float('nan'):9.1f} "
                     f"{arrivals[worst['launch']] - clocks[0] if worst else float('nan'):9.1f} "
                     f"{arrivals[earliest] - clocks[0]:9.1f} {statistics.fmean(arrivals.values()) - clocks[0]:10.1f}  "
                     f"{earliest}")
    extra = sorted({row["instance"] for row in clock_rows if row["kind"] == "macro"} - {row["macro"] for row in rows})
    if extra:
        raise ReportError(f"{clock_path}: macros without hold rows: {', '.join(extra)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table written by flow/report_macro_hold.tcl")
    parser.add_argument("--clocks", required=True, help="clock table of flow/report_clocks.tcl at FF")
    parser.add_argument("--floor", type=float, default=10.0, help="least hold slack at every macro input in ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        header, rows = read_table(args.table)
        if header["corner"] != "ff":
            raise ReportError(f"the table is at {header['corner']}, the check is at FF")
        leads = lead_rows(header, rows, args.clocks)
    except (OSError, ReportError, ClockTableError) as error:
        print(f"FAIL macro hold: {error}")
        return 1

    lines = [f"hold into the macros of {header['stage']} at FF ({header['parasitics']}, {header['clocks']} clocks)", "",
             f"{'macro':36s} {'inputs':>6s} {'tied':>5s} {'worst ps':>9s} {'LVT':>5s} {'SLVT':>5s} {'RVT':>5s}  worst pin"]
    for macro in sorted({row["macro"] for row in rows}):
        own = [row for row in rows if row["macro"] == macro]
        timed = [row for row in own if isinstance(row["slack"], float)]
        tied = sum(row["slack"] == "tied" for row in own)
        worst = min(timed, key=lambda row: row["slack"]) if timed else None
        counts = {vt: sum(row["vt"] == vt for row in timed) for vt in ("LVT", "SLVT", "RVT")}
        lines.append(f"{macro:36s} {len(own):6d} {tied:5d} "
                     f"{worst['slack'] if worst else float('nan'):9.1f} {counts['LVT']:5d} {counts['SLVT']:5d} "
                     f"{counts['RVT']:5d}  {worst['pin'] + ' from ' + worst['launch'] if worst else '-'}")

    lines += [""] + leads

    failures = []
    for row in rows:
        where = f"{row['macro']}/{row['pin']}"
        if row["slack"] == "none":
            failures.append(f"{where}: a register reaches it but no hold path was timed")
        elif isinstance(row["slack"], float) and row["slack"] < args.floor:
            failures.append(f"{where}: hold slack {row['slack']:.1f} ps from {row['launch']}, below {args.floor:.0f} ps")
        if row["vt"] == "SLVT":
            failures.append(f"{where}: launch register {row['launch']} is SLVT ({row['master']})")
    lines.append("")
    if failures:
        lines += failures[:LISTED]
        if len(failures) > LISTED:
            lines.append(f"... and {len(failures) - LISTED} more")
        lines.append(f"FAIL macro hold: {len(failures)} findings")
    else:
        lines.append("PASS macro hold")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
