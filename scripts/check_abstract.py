#!/usr/bin/env python3
"""Hold the block's LEF abstract to the ports of the RTL: names, directions, edges and layers."""

import argparse
import re
import sys

PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
SIDES = [
    (re.compile(r"^in_"), "west", "M4"),
    (re.compile(r"^out_"), "east", "M4"),
    (re.compile(r".*"), "north", "M5"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
EPSILON = 0.0015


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
    pins = {}
    obstructions = set()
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
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        raise SystemExit(f"no MACRO {top} with a SIZE in {path}")
    return size, pins, obstructions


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


def check(ports, size, pins, obstructions):
    failures = []
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{name}: not in the abstract")
            continue
        if pin["direction"] != direction:
            failures.append(f"{name}: {pin['direction']} in the abstract, {direction} in the RTL")
        side, layer = next((side, layer) for pattern, side, layer in SIDES if pattern.match(name))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.top)
    size, pins, obstructions = read_abstract(args.lef, args.top)
    failures = check(ports, size, pins, obstructions)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    sides = {}
    for name in ports:
        side = next(side for pattern, side, _ in SIDES if pattern.match(name))
        sides[side] = sides.get(side, 0) + 1
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    print(f"abstract of {args.top} passes: {size[0]} x {size[1]} um, {len(ports)} ports ({counts}), "
          f"supplies on {SUPPLY_LAYER}, obstructions on {len(obstructions)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
