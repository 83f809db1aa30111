#!/usr/bin/env python3
"""Congestion map of a global route and the lengths of the macros' data buses."""

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402
from report_regions import png  # noqa: E402

# routing direction, track pitch in um (M2 has seven tracks in a 0.27 um row) and the layers that
# a macro blocks
LAYERS = {"M2": ("H", 0.27 / 7), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_LAYERS = {"M2", "M3", "M4"}


def read_segments(path):
    """Global route segments by net: (x1, y1, layer1, x2, y2, layer2) in database units."""
    routes = {}
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif len(words) == 1:
                net = words[0]
                routes[net] = []
            elif len(words) == 6 and net is not None:
                routes[net].append((int(words[0]), int(words[1]), words[2], int(words[3]), int(words[4]), words[5]))
            else:
                raise SystemExit(f"{path}: unread line {line.strip()}")
    return routes


def colour(value):
    """Blue through green and yellow to red up to full, white above."""
    if value is None:
        return (40, 40, 40)
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.5, (30, 160, 60)), (0.75, (230, 210, 40)), (0.9, (230, 60, 30)),
             (1.0, (255, 0, 160))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(c0[i] + t * (c1[i] - c0[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--adjustments", required=True, help="ROUTE_ADJUSTMENTS, such as 'M2:0.1 M3-M7:0.2'")
    parser.add_argument("--bus-nets", required=True)
    parser.add_argument("--bus-lengths", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    adjust = {}
    for word in args.adjustments.split():
        span, value = word.split(":")
        low, _, high = span.partition("-")
        for number in range(int(low[1:]), int((high or low)[1:]) + 1):
            adjust[f"M{number}"] = float(value)
    with open(args.plan) as text:
        plan = json.load(text)
    design = def_reader.Def(args.def_path)
    unit = design.units
    width, height = plan["macro_size"]
    macros = [(m["x"], m["y"], m["x"] + width, m["y"] + height) for m in plan["macros"]]

    routes = read_segments(args.segments)
    points = sorted({s[0] for r in routes.values() for s in r} | {s[3] for r in routes.values() for s in r})
    steps = [b - a for a, b in zip(points, points[1:]) if b > a]
    if not steps:
        raise SystemExit("no global route segments")
    gcell = min(steps)
    origin_x = min(points) % gcell
    ys = sorted({s[1] for r in routes.values() for s in r})
    origin_y = min(ys) % gcell
    die = design.die
    columns = (die[2] - origin_x) // gcell + 1
    rows = (die[3] - origin_y) // gcell + 1

    # demand: each segment adds one track on the gcells it runs through on its layer
    demand = collections.defaultdict(int)
    for segments in routes.values():
        for x1, y1, l1, x2, y2, l2 in segments:
            if l1 != l2 or l1 not in LAYERS:
                continue
            c1, c2 = sorted(((x1 - origin_x) // gcell, (x2 - origin_x) // gcell))
            r1, r2 = sorted(((y1 - origin_y) // gcell, (y2 - origin_y) // gcell))
            for c in range(c1, c2 + 1):
                for r in range(r1, r2 + 1):
                    demand[(l1, c, r)] += 1

    size = gcell / unit

    def centre(c, r):
        return ((origin_x + c * gcell) / unit, (origin_y + r * gcell) / unit)

    def over_macro(x, y):
        return any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros)

    usage = {}
    for r in range(rows):
        for c in range(columns):
            x, y = centre(c, r)
            blocked = over_macro(x, y)
            totals = {"H": [0.0, 0.0], "V": [0.0, 0.0]}
            for layer, (direction, pitch) in LAYERS.items():
                if blocked and layer in MACRO_LAYERS:
                    continue
                totals[direction][0] += demand.get((layer, c, r), 0)
                totals[direction][1] += size / pitch * (1 - adjust.get(layer, 0.0))
            usage[(c, r)] = max(d / cap for d, cap in totals.values() if cap > 0)

    # regions of the plan: mean and peak, and the share of gcells over 90%
    lines = [f"global route congestion by region, gcells of {size:.2f} um; usage is the routes' tracks over the "
             "tracks of the layers in the gcell's busier direction, less the adjustments", ""]
    lines.append(f"{'region':8s} {'mean %':>7s} {'peak %':>7s} {'over 90 %':>10s}")
    for name, box in plan["regions"].items():
        values = [u for (c, r), u in usage.items()
                  if box[0] <= centre(c, r)[0] < box[2] and box[1] <= centre(c, r)[1] < box[3]]
        if values:
            hot = sum(1 for v in values if v > 0.9)
            lines.append(f"{name:8s} {100 * statistics.mean(values):7.1f} {100 * max(values):7.1f} "
                         f"{100 * hot / len(values):9.2f}%")
    over = [u for (c, r), u in usage.items() if over_macro(*centre(c, r))]
    if over:
        lines.append(f"{'macros':8s} {100 * statistics.mean(over):7.1f} {100 * max(over):7.1f} "
                     f"{100 * sum(1 for v in over if v > 0.9) / len(over):9.2f}%")

    # the buses: global route length of each macro data pin's net; a net inside one gcell has no route
    lengths = {}
    with open(args.bus_lengths) as text:
        for line in text:
            words = line.split()
            if len(words) >= 3 and words[0] == "grt:":
                lengths[words[1]] = float(words[2])
    by_macro = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(args.bus_nets) as text:
        text.readline()
        for line in text:
            macro, pin, net = line.rstrip("\n").split("\t")
            bus = re.match(r"^(\w+)", pin).group(1)
            by_macro[macro.replace("\\", "")][bus].append(lengths.get(net, size))
    lines += ["", "macro data buses, global route length per net (um)", ""]
    lines.append(f"{'macro':36s} {'bus':7s} {'nets':>5s} {'median':>7s} {'90th':>6s} {'max':>6s} {'over 10':>8s}")
    every = []
    for macro in sorted(by_macro):
        for bus in ("rd_out", "wd_in"):
            values = sorted(by_macro[macro][bus])
            if not values:
                continue
            every += values
            ninety = values[min(len(values) - 1, int(0.9 * len(values)))]
            lines.append(f"{macro:36s} {bus:7s} {len(values):5d} {statistics.median(values):7.2f} {ninety:6.2f} "
                         f"{values[-1]:6.2f} {sum(1 for v in values if v > 10):8d}")
    if every:
        every.sort()
        lines.append(f"{'all':36s} {'':7s} {len(every):5d} {statistics.median(every):7.2f} "
                     f"{every[min(len(every) - 1, int(0.9 * len(every)))]:6.2f} {every[-1]:6.2f} "
                     f"{sum(1 for v in every if v > 10):8d}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    scale = args.scale
    pixels = []
    for r in reversed(range(rows)):
        row = []
        for c in range(columns):
            x, y = centre(c, r)
            value = usage[(c, r)]
            pixel = colour(value)
            if over_macro(x, y) and value < 0.05:
                pixel = (90, 90, 90)
            row.extend(pixel * scale)
        for _ in range(scale):
            pixels.append(row)
    png(args.image, pixels, columns * scale, rows * scale)


if __name__ == "__main__":
    main()
