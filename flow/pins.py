#!/usr/bin/env python3
"""Pin positions by side: pixels in on the west, pixels out on the east, the rest on the north."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

WEST = re.compile(r"^in_(valid|sof|eol|px\[\d+\])$")
EAST = re.compile(r"^out_(valid|sof|eol|[rgb]\[\d+\])$")
CENTRE = ["clk", "rst_n"]
RING = ["ring_clk", "ring_rst_n", "ring_sdi", "ring_shift", "ring_update", "ring_sdo"]
TEST = ["scan_en", "test_mode"]
SCAN = re.compile(r"^scan_(in|out)\[(\d+)\]$")

# track grids of the pin layers (offset, pitch) in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment")
    return os.environ[name]


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def bus_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def spread(names, centre, pitch):
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, start + pitch * index) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.plan) as text:
        plan = json.load(text)
    design = def_reader.Def(args.def_path)
    ports = [pin.name for pin in design.pins if pin.use not in ("POWER", "GROUND")]

    west = sorted((p for p in ports if WEST.match(p)), key=bus_order)
    east = sorted((p for p in ports if EAST.match(p)), key=bus_order)
    scan = {}
    for port in ports:
        match = SCAN.match(port)
        if match:
            scan[(int(match.group(2)), match.group(1))] = port
    north_fixed = CENTRE + RING + TEST
    missing = [p for p in north_fixed if p not in ports]
    if missing:
        raise SystemExit(f"ports missing from the netlist: {missing}")
    known = set(west) | set(east) | set(scan.values()) | set(north_fixed)
    unknown = [p for p in ports if p not in known]
    if unknown:
        raise SystemExit(f"ports without a side: {unknown}")

    die = plan["die"]
    core = plan["core"]
    pitch = float(setting("PIN_PITCH"))
    horizontal = setting("PIN_LAYER_HORIZONTAL")
    vertical = setting("PIN_LAYER_VERTICAL")
    middle_y = (core[1] + core[3]) / 2
    middle_x = (die[0] + die[2]) / 2

    placements = []
    for name, y in spread(west, middle_y, pitch):
        placements.append((name, horizontal, die[0], on_track(y, horizontal)))
    for name, y in spread(east, middle_y, pitch):
        placements.append((name, horizontal, die[2], on_track(y, horizontal)))

    chains = int(setting("SCAN_CHAINS"))
    ring_chain = int(setting("SCAN_RING_CHAIN"))
    ring_scan = [scan.get((ring_chain, "in")), scan.get((ring_chain, "out"))]
    ring_group = RING + [p for p in ring_scan if p]
    centre_group = ring_group + CENTRE + TEST
    centre_slots = spread(centre_group, middle_x, pitch)
    clk_x = dict(centre_slots)["clk"]
    shift = (middle_x - pitch / 2) - clk_x
    for name, x in centre_slots:
        placements.append((name, vertical, on_track(x + shift, vertical), die[3]))

    core_chains = [k for k in range(chains) if k != ring_chain]
    window = pitch * (len(centre_group) + 4) / 2
    west_span = (core[0] + 4 * pitch, middle_x - window)
    east_span = (middle_x + window, core[2] - 4 * pitch)
    half = (len(core_chains) + 1) // 2
    for wing, span in ((core_chains[:half], west_span), (core_chains[half:], east_span)):
        if not wing:
            continue
        step = (span[1] - span[0]) / len(wing)
        for index, chain in enumerate(wing):
            centre = span[0] + step * (index + 0.5)
            for name, x in spread([scan.get((chain, "in")), scan.get((chain, "out"))], centre, pitch):
                if name:
                    placements.append((name, vertical, on_track(x, vertical), die[3]))

    placed = {p[0] for p in placements}
    left = sorted(set(ports) - placed)
    if left:
        raise SystemExit(f"ports left unplaced: {left}")
    spots = [(p[1], p[2], p[3]) for p in placements]
    if len(set(spots)) != len(spots):
        raise SystemExit("two pins share a position")

    with open(args.tcl, "w") as out:
        for name, layer, x, y in placements:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")
    print(f"{len(placements)} pins: {len(west)} west, {len(east)} east, {len(placements) - len(west) - len(east)} north")


if __name__ == "__main__":
    main()
