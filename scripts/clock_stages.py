#!/usr/bin/env python3
"""Clock stages of setup paths from a report_checks -format full_clock_expanded report."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock \S+ \(rise edge\)|clock source latency|clock uncertainty|"
                   r"clock reconvergence pessimism|library setup time)\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|slack \((?:MET|VIOLATED)\))\s*$")
FIELDS = ["start", "end", "slack", "launch_clock", "capture_clock", "pessimism", "skew", "data", "setup", "uncertainty",
          "common", "launch_gate", "launch_gate_delay", "capture_gate", "capture_gate_delay"]


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        sides = []
        path = {"start": start, "end": end, "launch": None, "capture": None, "data": []}
        for line in block.splitlines():
            label = LABEL.match(line)
            if label:
                delay, time, name = float(label.group(1)), float(label.group(2)), label.group(3)
                if name.endswith("(rise edge)"):
                    sides.append({"edge": time, "points": [], "closed": False})
                elif name == "clock uncertainty":
                    path["uncertainty"] = -delay
                elif name == "clock reconvergence pessimism":
                    path["pessimism"] = delay
                elif name == "library setup time":
                    path["setup"] = -delay
                continue
            total = TOTAL.match(line)
            if total:
                if total.group(2) == "data arrival time":
                    path.setdefault("arrival", float(total.group(1)))
                else:
                    path["slack"] = float(total.group(1))
                continue
            point = POINT.match(line)
            if not point or not sides:
                continue
            side = sides[-1]
            entry = (point.group(3), point.group(4), float(point.group(1)), float(point.group(2)))
            if side["closed"]:
                path["data"].append(entry)
            else:
                side["points"].append(entry)
                side["closed"] = entry[0].endswith("/CLK")
        if len(sides) != 2 or not all(side["closed"] for side in sides) or "slack" not in path:
            sys.exit(f"FAIL clock stages: cannot read the path to {end}")
        path["launch"], path["capture"] = sides
        path.setdefault("pessimism", 0.0)
        paths.append(path)
    return paths


def instance(point):
    return point[0].rsplit("/", 1)[0]


def figures(path):
    launch, capture = path["launch"], path["capture"]
    launch_clock = launch["points"][-1][3] - launch["edge"]
    capture_clock = capture["points"][-1][3] - capture["edge"]
    common = 0
    for one, other in zip(launch["points"], capture["points"]):
        if instance(one) != instance(other):
            break
        common += 1
    gates = [[point for point in side["points"] if point[1].startswith("ICG")] for side in (launch, capture)]
    return {
        "start": path["start"], "end": path["end"], "slack": path["slack"],
        "launch_clock": launch_clock, "capture_clock": capture_clock, "pessimism": path["pessimism"],
        "skew": launch_clock - capture_clock - path["pessimism"],
        "data": path["arrival"] - launch["points"][-1][3],
        "setup": path.get("setup", 0.0), "uncertainty": path.get("uncertainty", 0.0),
        "common": instance(launch["points"][common - 1]) if common else "-",
        "launch_gate": gates[0][-1][1] if gates[0] else "-",
        "launch_gate_delay": gates[0][-1][2] if gates[0] else 0.0,
        "capture_gate": gates[1][-1][1] if gates[1] else "-",
        "capture_gate_delay": gates[1][-1][2] if gates[1] else 0.0,
    }


def stage_table(path):
    launch, capture = path["launch"]["points"], path["capture"]["points"]
    lines = [f"{path['start']} to {path['end']}, slack {path['slack']:.1f} ps",
             f"{'stage':58s} {'master':22s} {'launch':>7s} {'capture':>8s}"]
    shared = 0
    while shared < min(len(launch), len(capture)) and instance(launch[shared]) == instance(capture[shared]):
        lines.append(f"{instance(launch[shared]):58s} {launch[shared][1]:22s} {launch[shared][2]:7.1f} "
                     f"{capture[shared][2]:8.1f}")
        shared += 1
    for point in launch[shared:]:
        lines.append(f"{instance(point):58s} {point[1]:22s} {point[2]:7.1f} {'':>8s}")
    for point in capture[shared:]:
        lines.append(f"{instance(point):58s} {point[1]:22s} {'':>7s} {point[2]:8.1f}")
    row = figures(path)
    lines.append(f"clock arrival {row['launch_clock']:.1f} (launch, late) and {row['capture_clock']:.1f} (capture, early), "
                 f"pessimism removal {row['pessimism']:.1f}, launch-late skew {row['skew']:.1f}, data path {row['data']:.1f}, "
                 f"setup {row['setup']:.1f}, uncertainty {row['uncertainty']:.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report_checks -format full_clock_expanded output")
    parser.add_argument("--table", help="tab-separated figures of each path")
    args = parser.parse_args()

    with open(args.report) as file:
        paths = parse(file.read())
    if not paths:
        sys.exit(f"FAIL clock stages: no path in {args.report}")
    for path in paths:
        print("\n".join(stage_table(path)) + "\n")
    if args.table:
        with open(args.table, "w") as file:
            file.write("\t".join(FIELDS) + "\n")
            for path in paths:
                row = figures(path)
                file.write("\t".join(f"{row[key]:.1f}" if isinstance(row[key], float) else row[key] for key in FIELDS) + "\n")


if __name__ == "__main__":
    main()
