"""Picture of a supply net's static drop near a node, from the sign-off's voltage and current maps."""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import def_reader  # noqa: E402
import lef  # noqa: E402

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET = re.compile(r"^\s*-\s+(\S+)")

# drop bins in mV, from blue to red
COLOURS = [0x2c3e94, 0x2166ac, 0x4393c3, 0x92c5de, 0xd1e5f0, 0xfddbc7, 0xf4a582, 0xd6604d, 0xb2182b, 0x67001f]


def straps(def_path, layer_nets):
    """The vertical M9 stripes of each supply net, as (net, x0, y0, x1, y1) in DEF units."""
    found = []
    net = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
            for width, x0, y0, x1, y1 in STRIPE.findall(line):
                if net in layer_nets and x0 == x1:
                    half = int(width) // 2
                    found.append((net, int(x0) - half, min(int(y0), int(y1)), int(x0) + half, max(int(y0), int(y1))))
    return found


def read_voltages(path, window):
    x0, y0, x1, y1 = window
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            if x0 <= x <= x1 and y0 <= y <= y1:
                points.append((x, y, float(row["Voltage"]), row["Instance"]))
    if not points:
        raise SystemExit(f"{path}: no pin inside the window")
    return points


def via_rows(path, window):
    """The x extent of each rail's V1 row (M1 to M2 in the current map) inside the window."""
    x0, y0, x1, y1 = window
    rows = {}
    with open(path) as table:
        reader = csv.reader(table)
        next(reader)
        for layer, x, y, other, _, _, _ in reader:
            if layer == "M1" and other == "M2":
                x, y = float(x), float(y)
                if x0 <= x <= x1 and y0 <= y <= y1:
                    low, high = rows.get(y, (x, x))
                    rows[y] = (min(low, x), max(high, x))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--map", action="append", nargs=2, metavar=("TITLE", "VOLTAGE_CSV"), required=True,
                        help="a panel: its title and a voltage map")
    parser.add_argument("--moved", action="append", nargs=4, default=[], metavar=("CELL", "X", "Y", "PANEL"),
                        help="a cell drawn at another place (um) in one panel (counted from 1)")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--step-mv", type=float, default=2.0)
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = def_reader.Def(args.def_path)
    units = design.units
    sizes, _ = lef.read_sizes(lef.platform_lefs(args.platform))
    x0, y0, x1, y1 = args.window
    span = x1 - x0
    gap = 0.12 * span

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    bins = [layout.layer(100 + index, 0) for index in range(len(COLOURS))]
    strap_layer = {"VSS": layout.layer(9, 1), "VDD": layout.layer(9, 2)}
    macro_layer = layout.layer(20, 0)
    cell_layer = layout.layer(60, 0)
    via_layer = layout.layer(51, 0)
    worst_layer = layout.layer(61, 0)
    text_layer = layout.layer(70, 0)
    frame_layer = layout.layer(71, 0)

    def box(layer, bx0, by0, bx1, by1, shift):
        top.shapes(layer).insert(db.Box(round((bx0 + shift) * units), round(by0 * units),
                                        round((bx1 + shift) * units), round(by1 * units)))

    def text(string, x, y, shift, size):
        label = db.Text(string, db.Trans(round((x + shift) * units), round(y * units)))
        label.size = round(size * units)
        top.shapes(text_layer).insert(label)

    strap_list = straps(args.def_path, strap_layer)
    macros = [c for c in design.components if c.master.startswith("fakeram")]
    placed = {c.name.replace("\\", ""): c for c in design.components}
    for panel, (title, path) in enumerate(args.map):
        shift = panel * (span + gap)
        points = read_voltages(path, args.window)
        for macro in macros:
            width, height = sizes[macro.master]
            mx0 = max(macro.x / units, x0)
            mx1 = min(macro.x / units + width, x1)
            if mx0 < mx1:
                box(macro_layer, mx0, max(macro.y / units, y0), mx1, min(macro.y / units + height, y1), shift)
        for net, sx0, sy0, sx1, sy1 in strap_list:
            sx0, sx1 = sx0 / units, sx1 / units
            if sx1 > x0 and sx0 < x1:
                box(strap_layer[net], max(sx0, x0), y0, min(sx1, x1), y1, shift)
                text(f"{net} M9", (max(sx0, x0) + min(sx1, x1)) / 2 - 0.35, y1 + 0.15, shift, 0.3)
        for rail, (vx0, vx1) in via_rows(path.replace("voltage.csv", "current.csv"), args.window).items():
            box(via_layer, vx0, rail - 0.09, vx1, rail + 0.09, shift)
        for x, y, volts, _ in points:
            drop = 1000 * (volts if args.net == "VSS" else args.supply - volts)
            index = min(int(drop / args.step_mv), len(COLOURS) - 1)
            box(bins[index], x - 0.05, y - 0.05, x + 0.05, y + 0.05, shift)
        moved = {name: (float(mx), float(my)) for name, mx, my, on in args.moved if int(on) == panel + 1}
        for order, name in enumerate(args.cells):
            component = placed.get(name)
            if component is None:
                raise SystemExit(f"no cell {name} in {args.def_path}")
            width, height = sizes[component.master]
            cx, cy = moved.get(name, (component.x / units, component.y / units))
            box(cell_layer, cx, cy, cx + width, cy + height, shift)
            text(name, cx, cy + height + 0.04 if order % 2 == 0 else cy - 0.3, shift, 0.22)
        worst = max(points, key=lambda point: point[2] if args.net == "VSS" else -point[2])
        wx, wy, wv, _ = worst
        drop = 1000 * (wv if args.net == "VSS" else args.supply - wv)
        box(worst_layer, wx - 0.15, wy - 0.15, wx + 0.15, wy + 0.15, shift)
        text(f"highest here {drop:.1f} mV ({100 * drop / 1000 / args.supply:.2f}%)", wx - 3.5, wy - 0.75, shift, 0.25)
        text(title, x0, y1 + 0.75, shift, 0.35)
        top.shapes(frame_layer).insert(db.Path([db.Point(round((x0 + shift) * units), round(y0 * units)),
                                                db.Point(round((x1 + shift) * units), round(y0 * units)),
                                                db.Point(round((x1 + shift) * units), round(y1 * units)),
                                                db.Point(round((x0 + shift) * units), round(y1 * units)),
                                                db.Point(round((x0 + shift) * units), round(y0 * units))],
                                               round(0.03 * units)))

    # legend of the bins below the panels
    for index in range(len(COLOURS)):
        lx = x0 + index * 1.6
        box(bins[index], lx, y0 - 1.0, lx + 0.4, y0 - 0.7, 0)
        last = index == len(COLOURS) - 1
        low = index * args.step_mv
        label = f">{low:.0f}" if last else f"{low:.0f}-{low + args.step_mv:.0f}"
        text(label, lx + 0.5, y0 - 1.0, 0, 0.25)
    text(f"{args.net} drop in mV at each cell pin", x0 + len(COLOURS) * 1.6 + 0.4, y0 - 1.0, 0, 0.25)
    if args.caption:
        text(args.caption, x0, y0 - 1.7, 0, 0.25)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0.3")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "map"

    def show(layer_number, datatype, fill, frame, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/{datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    show(20, 0, 0xdddddd, 0xaaaaaa, 0)
    show(9, 1, 0x9ecae1, 0x3182bd, 5, 2)
    show(9, 2, 0xfdae6b, 0xe6550d, 5, 2)
    for number, colour in enumerate(COLOURS):
        show(100 + number, 0, colour, colour, 0)
    show(51, 0, 0x000000, 0x000000, 1, 1)
    show(60, 0, 0x000000, 0x000000, 1, 2)
    show(61, 0, 0x000000, 0x00aa00, 1, 3)
    show(70, 0, 0x000000, 0x000000, 0)
    show(71, 0, 0x000000, 0x666666, 0)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 0.3, y0 - 2.0, x0 + len(args.map) * (span + gap) - gap + 0.3, y1 + 1.3))
    height = round(args.width * (y1 - y0 + 3.3) / (len(args.map) * (span + gap) - gap + 0.6))
    view.save_image(args.output, args.width, height)
    print(f"wrote {args.output}: {len(args.map)} panels, window {x0}-{x1} x {y0}-{y1} um")


if __name__ == "__main__":
    main()
