#!/usr/bin/env python3
"""Picture of a placed DEF with the spare cells marked, for the documents."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import def_reader  # noqa: E402
import lef  # noqa: E402
from report_regions import png  # noqa: E402

BACKGROUND = (20, 20, 28)
CORE = (45, 45, 60)
MACRO = (110, 110, 120)
CELL = (60, 140, 90)
SPARE = (240, 60, 40)
USED = (255, 230, 40)
USED_HALO = 1.5
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--image", required=True)
    parser.add_argument("--used", help="name map of a change: the spares that it uses are drawn apart")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as text:
            for line in text:
                fields = line.split("#")[0].split("\t")
                if fields[0].strip():
                    used.add(fields[0].strip())

    design = def_reader.Def(args.def_path)
    paths = lef.platform_lefs(args.platform)
    sizes, _ = lef.read_sizes(paths)
    unit = design.units
    x0, y0, x1, y1 = design.die
    width = int((x1 - x0) / unit * args.scale) + 1
    height = int((y1 - y0) / unit * args.scale) + 1
    pixels = [[BACKGROUND[i % 3] for i in range(3 * width)] for _ in range(height)]

    def fill(box, colour):
        left, bottom, right, top = (int((v - o) / unit * args.scale) for v, o in zip(box, (x0, y0, x0, y0)))
        for row in range(max(0, bottom), min(height, top + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, left), min(width, right + 1)):
                line[3 * column:3 * column + 3] = colour

    for _, site, x, y, _, count, _ in design.rows:
        site_width, site_height = lef.read_site(paths, site)
        fill((x, y, x + count * site_width * unit, y + site_height * unit), CORE)
    spares = 0
    for component in design.components:
        if component.x is None or component.master.startswith(PHYSICAL):
            continue
        size = sizes.get(component.master)
        if size is None:
            raise SystemExit(f"FAIL spare map: no size for {component.master}")
        box = (component.x, component.y, component.x + size[0] * unit, component.y + size[1] * unit)
        if component.name.startswith(args.prefix):
            spares += 1
            continue
        fill(box, MACRO if size[1] > 10 else CELL)
    marked = 0
    for component in design.components:
        if component.name.startswith(args.prefix) and component.name not in used:
            size = sizes[component.master]
            fill((component.x, component.y, component.x + size[0] * unit, component.y + size[1] * unit), SPARE)

    # used spares last and a little larger, so that they show at the picture's scale
    halo = USED_HALO * unit
    for component in design.components:
        if component.name in used:
            size = sizes[component.master]
            fill((component.x - halo, component.y - halo, component.x + size[0] * unit + halo,
                  component.y + size[1] * unit + halo), USED)
            marked += 1
    if spares == 0:
        raise SystemExit(f"FAIL spare map: no instance named {args.prefix}* in {args.def_path}")
    if marked != len(used):
        raise SystemExit(f"FAIL spare map: {len(used) - marked} spares of {args.used} are not in {args.def_path}")
    png(args.image, pixels, width, height)
    print(f"spare map: {spares} spare cells marked in {args.image}" + (f", {marked} of them in use" if used else ""))


if __name__ == "__main__":
    main()
