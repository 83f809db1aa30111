#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import def_reader  # noqa: E402
import lef  # noqa: E402

PAIRS = ["raw0", "raw1", "raw2", "fused0", "fused1"]
MACRO_NAME = re.compile(r"u_(raw|fused)_lines\W+u_pair(\d)_(even|odd)\W+u_macro$")
ROW_MACRO_NAME = re.compile(r"^u_(raw|fused)_lines\.macro\[(\d+)\]\.u_sram\.u_macro$")
DEF_ORIENT = {"R0": "N", "MY": "FN"}
WEST = re.compile(r"^in_(valid|sof|eol|px\[\d+\])$")
EAST = re.compile(r"^out_(valid|sof|eol|[rgb]\[\d+\])$")
NORTH = re.compile(r"^(clk|rst_n|ring_(clk|rst_n|sdi|shift|update|sdo)|scan_en|test_mode|scan_(in|out)\[\d+\])$")
EPSILON = 0.0015
M4_PITCH = 0.048


def read_settings(path, grade):
    # make reads the file, so that a grade's own include and the conditionals count as they do in the flow
    query = "$(foreach name,$(.VARIABLES),$(if $(findstring file,$(origin $(name))),$(info $(name)=$($(name)))))\n" \
            "settings:\n\t@:\n"
    environment = {name: os.environ[name] for name in ("PATH", "FLOW_HOME") if name in os.environ}
    command = ["make", "--no-print-directory", "-s", "-f", path, "-f", "-", f"GRADE={grade}", "settings"]
    result = subprocess.run(command, input=query, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"make could not read {path} for {grade}: {result.stderr.strip()}")
    values = {"GRADE": grade}
    for line in result.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals or not name or name != name.strip():
            raise SystemExit(f"unreadable line from make: {line}")
        values[name] = value.strip()
    return values


def pin_edge(paths, master):
    """The edge of the macro that holds every signal pin in R0, west or east."""
    inside = False
    pin = None
    edges = set()
    width = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == master
                elif not inside:
                    continue
                elif words[0] == "SIZE":
                    width = float(words[1])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin is not None and pin not in ("VDD", "VSS"):
                    edges.add((float(words[1]), float(words[3])))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    inside = False
    if width is None or not edges:
        raise SystemExit(f"no size or signal pins for {master} in the LEF")
    if all(low <= EPSILON for low, _ in edges):
        return "west"
    if all(high >= width - EPSILON for _, high in edges):
        return "east"
    raise SystemExit(f"the signal pins of {master} are not on one side edge")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_pairs(design, settings, sizes, core, check):
    """Macros of the release: count, slots, order, orientation, south edge, channels."""
    unit = design.units
    master = settings["FP_MACRO_MASTER"]
    halo = float(settings["FP_MACRO_HALO"])
    gap = float(settings["FP_PAIR_GAP"])
    macro_w, macro_h = sizes[master]
    macros = {}
    for component in design.components:
        if component.master != master:
            continue
        match = MACRO_NAME.search(component.name.replace("\\", ""))
        if not check.expect(match, f"macro {component.name} has no slot"):
            continue
        slot = f"{match.group(1)}{match.group(2)}_{match.group(3)}"
        check.expect(slot not in macros, f"two macros in slot {slot}")
        check.expect(component.status in ("FIXED", "FIRM", "PLACED", "COVER"), f"macro {slot} is not placed")
        macros[slot] = component
    order = [f"{pair}_{side}" for pair in PAIRS for side in ("even", "odd")]
    check.expect(sorted(macros) == sorted(order), f"macros found {sorted(macros)}, expected {order}")
    boxes = {}
    for slot in order:
        component = macros.get(slot)
        if component is None or component.x is None:
            continue
        x, y = component.x / unit, component.y / unit
        boxes[slot] = (x, y, x + macro_w, y + macro_h)
        wanted = "FN" if slot.endswith("even") else "N"
        check.expect(component.orient == wanted,
                     f"macro {slot} is {component.orient}; its pins must face the pair's channel ({wanted})")
        # the macro may stand up to one M4 pitch above the core edge, which puts its pins on tracks
        check.expect(-EPSILON <= y - core[1] <= M4_PITCH + EPSILON, f"macro {slot} is not on the south edge of the core")
    if len(boxes) == len(order):
        xs = [boxes[slot][0] for slot in order]
        check.expect(xs == sorted(xs), "macros are not west to east in data-flow order")
        channels = {}
        for pair in PAIRS:
            channels[pair] = boxes[f"{pair}_odd"][0] - boxes[f"{pair}_even"][2]
            check.expect(channels[pair] > 2 * halo, f"pair {pair} has no channel between its macros")
        for first, second in zip(PAIRS, PAIRS[1:]):
            space = boxes[f"{second}_even"][0] - boxes[f"{first}_odd"][2]
            if first == "raw2":
                check.expect(space > max(channels.values()), "the channel between raw2 and fused0 is not the widest")
            else:
                check.expect(abs(space - gap) <= 0.06, f"pairs {first} and {second} are {space:.3f} um apart, not back to back")
    return boxes


def check_rows(design, settings, sizes, core, row_h, row_boxes, paths, check):
    """Macros in two rows of columns: slots, column order, orientation, rows, the channels that their pins face."""
    unit = design.units
    master = settings["FP_MACRO_MASTER"]
    macro_w, macro_h = sizes[master]
    columns = [column.split(",") for column in settings["FP_COLUMNS"].split()]
    row_gap = float(settings.get("FP_ROW_GAP") or 0)
    orients = settings["FP_COLUMN_ORIENTS"].split()
    if len(orients) != len(columns) or any(o not in DEF_ORIENT for o in orients) or any(len(c) != 2 for c in columns):
        raise SystemExit("FP_COLUMNS must name a south and a north macro a column, FP_COLUMN_ORIENTS R0 or MY for each")
    macros = {}
    for component in design.components:
        if component.master != master:
            continue
        match = ROW_MACRO_NAME.match(component.name.replace("\\", ""))
        if not check.expect(match, f"macro {component.name} has no slot"):
            continue
        slot = f"{match.group(1)}{match.group(2)}"
        check.expect(slot not in macros, f"two macros in slot {slot}")
        check.expect(component.status in ("FIXED", "FIRM", "PLACED", "COVER"), f"macro {slot} is not placed")
        macros[slot] = component
    order = [slot for column in columns for slot in column]
    check.expect(sorted(macros) == sorted(order), f"macros found {sorted(macros)}, expected {order}")

    # rows and columns
    boxes = {}
    for index, (column, orient) in enumerate(zip(columns, orients)):
        for slot in column:
            component = macros.get(slot)
            if component is None or component.x is None:
                continue
            x, y = component.x / unit, component.y / unit
            boxes[slot] = (x, y, x + macro_w, y + macro_h)
            check.expect(component.orient == DEF_ORIENT[orient],
                         f"macro {slot} is {component.orient}, not {DEF_ORIENT[orient]}, "
                         f"which FP_COLUMN_ORIENTS gives column {index + 1} ({orient})")
        if column[0] not in boxes or column[1] not in boxes:
            continue
        south, north = boxes[column[0]], boxes[column[1]]
        check.expect(abs(south[0] - north[0]) <= EPSILON, f"macros {column[0]} and {column[1]} are not in one column")
        check.expect(-EPSILON <= south[1] - core[1] <= M4_PITCH + EPSILON,
                     f"macro {column[0]} is not in the south row on the core's south edge")
        # the rows abut, or stand FP_ROW_GAP apart, unless that leaves a whole row free above them; the north row
        # then stands against the core's north edge, on the M4 grid
        if core[3] - (south[3] + row_gap + macro_h) <= row_h + EPSILON:
            check.expect(abs(north[1] - south[3] - row_gap) <= EPSILON and north[3] <= core[3] + EPSILON,
                         f"macro {column[1]} is not in the north row, {row_gap:.3f} um above {column[0]}")
        else:
            check.expect(-EPSILON <= core[3] - north[3] <= M4_PITCH + EPSILON,
                         f"macro {column[1]} is not in the north row on the core's north edge")
    starts = [boxes[column[0]][0] for column in columns if column[0] in boxes]
    if len(starts) == len(columns):
        check.expect(all(b >= a + macro_w - EPSILON for a, b in zip(starts, starts[1:])),
                     "macro columns are not west to east in the order of FP_COLUMNS")

    # every macro's pins face a channel with rows from the core's south edge to its north edge
    edge = pin_edge(paths, master)
    slots = round((core[3] - core[1]) / row_h) if row_h else 0
    for slot, component in macros.items():
        if slot not in boxes:
            continue
        box = boxes[slot]
        flipped = component.orient in ("FN", "S")
        if component.orient not in ("N", "FN", "S", "FS"):
            check.failures.append(f"macro {slot} is {component.orient}, so its pins face no channel")
            continue
        side = {"west": "east", "east": "west"}[edge] if flipped else edge
        beside = [b for b in boxes.values() if b[1] < box[3] and box[1] < b[3]]
        if side == "west":
            channel = (max((b[2] for b in beside if b[2] <= box[0] + EPSILON), default=core[0]), box[0])
        else:
            channel = (box[2], min((b[0] for b in beside if b[0] >= box[2] - EPSILON), default=core[2]))
        filled = {round((b[1] - core[1]) / row_h) for b in row_boxes
                  if min(b[2], channel[1]) - max(b[0], channel[0]) > EPSILON}
        check.expect(filled >= set(range(slots)),
                     f"macro {slot} faces {side} into {channel[0]:.3f} to {channel[1]:.3f} um, which has rows in "
                     f"{len(filled & set(range(slots)))} of the core's {slots}")
    row_gap = float(settings.get("FP_ROW_GAP") or 0)
    abut = bool(boxes) and max(b[1] for b in boxes.values()) - min(b[1] for b in boxes.values()) <= macro_h + row_gap + EPSILON
    return boxes, abut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after detailed placement")
    parser.add_argument("--floorplan-def", help="DEF of the netlist entering placement, for utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--grade", required=True, help="the grade whose settings make reads")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        raise SystemExit("no platform folder: give --platform or PLATFORM_DIR")

    settings = read_settings(args.settings, args.grade)
    needed = ["FP_UTILIZATION", "FP_UTILIZATION_TOLERANCE", "FP_ASPECT", "FP_MACRO_MASTER", "FP_MACRO_HALO",
              "FP_PAIR_GAP", "SIGNAL_LAYERS", "CLOCK_LAYERS", "SUPPLY_LAYERS", "SCAN_CHAINS", "SCAN_MAP"]
    if settings.get("FP_KIND") == "rows":
        needed += ["FP_COLUMNS", "FP_COLUMN_ORIENTS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise SystemExit(f"settings missing from {args.settings}: {missing}")

    sizes, classes = lef.read_sizes(lef.platform_lefs(args.platform))
    design = def_reader.Def(args.def_path)
    unit = design.units
    check = Check()

    die = [v / unit for v in design.die]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["FP_ASPECT"])
    check.expect(abs(width / height - aspect) <= 0.01 * aspect,
                 f"outline {width:.2f} x {height:.2f} um is not {aspect}:1 with the long side east-west")

    rows = [(r[2] / unit, r[3] / unit) for r in design.rows]
    check.expect(rows, "no rows in the DEF")
    site_w, row_h = lef.read_site(lef.platform_lefs(args.platform), design.rows[0][1]) if rows else (0, 0)
    row_boxes = [(r[2] / unit, r[3] / unit, r[2] / unit + r[5] * site_w, r[3] / unit + row_h) for r in design.rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)) if rows else die

    # macros by the kind of floorplan
    floorplan_kind = settings.get("FP_KIND", "pairs")
    halo = float(settings["FP_MACRO_HALO"])
    macro_h = sizes[settings["FP_MACRO_MASTER"]][1]
    if floorplan_kind == "rows":
        paths = lef.platform_lefs(args.platform)
        boxes, abut = check_rows(design, settings, sizes, core, row_h, row_boxes, paths, check)
    elif floorplan_kind == "pairs":
        boxes = check_pairs(design, settings, sizes, core, check)
    else:
        raise SystemExit(f"unknown floorplan kind {floorplan_kind}")

    # keep-outs: no row and no cell centre inside a macro halo
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    for box in row_boxes:
        if any(overlaps(box, g) for g in grown):
            check.failures.append(f"a row at {box[0]:.3f},{box[1]:.3f} lies inside a macro halo")
            break
    inside = []
    unplaced = []
    for component in design.components:
        if classes.get(component.master, "").startswith("BLOCK"):
            continue
        if component.x is None:
            unplaced.append(component.name)
            continue
        w, h = sizes[component.master]
        x, y = component.x / unit + w / 2, component.y / unit + h / 2
        if any(g[0] + EPSILON < x < g[2] - EPSILON and g[1] + EPSILON < y < g[3] - EPSILON for g in grown):
            inside.append(component.name)
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    check.expect(not inside, f"{len(inside)} cells lie inside a macro halo, such as {inside[:3]}")

    # utilization by the plan's measure
    source = def_reader.Def(args.floorplan_def) if args.floorplan_def else design
    cell_area = 0.0
    for component in source.components:
        kind = classes.get(component.master, "")
        if component.master not in sizes:
            check.failures.append(f"cell {component.master} has no LEF size")
            continue
        if kind.startswith("BLOCK") or "SPACER" in kind or "DECAP" in kind:
            continue
        w, h = sizes[component.master]
        cell_area += w * h
    spans = sorted((g[0], g[2]) for g in grown)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    if floorplan_kind == "rows":
        # as the plan counts it: abutting rows block the full core height, since no row fits above them
        blocked_height = core[3] - core[1] if abut else min(core[3] - core[1], 2 * macro_h + 2 * halo)
    else:
        blocked_height = min(macro_h + halo, core[3] - core[1])
    blocked = sum(min(high, core[2]) - max(low, core[0]) for low, high in merged) * blocked_height
    placeable = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = cell_area / placeable if placeable > 0 else float("inf")
    target = float(settings["FP_UTILIZATION"])
    tolerance = float(settings["FP_UTILIZATION_TOLERANCE"])
    if floorplan_kind == "rows" and utilization < target - tolerance:
        # a netlist too small for the target is placed in the least outline that holds the rows, and only reported
        bottom = math.ceil(core[1] / M4_PITCH - 1e-9) * M4_PITCH - core[1]
        least = math.ceil((bottom + 2 * macro_h + float(settings.get("FP_ROW_GAP") or 0)) / row_h - 1e-9) * row_h
        check.expect(abut and abs(core[3] - core[1] - least) <= EPSILON,
                     f"utilization {100 * utilization:.2f}% is under {100 * target:.0f}%, but the core is "
                     f"{core[3] - core[1]:.3f} um high and not the least that holds the rows ({least:.3f} um)")
        check.notes.append(f"utilization {100 * utilization:.2f}% against {100 * target:.0f}%, "
                           f"in the least outline that holds the rows")
    else:
        check.expect(abs(utilization - target) <= tolerance,
                     f"utilization {100 * utilization:.2f}% is not {100 * target:.0f}% within {100 * tolerance:.0f} points")

    # pin sides
    middle = (die[0] + die[2]) / 2
    signal_low, signal_high = (layer_number(n) for n in settings["SIGNAL_LAYERS"].split("-"))
    for pin in design.pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if not check.expect(pin.x is not None, f"pin {pin.name} is not placed"):
            continue
        x, y = pin.x / unit, pin.y / unit
        if WEST.match(pin.name):
            side, on_side = "west", abs(x - die[0]) < 0.5
        elif EAST.match(pin.name):
            side, on_side = "east", abs(x - die[2]) < 0.5
        elif NORTH.match(pin.name):
            side, on_side = "north", abs(y - die[3]) < 0.5
        else:
            check.failures.append(f"pin {pin.name} has no side in the plan")
            continue
        check.expect(on_side, f"pin {pin.name} is not on the {side} edge")
        if pin.name in ("clk", "rst_n"):
            check.expect(abs(x - middle) <= 0.1 * width, f"pin {pin.name} is not near the middle of the north edge")
        for layer in pin.layers:
            check.expect(1 <= layer_number(layer) <= 7, f"pin {pin.name} is on {layer}, above M7")

    # routing layers
    clock_low, clock_high = (layer_number(n) for n in settings["CLOCK_LAYERS"].split("-"))
    check.expect(1 <= signal_low <= signal_high <= 7, f"signal layers {settings['SIGNAL_LAYERS']} leave M1 to M7")
    check.expect(signal_low <= clock_low <= clock_high <= signal_high,
                 f"clock layers {settings['CLOCK_LAYERS']} leave the signal layers")
    supply = set(settings["SUPPLY_LAYERS"].split())
    check.expect(supply == {"M8", "M9"}, f"supply straps on {sorted(supply)}, not M8 and M9")
    for net, layers in design.special_layers.items():
        for layer in layers:
            check.expect(layer == "M1" or layer in supply, f"supply net {net} has wires on {layer}")
    for net in ("VDD", "VSS"):
        check.expect(net in design.special_layers, f"no supply wiring for {net}")

    # scan chains, once a scan input reaches a flop
    scan_masters = tuple(pair.split(":")[1] for pair in settings["SCAN_MAP"].split())
    flops = sum(1 for c in design.components if c.master.startswith(scan_masters))
    check.expect(flops, "no scan flops in the DEF")
    # a scan input reaches its first SI through the port buffer and any hold cells
    masters = {c.name: c.master for c in design.components}
    net_of = {pin: name for name, connections in design.nets.items() for pin in connections}
    chains = 0
    for connections in design.nets.values():
        if not any(i == "PIN" and p.startswith("scan_in") for i, p in connections):
            continue
        for _ in range(16):
            if any(p == "SI" for _, p in connections):
                chains += 1
                break
            passing = [i for i, p in connections if p == "A" and masters.get(i, "").startswith(("BUF", "HB"))]
            if len(passing) != 1 or (passing[0], "Y") not in net_of:
                break
            connections = design.nets[net_of[(passing[0], "Y")]]
    if chains == 0:
        check.notes.append(f"{flops} scan flops, chains not stitched yet")
    else:
        check.expect(chains == int(settings["SCAN_CHAINS"]), f"{chains} scan chains, not {settings['SCAN_CHAINS']}")
        check.notes.append(f"{chains} scan chains over {flops} flops")

    print(f"outline {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}% of {placeable:.1f} um2")
    for note in check.notes:
        print(note)
    if check.failures:
        for failure in check.failures:
            print(f"FAIL {failure}")
        print(f"floorplan check: {len(check.failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
