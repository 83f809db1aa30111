#!/usr/bin/env python3
"""Cell counts, utilization of each channel and band by the plan's measure, and a density map."""

import argparse
import json
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402
import lef  # noqa: E402

ORDER = ["west", "raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east", "band"]


# the release floorplan's regions west to east, or a two-row plan's own in its order
def region_order(plan):
    return list(plan["regions"]) if plan.get("kind") == "rows" else ORDER


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(value):
    """Blue through green and yellow to red for 0 to 1; grey for blocked bins."""
    if value is None:
        return (60, 60, 60)
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (20, 20, 120)), (0.4, (30, 160, 60)), (0.65, (230, 210, 40)), (0.85, (230, 60, 30)),
             (1.0, (255, 255, 255))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(c0[i] + t * (c1[i] - c0[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--image")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size of the density map in um")
    args = parser.parse_args()

    with open(args.plan) as text:
        plan = json.load(text)
    design = def_reader.Def(args.def_path)
    sizes, classes = lef.read_sizes(lef.platform_lefs(os.environ["PLATFORM_DIR"]))
    unit = design.units
    halo = plan["halo"]
    macro_w, macro_h = plan["macro_size"]

    grown = []
    cells = []
    taps = fill = 0
    for component in design.components:
        kind = classes.get(component.master, "")
        if component.master not in sizes:
            raise SystemExit(f"{component.master} has no LEF size")
        width, height = sizes[component.master]
        if kind.startswith("BLOCK"):
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component.x / unit, component.y / unit
            grown.append((x - halo, y - halo, x + width + halo, y + height + halo))
            continue
        if "WELLTAP" in kind or "ENDCAP" in kind:
            taps += 1
        elif "SPACER" in kind or "DECAP" in kind or kind.startswith("CORE FEEDTHRU"):
            fill += 1
            continue
        if component.x is None:
            raise SystemExit(f"{component.name} is not placed")
        cells.append((component.x / unit, component.y / unit, width, height, "WELLTAP" in kind or "ENDCAP" in kind))

    lines = []
    lines.append(f"placed_cells {len(cells) - taps}")
    lines.append(f"tap_cells {taps}")
    lines.append(f"fill_cells {fill}")
    lines.append("")
    lines.append(f"{'region':8s} {'box um':>28s} {'placeable um2':>14s} {'cells um2':>10s} {'util %':>7s}")
    total_cells = total_free = 0.0
    for name in region_order(plan):
        box = plan["regions"][name]
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, g) for g in grown)
        area = sum(overlap(box, (x, y, x + w, y + h)) for x, y, w, h, _ in cells)
        total_cells += area
        total_free += free
        span = f"{box[0]:.1f},{box[1]:.1f} {box[2]:.1f},{box[3]:.1f}"
        lines.append(f"{name:8s} {span:>28s} {free:14.1f} {area:10.1f} {100 * area / free:7.1f}")
    lines.append(f"{'all':8s} {'':>28s} {total_free:14.1f} {total_cells:10.1f} {100 * total_cells / total_free:7.1f}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.image:
        core = plan["core"]
        step = args.bin
        columns = int((core[2] - core[0]) / step)
        rows = int((core[3] - core[1]) / step)
        used = [[0.0] * columns for _ in range(rows)]
        for x, y, w, h, _ in cells:
            c0 = int((x - core[0]) / step)
            c1 = int((x + w - core[0]) / step)
            r0 = int((y - core[1]) / step)
            r1 = int((y + h - core[1]) / step)
            for r in range(max(r0, 0), min(r1, rows - 1) + 1):
                for c in range(max(c0, 0), min(c1, columns - 1) + 1):
                    box = (core[0] + c * step, core[1] + r * step, core[0] + (c + 1) * step, core[1] + (r + 1) * step)
                    used[r][c] += overlap(box, (x, y, x + w, y + h))
        scale = 4
        pixels = []
        for r in reversed(range(rows)):
            row = []
            for c in range(columns):
                box = (core[0] + c * step, core[1] + r * step, core[0] + (c + 1) * step, core[1] + (r + 1) * step)
                free = step * step - sum(overlap(box, g) for g in grown)
                value = used[r][c] / free if free > 0.05 * step * step else None
                row.extend(colour(value) * scale)
            for _ in range(scale):
                pixels.append(row)
        png(args.image, pixels, columns * scale, rows * scale)


if __name__ == "__main__":
    main()
