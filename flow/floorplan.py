#!/usr/bin/env python3
"""Outline, macro slots, regions and strap positions of the floorplan."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402

PAIRS = ["raw0", "raw1", "raw2", "fused0", "fused1"]
REGIONS = ["west", "raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east"]
SITE_NAME = "asap7sc7p5t"
M4_PITCH = 0.048


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment")
    return os.environ[name]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_counts(path):
    counts = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["master", "count"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in table:
            if line.strip():
                master, count = line.split()
                counts[master] = counts.get(master, 0) + int(count)
    return counts


def scan_map():
    pairs = {}
    for word in setting("SCAN_MAP").split():
        plain, scan = word.split(":")
        pairs[plain] = scan
    return pairs


def scan_master(master, pairs):
    for plain, scan in pairs.items():
        if master.startswith(plain + "_"):
            return scan + master[len(plain):]
    return None


def weights(names=REGIONS):
    found = {}
    for word in setting("FP_REGION_WEIGHTS").split():
        name, value = word.split(":")
        found[name] = float(value)
    if names is None:
        return found
    if sorted(found) != sorted(names):
        raise SystemExit(f"FP_REGION_WEIGHTS must name exactly {names}")
    return found


class Plan:
    def __init__(self, macro_size, site, halo, gap, margin, aspect):
        self.macro_w, self.macro_h = macro_size
        self.site_w, self.row_h = site
        self.halo = halo
        self.gap = gap
        self.margin = margin
        self.aspect = aspect

    def fixed_width(self):
        """Core width taken by macros, back-to-back gaps and the halos that every region keeps."""
        gaps = 3 * self.gap
        halos = self.halo * (1 + 2 * 5 + 2 + 1)
        return 10 * self.macro_w + gaps + halos

    def layout(self, die_h, region_weights):
        die_w = self.aspect * die_h
        core_w = floor_to(die_w - 2 * self.margin, self.site_w)
        core_h = floor_to(die_h - 2 * self.margin, self.row_h)
        core = (self.margin, self.margin, self.margin + core_w, self.margin + core_h)
        share = core_w - self.fixed_width()
        total = sum(region_weights.values())
        width = {}
        for name in REGIONS:
            halos = 1 if name in ("west", "east") else 2
            width[name] = halos * self.halo + share * region_weights[name] / total

        # the SRAM pins are 24 nm tall on M4, so they must lie on M4 tracks to be reached; their
        # centres sit 12 nm above a multiple of the pitch, as the tracks do, so y is a multiple too
        bottom = round(math.ceil(core[1] / M4_PITCH - 1e-9) * M4_PITCH, 4)
        macros = []
        x = core[0] + width["west"]
        for pair in PAIRS:
            x = snap(x, self.site_w)
            macros.append({"pair": pair, "side": "even", "x": x, "y": bottom, "orient": "MY"})
            x = snap(x + self.macro_w + width[pair], self.site_w)
            macros.append({"pair": pair, "side": "odd", "x": x, "y": bottom, "orient": "R0"})
            x += self.macro_w
            if pair == "raw2":
                x += width["motion"]
            elif pair != PAIRS[-1]:
                x += self.gap
        top = round(bottom + self.macro_h, 4)

        boxes = {}
        boxes["west"] = [core[0], core[1], macros[0]["x"], top]
        for index, pair in enumerate(PAIRS):
            even, odd = macros[2 * index], macros[2 * index + 1]
            boxes[pair] = [round(even["x"] + self.macro_w, 4), core[1], odd["x"], top]
        boxes["motion"] = [round(macros[5]["x"] + self.macro_w, 4), core[1], macros[6]["x"], top]
        boxes["east"] = [round(macros[-1]["x"] + self.macro_w, 4), core[1], core[2], top]
        boxes["band"] = [core[0], top, core[2], core[3]]
        return {"die": [0.0, 0.0, round(core[2] + self.margin, 4), round(core[3] + self.margin, 4)],
                "core": list(core), "macros": macros, "regions": boxes, "share": share}

    def blocked_intervals(self, layout):
        spans = sorted((m["x"] - self.halo, m["x"] + self.macro_w + self.halo) for m in layout["macros"])
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        core = layout["core"]
        return [[max(low, core[0]), min(high, core[2])] for low, high in merged]

    def placeable_area(self, layout):
        core = layout["core"]
        height = min(self.macro_h + self.halo, core[3] - core[1])
        blocked = sum(high - low for low, high in self.blocked_intervals(layout)) * height
        return (core[2] - core[0]) * (core[3] - core[1]) - blocked

    def tap_estimate(self, layout, distance):
        core = layout["core"]
        rows = int(round((core[3] - core[1]) / self.row_h))
        cut_top = core[1] + self.macro_h + self.halo
        free = []
        x = core[0]
        for low, high in self.blocked_intervals(layout):
            if low > x:
                free.append(low - x)
            x = max(x, high)
        if core[2] > x:
            free.append(core[2] - x)
        count = 0
        for row in range(rows):
            y = core[1] + row * self.row_h
            segments = free if y < cut_top else [core[2] - core[0]]
            for length in segments:
                count += 2 + int(length // (2 * distance))
        return count


class RowsPlan:
    """Two rows of macros in columns, the north row FP_ROW_GAP above the south one, each column's
    pins facing a channel."""

    def __init__(self, macro_size, site, halo, gap, margin, aspect, columns, orients, gap_names, row_gap):
        self.macro_w, self.macro_h = macro_size
        self.row_gap = row_gap
        self.site_w, self.row_h = site
        self.halo = halo
        self.gap = gap
        self.margin = margin
        self.aspect = aspect
        self.columns = columns
        self.orients = orients
        self.gap_names = gap_names
        if len(gap_names) != len(columns) + 1:
            raise SystemExit(f"FP_REGION_WEIGHTS must name {len(columns) + 1} gaps, west to east")
        if len(orients) != len(columns) or any(o not in ("R0", "MY") for o in orients):
            raise SystemExit("FP_COLUMN_ORIENTS must give R0 or MY for every column")
        if abs(row_gap / M4_PITCH - round(row_gap / M4_PITCH)) > 1e-6:
            raise SystemExit("FP_ROW_GAP must be a multiple of the M4 pitch")

    def faced(self, index):
        """Whether a macro column's pins face gap index (gap k lies west of column k)."""
        west = index < len(self.columns) and self.orients[index] == "R0"
        east = index > 0 and self.orients[index - 1] == "MY"
        return west or east

    def halos(self, index):
        return (1 if index == 0 or index == len(self.columns) else 2) * self.halo

    def check_weights(self, region_weights):
        """A gap that macro pins face needs rows; one between two backs may have none."""
        for index, name in enumerate(self.gap_names):
            if self.faced(index) and region_weights[name] <= 0:
                raise SystemExit(f"gap {name} faces macro pins and needs a weight")

    def fixed_width(self, region_weights):
        """Core width taken by the macro columns, back-to-back gaps and the halos of every channel."""
        fixed = len(self.columns) * self.macro_w
        for index, name in enumerate(self.gap_names):
            fixed += self.halos(index) if region_weights[name] > 0 else self.gap
        return fixed

    def min_core_height(self):
        # the south row stands on the first multiple of the M4 pitch above the core edge
        bottom = math.ceil(self.margin / M4_PITCH - 1e-9) * M4_PITCH - self.margin
        return math.ceil((bottom + 2 * self.macro_h + self.row_gap) / self.row_h - 1e-9) * self.row_h

    def min_die_height(self):
        return self.min_core_height() + 2 * self.margin

    def layout(self, die_h, region_weights):
        die_w = self.aspect * die_h
        core_w = floor_to(die_w - 2 * self.margin, self.site_w)
        core_h = floor_to(die_h - 2 * self.margin, self.row_h)
        core = (self.margin, self.margin, self.margin + core_w, self.margin + core_h)
        share = core_w - self.fixed_width(region_weights)
        total = sum(region_weights.values())
        width = {}
        for index, name in enumerate(self.gap_names):
            if region_weights[name] > 0:
                width[name] = self.halos(index) + share * region_weights[name] / total
            else:
                width[name] = 0.0 if index in (0, len(self.columns)) else self.gap

        # the SRAM pins are 24 nm tall on M4, so they must lie on M4 tracks to be reached; their
        # centres sit 12 nm above a multiple of the pitch, as the tracks do, so y is a multiple too,
        # and 84 um is one as well, so the north row stands FP_ROW_GAP above the south one on the
        # same grid
        bottom = round(math.ceil(core[1] / M4_PITCH - 1e-9) * M4_PITCH, 4)
        north = round(bottom + self.macro_h + self.row_gap, 4)
        top_room = core[3] - (north + self.macro_h)
        if top_room > self.row_h:
            north = round(math.floor((core[3] - self.macro_h) / M4_PITCH + 1e-9) * M4_PITCH, 4)
        macros = []
        boxes = {}
        x = core[0]
        for index, (column, orient) in enumerate(zip(self.columns, self.orients)):
            name = self.gap_names[index]
            start = x
            x = snap(x + width[name], self.site_w)
            boxes[name] = [round(start, 4), core[1], x, core[3]]
            for row, slot in enumerate(column):
                macros.append({"name": slot, "column": index, "row": ["south", "north"][row],
                               "x": x, "y": bottom if row == 0 else north, "orient": orient})
            x = round(x + self.macro_w, 4)
        boxes[self.gap_names[-1]] = [x, core[1], core[2], core[3]]
        return {"die": [0.0, 0.0, round(core[2] + self.margin, 4), round(core[3] + self.margin, 4)],
                "core": list(core), "macros": macros, "regions": boxes, "share": share}

    def blocked_intervals(self, layout):
        spans = sorted({(m["x"] - self.halo, m["x"] + self.macro_w + self.halo) for m in layout["macros"]})
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        core = layout["core"]
        return [[max(low, core[0]), min(high, core[2])] for low, high in merged]

    def blocked_height(self, layout):
        core = layout["core"]
        south = min(m["y"] for m in layout["macros"])
        north = max(m["y"] for m in layout["macros"])
        if north - south > self.macro_h + 1e-6:
            return min(core[3] - core[1], 2 * self.macro_h + 2 * self.halo)
        return core[3] - core[1]

    def placeable_area(self, layout):
        core = layout["core"]
        blocked = sum(high - low for low, high in self.blocked_intervals(layout)) * self.blocked_height(layout)
        return (core[2] - core[0]) * (core[3] - core[1]) - blocked

    def tap_estimate(self, layout, distance):
        core = layout["core"]
        rows = int(round((core[3] - core[1]) / self.row_h))
        free = []
        x = core[0]
        for low, high in self.blocked_intervals(layout):
            if low > x:
                free.append(low - x)
            x = max(x, high)
        if core[2] > x:
            free.append(core[2] - x)
        cut = self.blocked_height(layout) / self.row_h
        count = 0
        for row in range(rows):
            segments = free if row < cut else [core[2] - core[0]]
            for length in segments:
                count += 2 + int(length // (2 * distance))
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="master and count table of the synthesized netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    paths = lef.platform_lefs(setting("PLATFORM_DIR"))
    sizes, classes = lef.read_sizes(paths)
    site = lef.read_site(paths, SITE_NAME)
    counts = read_counts(args.cells)

    kind = os.environ.get("FP_KIND", "pairs")
    if kind not in ("pairs", "rows"):
        raise SystemExit(f"unknown floorplan kind {kind}")
    columns = [column.split(",") for column in os.environ.get("FP_COLUMNS", "").split()]
    expected = sum(len(column) for column in columns) if kind == "rows" else 10
    macro_master = setting("FP_MACRO_MASTER")
    macros = counts.pop(macro_master, 0)
    if macros != expected:
        raise SystemExit(f"expected {expected} instances of {macro_master}, the netlist has {macros}")
    missing = [m for m in counts if m not in sizes]
    if missing:
        raise SystemExit(f"cells without a LEF size: {missing[:5]}")
    blocks = [m for m in counts if classes.get(m, "").startswith("BLOCK")]
    if blocks:
        raise SystemExit(f"unexpected blocks in the netlist: {blocks}")

    def area(master):
        width, height = sizes[master]
        return width * height

    cell_area = sum(count * area(master) for master, count in counts.items())
    pairs = scan_map()
    scan_area = 0.0
    scan_flops = 0
    for master, count in counts.items():
        target = scan_master(master, pairs)
        if target:
            if target not in sizes:
                raise SystemExit(f"scan twin {target} of {master} has no LEF")
            scan_area += count * (area(target) - area(master))
            scan_flops += count
    tap_master = setting("TAP_MASTER")
    tap_area = area(tap_master)
    distance = float(setting("TAP_DISTANCE"))

    shape = (sizes[macro_master], site, float(setting("FP_MACRO_HALO")), float(setting("FP_PAIR_GAP")),
             float(setting("FP_CORE_MARGIN")), float(setting("FP_ASPECT")))
    if kind == "rows":
        region_names = [word.split(":")[0] for word in setting("FP_REGION_WEIGHTS").split()]
        region_weights = weights(None)
        plan = RowsPlan(*shape, columns, setting("FP_COLUMN_ORIENTS").split(), region_names,
                        float(os.environ.get("FP_ROW_GAP") or 0))
        plan.check_weights(region_weights)
    else:
        region_names = REGIONS
        region_weights = weights()
        plan = Plan(*shape)
    target = float(setting("FP_UTILIZATION"))

    def utilization(die_h):
        layout = plan.layout(die_h, region_weights)
        taps = plan.tap_estimate(layout, distance)
        return (cell_area + scan_area + taps * tap_area) / plan.placeable_area(layout), layout, taps

    # the outline frozen at RTL freeze stands; before it, the die height is solved for the target
    frozen = os.environ.get("FP_DIE_HEIGHT", "")
    if frozen:
        achieved, layout, taps = utilization(float(frozen))
    elif kind == "rows":
        # the two rows set the least outline; a netlist too small for the target there is placed in
        # it and reports what it reaches, and no cell is added to fill it
        low = round(plan.min_die_height(), 4)
        if utilization(low)[0] <= target:
            achieved, layout, taps = utilization(low)
        else:
            high = 2 * low
            for _ in range(60):
                middle = (low + high) / 2
                if utilization(middle)[0] > target:
                    low = middle
                else:
                    high = middle
            achieved, layout, taps = utilization(high)
    else:
        low = plan.macro_h + plan.halo + 2 * plan.margin
        high = 10 * low
        if utilization(low)[0] < target:
            raise SystemExit("the netlist is too small for the macros at the target utilization")
        for _ in range(60):
            middle = (low + high) / 2
            if utilization(middle)[0] > target:
                low = middle
            else:
                high = middle
        achieved, layout, taps = utilization(high)

    core = layout["core"]
    if kind == "rows":
        band = core[3] - max(macro["y"] for macro in layout["macros"]) - plan.macro_h
    else:
        band = core[3] - (core[1] + plan.macro_h)
        if band < float(setting("FP_MIN_BAND")):
            raise SystemExit(f"north band of {band:.1f} um is under FP_MIN_BAND")
    if layout["share"] <= 0:
        raise SystemExit("no width left for logic between the macros")

    if kind == "pairs":
        for macro in layout["macros"]:
            macro["name"] = f"{macro['pair']}_{macro['side']}"

    # one VDD and VSS pair of M9 straps per pitch in every region, narrowed where a channel is
    # thinner than a pair, and PDN_MACRO_STRAPS pairs over every macro for its M4 pins and for the
    # band's rails above it, which a single pair left at 3.4% of drop
    straps = []
    # the grid generator takes a strap's offset at its centre line; the release's pairs stand half a
    # strap west of their regions' centres for it, and the rows kind gives the centre
    shift = 0.5 if kind == "rows" else 0.0
    width = float(setting("PDN_STRAP_WIDTH"))
    spacing = float(setting("PDN_STRAP_SPACING"))
    pitch = float(setting("PDN_STRAP_PITCH"))
    for index, name in enumerate(region_names):
        if region_weights[name] <= 0:
            continue
        x0, _, x1, _ = layout["regions"][name]
        inner0 = x0 + (plan.halo if index > 0 else 0.0)
        inner1 = x1 - (plan.halo if index < len(region_names) - 1 else 0.0)
        count = max(1, int((inner1 - inner0) // pitch))
        step = (inner1 - inner0) / count
        pair_width, pair_spacing = width, spacing
        room = step - 0.4
        if 2 * width + spacing > room:
            pair_spacing = max(float(setting("PDN_STRAP_MIN_SPACING")), floor_to(room / 5, 0.004))
            pair_width = floor_to((room - pair_spacing) / 2, 0.004)
        for k in range(count):
            centre = inner0 + step * (k + 0.5)
            start = snap(centre - pair_width - pair_spacing / 2 + shift * pair_width, 0.004)
            straps.append((start, pair_width, pair_spacing))
    over_macro = int(setting("PDN_MACRO_STRAPS"))
    for x in sorted({macro["x"] for macro in layout["macros"]}):
        for k in range(over_macro):
            centre = x + plan.macro_w * (k + 0.5) / over_macro
            straps.append((snap(centre - width - spacing / 2 + shift * width, 0.004), width, spacing))
    straps.sort()

    result = {
        "die": layout["die"],
        "core": layout["core"],
        "site": list(site),
        "macro_master": macro_master,
        "macro_size": list(sizes[macro_master]),
        "halo": plan.halo,
        "pair_gap": plan.gap,
        "macros": layout["macros"],
        "regions": layout["regions"],
        "band_um": round(band, 3),
        "cell_area_um2": round(cell_area, 3),
        "scan_area_um2": round(scan_area, 3),
        "scan_flops": scan_flops,
        "tap_estimate": taps,
        "tap_area_um2": round(taps * tap_area, 3),
        "placeable_area_um2": round(plan.placeable_area(layout), 3),
        "utilization": round(achieved, 4),
        "target_utilization": target,
        "straps": [list(strap) for strap in straps],
    }
    if kind == "rows":
        result["kind"] = kind
        result["columns"] = [{"macros": column, "orient": orient} for column, orient in zip(columns, plan.orients)]
        result["channels"] = [name for index, name in enumerate(region_names) if region_weights[name] > 0]
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{{' '.join(str(v) for v in layout['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in layout['core'])}}}\n")
        out.write(f"set macro_halo {plan.halo}\n")
        out.write(f"set macro_master {macro_master}\n")
        if kind == "rows":
            out.write("set floorplan_kind rows\n")
        out.write("set macro_slots [dict create]\n")
        for macro in layout["macros"]:
            out.write(f"dict set macro_slots {macro['name']} {{{macro['x']} {macro['y']} {macro['orient']}}}\n")
        out.write("set straps {\n")
        for start, pair_width, pair_spacing in straps:
            out.write(f"    {{{start} {pair_width} {pair_spacing}}}\n")
        out.write("}\n")

    die = layout["die"]
    if kind == "rows":
        print(f"die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
              f"{band:.3f} um of core above the north row")
    else:
        print(f"die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
              f"north band {band:.1f} um")
    print(f"cells {cell_area:.1f} um2 + scan {scan_area:.1f} um2 ({scan_flops} flops) + taps {taps * tap_area:.1f} um2 "
          f"({taps}) over {plan.placeable_area(layout):.1f} um2 placeable: {100 * achieved:.2f}%")
    if kind == "rows" and achieved < target - float(os.environ.get("FP_UTILIZATION_TOLERANCE", "0")):
        print(f"the outline is the least that holds the macros, and the netlist fills {100 * achieved:.2f}% "
              f"of it against {100 * target:.0f}%")
    for name in region_names:
        x0, _, x1, _ = layout["regions"][name]
        print(f"  {name:7s} {x1 - x0:7.2f} um wide")


if __name__ == "__main__":
    main()
