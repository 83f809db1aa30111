#!/usr/bin/env python3
"""Hold the block's LEF abstract to the ports of the RTL and to the layout it was written from."""

import argparse
import re
import sys

PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
SIDES = [
    (re.compile(r"^in_"), "west", "M4"),
    (re.compile(r"^out_"), "east", "M4"),
    (re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+|test_mode)(\[\d+\])?$"), "north", "M5"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
EPSILON = 0.0015
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rtl_ports(path, top):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + top + r"\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found in {path}")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(header.group(1)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def read_abstract(path, top):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "RECT" and in_obstruction:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None:
        raise SystemExit(f"no MACRO {top} with a SIZE in {path}")
    return size, origin, pins, obstructions


def read_library(paths):
    """Routing layers and via layers of the technology, and the routing layers and size of every
    master, from the kit's LEF files."""
    routing = set()
    vias = {}
    masters = {}
    for path in paths:
        section = None
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and section is None and len(words) == 2:
                section, name = "layer", words[1]
            elif words[0] == "TYPE" and section == "layer" and words[1] == "ROUTING":
                routing.add(name)
            elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS") and section is None:
                section, name = "other", words[-1] if words[0] == "PROPERTYDEFINITIONS" else words[1]
            elif words[0] == "VIA" and section is None:
                section, name = "via", words[1]
                vias[name] = set()
            elif words[0] == "MACRO":
                section, name = "macro", words[1]
                masters[name] = {"size": None, "layers": set()}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                section = name = None
            elif words[0] == "LAYER" and section == "via":
                vias[name].add(words[1])
            elif words[0] == "LAYER" and section == "macro":
                masters[name]["layers"].add(words[1])
            elif words[0] == "SIZE" and section == "macro":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return routing, vias, masters


def statements(path):
    buffer = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        buffer.append(stripped)
        if stripped.endswith(";") or stripped.startswith("END ") or stripped == "END":
            yield " ".join(buffer)
            buffer = []


def wire_boxes(text, vias, half_width):
    """Boxes of one routed segment: its path between the points and the layers of its via."""
    words = text.split()
    if not words:
        return []
    layer = words[0]
    width = 0
    if len(words) > 1 and words[1].lstrip("-").isdigit():
        width = int(words[1]) // 2 if half_width else 0
    points = []
    last = (None, None)
    for x, y, _ in POINT.findall(text.split(" RECT ")[0]):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(last)
    if not points:
        return []
    boxes = []
    if len(points) == 1:
        x, y = points[0]
        boxes.append((layer, (x - width, y - width, x + width, y + width)))
    # a special wire ends flush with its last point, as OpenROAD writes it and KLayout streams it,
    # so its width widens it across and not along
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        across_x = width if x0 == x1 else 0
        across_y = width if y0 == y1 else 0
        boxes.append((layer, (min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x,
                              max(y0, y1) + across_y)))
    tail = words[-1]
    if tail in vias:
        x, y = points[-1]
        for via_layer in vias[tail]:
            boxes.append((via_layer, (x, y, x, y)))
    return boxes


def read_layout(path, vias, masters):
    """Die, pins, and the boxes that the layout's wires, vias and cells take on each layer, in
    database units."""
    units = None
    die = None
    pins = {}
    boxes = []
    section = None
    def_vias = dict(vias)
    missing = set()
    for statement in statements(path):
        words = statement.split()
        head = words[0]
        if section is None:
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement)]
                die = (min(x for x, _ in points), min(y for _, y in points),
                       max(x for x, _ in points), max(y for _, y in points))
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = head
            continue
        if head == "END":
            section = None
            continue
        if not head.startswith("-"):
            continue
        if section == "VIAS":
            def_vias[words[1]] = set(re.findall(r"\b(?:RECT|LAYERS)\s+(\S+)", statement)) | \
                set(re.findall(r"\bLAYERS\s+\S+\s+\S+\s+(\S+)", statement))
        elif section == "COMPONENTS":
            master = masters.get(words[2])
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if master is None:
                missing.add(words[2])
                continue
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            width, height = (round(value * units) for value in master["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            for layer in master["layers"]:
                boxes.append((layer, (x, y, x + width, y + height)))
        elif section == "PINS":
            name = words[1]
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            shapes = []
            if place:
                turn = ORIENTATIONS[place.group(3)]
                origin = (int(place.group(1)), int(place.group(2)))
                for layer, x0, y0, x1, y1 in re.findall(
                        r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                    xs = [origin[0] + x for x, _ in corners]
                    ys = [origin[1] + y for _, y in corners]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pins[name] = shapes
            boxes.extend(shapes)
        elif section in ("SPECIALNETS", "NETS"):
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
                boxes.extend(wire_boxes(segment.split("+ USE")[0].rstrip(" ;"), def_vias, section == "SPECIALNETS"))
    if units is None or die is None:
        raise SystemExit(f"FAIL {path} has no UNITS or DIEAREA")
    if missing:
        raise SystemExit(f"FAIL no LEF for the masters {sorted(missing)[:5]} of {path}")
    return units, die, pins, boxes


def covered(box, rectangles):
    if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rectangles):
        return True
    near = [r for r in rectangles if r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1]]
    xs = sorted({box[0], box[2]} | {min(max(r[i], box[0]), box[2]) for r in near for i in (0, 2)})
    ys = sorted({box[1], box[3]} | {min(max(r[i], box[1]), box[3]) for r in near for i in (1, 3)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in near):
                return False
    return True


def edge_of(box, size):
    width, height = size
    edges = []
    if abs(box[0]) < EPSILON:
        edges.append("west")
    if abs(box[2] - width) < EPSILON:
        edges.append("east")
    if abs(box[1]) < EPSILON:
        edges.append("south")
    if abs(box[3] - height) < EPSILON:
        edges.append("north")
    return edges


def check_ports(ports, size, pins, obstructions):
    failures = []
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{name}: not in the abstract")
            continue
        if pin["direction"] != direction:
            failures.append(f"{name}: {pin['direction']} in the abstract, {direction} in the RTL")
        planned = next(((side, layer) for pattern, side, layer in SIDES if pattern.match(name)), None)
        if planned is None:
            failures.append(f"{name}: no edge is planned for this port")
            continue
        side, layer = planned
        if not pin["shapes"]:
            failures.append(f"{name}: no shape")
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                failures.append(f"{name}: on {shape_layer}, not {layer}")
            if edge_of(box, size) != [side]:
                failures.append(f"{name}: at {edge_of(box, size) or 'no edge'}, not {side}")
    for name, pin in sorted(pins.items()):
        if name in ports:
            continue
        if name not in SUPPLIES:
            failures.append(f"{name}: in the abstract but not in the RTL")
        elif pin["use"] != SUPPLIES[name]:
            failures.append(f"{name}: USE {pin['use']}, not {SUPPLIES[name]}")
        elif not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
            failures.append(f"{name}: supply pin not on {SUPPLY_LAYER} alone")
    for name in SUPPLIES:
        if name not in pins:
            failures.append(f"{name}: no supply pin")
    if not obstructions:
        failures.append("no obstruction")
    return failures


def check_layout(size, origin, pins, obstructions, layout, routing):
    units, die, layout_pins, boxes = layout
    failures = []
    scale = lambda box: tuple(round(value * units) for value in box)
    outline = (round(origin[0] * units), round(origin[1] * units),
               round((origin[0] + size[0]) * units), round((origin[1] + size[1]) * units))
    if die[0] != 0 or die[1] != 0:
        failures.append(f"outline: the layout's die starts at ({die[0]}, {die[1]}), not at the origin")
    if outline != (0, 0, die[2] - die[0], die[3] - die[1]):
        failures.append(f"outline: {size[0]} x {size[1]} um at ({origin[0]}, {origin[1]}) in the abstract, "
                        f"die {(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um in the layout")

    for name in sorted(set(pins) | set(layout_pins)):
        if name not in layout_pins:
            failures.append(f"{name}: in the abstract but not a pin of the layout")
            continue
        if name not in pins:
            failures.append(f"{name}: a pin of the layout but not in the abstract")
            continue
        if name in SUPPLIES:
            continue
        abstract = sorted((layer, scale(box)) for layer, box in pins[name]["shapes"])
        if abstract != sorted(layout_pins[name]):
            failures.append(f"{name}: shapes {abstract} in the abstract, {sorted(layout_pins[name])} in the layout")

    rectangles = {layer: [scale(box) for box in found] for layer, found in obstructions.items()}
    outside = {}
    for layer, box in boxes:
        if layer not in routing:
            continue
        if not covered(box, rectangles.get(layer, [])):
            outside.setdefault(layer, []).append(box)
    for layer, found in sorted(outside.items()):
        x, y = found[0][0] / units, found[0][1] / units
        failures.append(f"obstruction: {len(found)} shapes of the layout on {layer} lie outside the "
                        f"abstract's obstructions, the first at ({x}, {y})")
    used = sorted({layer for layer, _ in boxes if layer in routing})
    return failures, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the layout the abstract was written from")
    parser.add_argument("--library", nargs="+", required=True, help="the kit's technology, cell and macro LEFs")
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.top)
    size, origin, pins, obstructions = read_abstract(args.lef, args.top)
    routing, vias, masters = read_library(args.library)
    if not routing:
        raise SystemExit("FAIL no routing layer in " + " ".join(args.library))
    failures = check_ports(ports, size, pins, obstructions)
    layout_failures, used = check_layout(size, origin, pins, obstructions,
                                         read_layout(args.layout, vias, masters), routing)
    failures += layout_failures
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    sides = {}
    for name in ports:
        side = next(side for pattern, side, _ in SIDES if pattern.match(name))
        sides[side] = sides.get(side, 0) + 1
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    print(f"abstract of {args.top} passes: {size[0]} x {size[1]} um as the layout's die, {len(ports)} ports "
          f"({counts}) on the layout's pin shapes, supplies on {SUPPLY_LAYER}, the layout's shapes on "
          f"{', '.join(used)} inside the obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
