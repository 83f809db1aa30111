#!/usr/bin/env python3
"""Spare groups of a placed or routed DEF: content, ties and placement, and their reach to the registers."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import def_reader  # noqa: E402
import lef  # noqa: E402
from report_regions import overlap, region_order  # noqa: E402
from vt_mix import FLAVOURS, PHYSICAL, SUFFIX  # noqa: E402

PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
END = re.compile(r"^\s*END\s+(\S+)")
REGISTER = re.compile(r"^(SDF|DFF)")
SUPPLY = ("POWER", "GROUND")
CLOCK_PORTS = ("clk", "ring_clk")
REGION_MARGIN = 0.5
SHOWN = 20
EPSILON = 1e-6


class ReportError(Exception):
    pass


def read_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                match = lef.MACRO.match(line)
                if match:
                    master, pin = match.group(1), None
                    pins[master] = {}
                    continue
                if master is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    pins[master][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    continue
                match = END.match(line)
                if match:
                    if match.group(1) == pin:
                        pin = None
                    elif match.group(1) == master:
                        master = pin = None
                    continue
                if pin is None:
                    continue
                match = DIRECTION.match(line)
                if match:
                    pins[master][pin]["direction"] = match.group(1)
                match = USE.match(line)
                if match:
                    pins[master][pin]["use"] = match.group(1)
    return pins


def read_content(text):
    content = Counter()
    for entry in text.split():
        master, _, count = entry.partition(":")
        if not master or not count.isdigit() or int(count) == 0:
            raise ReportError(f"cannot read the spare content entry '{entry}'")
        content[master] += int(count)
    if not content:
        raise ReportError("no spare content given")
    return content


def read_used(path):
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            body = line.split("#", 1)[0].rstrip()
            if not body.strip():
                continue
            fields = [field.strip() for field in body.split("\t")]
            if len(fields) != 2 or not all(fields):
                raise ReportError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] in used:
                raise ReportError(f"{path}:{number}: {fields[0]} is listed twice")
            used[fields[0]] = fields[1]
    return used


def plant(nets, fault, prefix, used):
    """Changes the nets as read, so that the checks below must find the fault."""
    tie_nets = sorted(name for name in nets if name.startswith(prefix) and name.endswith(("_tie_high", "_tie_low")))
    for net in tie_nets:
        for inst, pin in nets[net]:
            spare_input = (inst.startswith(prefix) and inst not in used
                           and "_TIEHIx" not in inst and "_TIELOx" not in inst)
            if fault == "open_input" and spare_input:
                nets[net].remove((inst, pin))
                return f"{inst} {pin} taken off {net}"
            if fault == "clock_net" and spare_input and "_SDF" in inst and pin == "CLK":
                if "clk" not in nets:
                    raise ReportError("no net clk to put a spare clock pin on")
                nets[net].remove((inst, pin))
                nets["clk"].append((inst, pin))
                return f"{inst} {pin} moved from {net} to clk"
    raise ReportError(f"no spare pin on a tie net to plant the fault {fault} on")


class Spare:
    def __init__(self, component, group, width, height):
        self.component = component
        self.name = component.name
        self.master = component.master
        self.group = group
        self.width = width
        self.height = height


def load(args):
    design = def_reader.Def(args.def_path)
    with open(args.plan) as text:
        plan = json.load(text)
    try:
        paths = args.lef or lef.platform_lefs(args.platform)
        sizes, classes = lef.read_sizes(paths)
        if not design.rows:
            raise ReportError(f"{args.def_path}: no rows")
        site_width = lef.read_site(paths, design.rows[0][1])[0]
    except SystemExit as error:
        raise ReportError(str(error)) from None
    pins = read_pins(paths)
    for key in ("regions", "halo"):
        if key not in plan:
            raise ReportError(f"{args.plan}: no '{key}'")
    return design, plan, sizes, classes, pins, site_width


def size_of(component, sizes):
    if component.master not in sizes:
        raise ReportError(f"{component.master} of {component.name} has no LEF size")
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def region_of(plan, x, y):
    for name in region_order(plan):
        x0, y0, x1, y1 = plan["regions"][name]
        if x0 - REGION_MARGIN <= x <= x1 + REGION_MARGIN and y0 - REGION_MARGIN <= y <= y1 + REGION_MARGIN:
            return name
    return "none"


class Findings:
    def __init__(self):
        self.failures = defaultdict(list)

    def fail(self, check, message):
        self.failures[check].append(message)

    def lines(self, check, passed):
        found = self.failures.get(check, [])
        if not found:
            return [f"PASS {check}: {passed}"]
        lines = [f"FAIL {check}: {message}" for message in found[:SHOWN]]
        if len(found) > SHOWN:
            lines.append(f"FAIL {check}: {len(found) - SHOWN} more findings")
        return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--lef", action="append", help="LEF file in place of the platform's, repeatable")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--cells", required=True, help="group content as master:count, blank-separated")
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--clearance-sites", type=int, required=True)
    parser.add_argument("--cover", type=float, required=True, help="largest distance in um from a register to a group")
    parser.add_argument("--reserve-distance", type=float, required=True)
    parser.add_argument("--reserve-groups", type=int, required=True)
    parser.add_argument("--ranks", required=True, help="register name prefixes such as u_motion.s15, blank-separated")
    parser.add_argument("--used", help="spares put to use: instance, tab, the register or net it serves")
    parser.add_argument("--fault", choices=["open_input", "clock_net"])
    parser.add_argument("--report")
    args = parser.parse_args()
    if not args.platform and not args.lef:
        print("FAIL spare report: no platform folder, give --platform, PLATFORM_DIR or --lef")
        return 1

    try:
        design, plan, sizes, classes, pins, site_width = load(args)
        content = read_content(args.cells)
        content[args.tie_high] += 1
        content[args.tie_low] += 1
        for master in content:
            if master not in pins:
                raise ReportError(f"no LEF master {master}")
        used = read_used(args.used) if args.used else {}
        planted = plant(design.nets, args.fault, args.prefix, used) if args.fault else None
    except (OSError, ValueError, KeyError, IndexError, ReportError) as error:
        print(f"FAIL spare report: {error}")
        return 1
    try:
        return report(args, design, plan, sizes, classes, pins, site_width, content, used, planted)
    except (ValueError, KeyError, IndexError, TypeError, ReportError) as error:
        print(f"FAIL spare report: {error}")
        return 1


def report(args, design, plan, sizes, classes, pins, site_width, content, used, planted):
    unit = design.units
    findings = Findings()
    lines = [f"spare report of {args.def_path}"]
    if planted:
        lines.append(f"fault planted: {planted}")

    # spares and their groups
    name_pattern = re.compile(rf"^{re.escape(args.prefix)}(\d{{2,}})_([^_]+)_(\d+)$")
    spares = {}
    groups = defaultdict(list)
    for component in design.components:
        if not component.name.startswith(args.prefix):
            continue
        match = name_pattern.match(component.name)
        if not match:
            raise ReportError(f"cannot read the spare name {component.name}")
        if component.master.split("_")[0] != match.group(2):
            raise ReportError(f"{component.name} is a {component.master}, which its name does not give")
        if component.x is None:
            raise ReportError(f"{component.name} is not placed")
        width, height = size_of(component, sizes)
        spare = Spare(component, match.group(1), width, height)
        spares[spare.name] = spare
        groups[spare.group].append(spare)
    if not spares:
        raise ReportError(f"{args.def_path}: no spare cells (no instance named {args.prefix}*)")
    for name in used:
        if name not in spares:
            findings.fail("spare use", f"{name} is listed as used but is no spare of {args.def_path}")

    # pins of the spares, and the nets that reach a clock pin
    spare_pins = defaultdict(lambda: defaultdict(list))
    clock_nets = set()
    clock_ports = {pin.name for pin in design.pins if pin.use == "CLOCK" or pin.name in CLOCK_PORTS}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst in spares:
                spare_pins[inst][pin].append(net)
            elif pin.upper() == "CLK" or (inst == "PIN" and pin in clock_ports):
                clock_nets.add(net)

    def tie_net(group, kind):
        return f"{args.prefix}{group}_tie_{kind}"

    def describe(net, group):
        if net in (tie_net(group, "high"), tie_net(group, "low")):
            return net
        if net.startswith(args.prefix) and net.endswith(("_tie_high", "_tie_low")):
            return f"{net} of another group"
        return f"the {'clock' if net in clock_nets else 'design'} net {net}"

    # content and ties
    centres = {}
    for group, members in sorted(groups.items()):
        found = Counter(spare.master for spare in members)
        short = content - found
        if short:
            missing = ", ".join(f"{n} {m}" for m, n in sorted(short.items()))
            findings.fail("spare groups", f"group {group} lacks {missing}")
        centres[group] = (sum(s.component.x / unit + s.width / 2 for s in members) / len(members),
                          sum(s.component.y / unit + s.height / 2 for s in members) / len(members))

        names = {spare.name for spare in members}
        for kind, master, output in (("high", args.tie_high, "H"), ("low", args.tie_low, "L")):
            ties = [spare for spare in members if spare.master == master]
            net = tie_net(group, kind)
            if not ties:
                findings.fail("spare ties", f"group {group} has no {master}")
                continue
            if net not in design.nets:
                findings.fail("spare ties", f"group {group} has no net {net}")
                continue
            if ties[0].name not in used and (ties[0].name, output) not in design.nets[net]:
                findings.fail("spare ties", f"{net} is not driven by {ties[0].name} {output}")
            for inst, pin in design.nets[net]:
                if inst not in names:
                    where = f"the port {pin}" if inst == "PIN" else f"{inst} {pin}"
                    findings.fail("spare ties", f"{net} reaches {where}, outside group {group}")

    for spare in sorted(spares.values(), key=lambda s: s.name):
        if spare.name in used:
            continue
        master_pins = pins.get(spare.master)
        if master_pins is None:
            raise ReportError(f"no LEF pins for {spare.master}")
        connected = spare_pins.get(spare.name, {})
        for pin, nets in connected.items():
            if pin not in master_pins:
                findings.fail("spare ties", f"{spare.name} has no pin {pin}, which is on {nets[0]}")
        tie = spare.master in (args.tie_high, args.tie_low)
        sequential = master_pins.get("CLK", {}).get("direction") == "INPUT"
        high, low = tie_net(spare.group, "high"), tie_net(spare.group, "low")
        for pin, view in sorted(master_pins.items()):
            if view["use"] in SUPPLY:
                continue
            nets = connected.get(pin, [])
            if len(nets) > 1:
                findings.fail("spare ties", f"{spare.name} {pin} is on {len(nets)} nets")
            net = nets[0] if nets else None
            if tie:
                wanted = high if spare.master == args.tie_high else low
                if net != wanted:
                    place = describe(net, spare.group) if net else "open"
                    findings.fail("spare ties", f"{spare.name} {pin} is {place}, not on {wanted}")
            elif view["direction"] == "INPUT":
                wanted = (low,) if sequential else (high, low)
                if net is None:
                    findings.fail("spare ties", f"{spare.name} {pin} is open, not on a tie net of group {spare.group}")
                elif net not in wanted:
                    target = low if sequential else "its ties"
                    place = describe(net, spare.group)
                    findings.fail("spare ties", f"{spare.name} {pin} is on {place}, not on {target}")
            elif net is not None:
                findings.fail("spare ties", f"{spare.name} output {pin} drives {describe(net, spare.group)}")

    # placement: fixed, on a row, clear of the row's ends and its taps
    rows = defaultdict(list)
    for _, _, x, y, _, across, up in design.rows:
        if up != 1:
            raise ReportError(f"{args.def_path}: a row of {up} rows up, which is not read")
        rows[y].append((x, x + round(across * site_width * unit)))
    taps = defaultdict(list)
    for component in design.components:
        if component.master == args.tap and component.x is not None:
            taps[component.y].append((component.x, component.x + round(size_of(component, sizes)[0] * unit)))
    clearance = round(args.clearance_sites * site_width * unit)
    site = site_width * unit
    nearest_site = {}
    for spare in sorted(spares.values(), key=lambda s: s.name):
        component = spare.component
        if component.status != "FIXED":
            findings.fail("spare placement", f"{spare.name} is {component.status}, not FIXED")
        x0, x1 = component.x, component.x + round(spare.width * unit)
        row = [r for r in rows.get(component.y, []) if r[0] <= x0 and x1 <= r[1]]
        if not row:
            findings.fail("spare placement", f"{spare.name} at ({x0 / unit:.3f}, {component.y / unit:.3f}) "
                                             "is on no row")
            continue
        gaps = [x0 - row[0][0], row[0][1] - x1]
        gaps += [max(t0 - x1, x0 - t1) for t0, t1 in taps.get(component.y, []) if row[0][0] <= t0 < row[0][1]]
        gap = min(gaps)
        nearest_site[spare.group] = min(nearest_site.get(spare.group, gap), gap)
        if gap < clearance:
            findings.fail("spare placement", f"{spare.name} stands {gap / site:.0f} sites from a row end or tap, "
                                             f"fewer than {args.clearance_sites}")

    # group listing
    lines += ["", f"{'group':5s} {'region':7s} {'x um':>8s} {'y um':>8s} {'cells':>5s} {'clear':>5s} "
                  f"{'used':>4s}  content"]
    for group, members in sorted(groups.items()):
        found = Counter(spare.master for spare in members)
        if found == content:
            match = "as set"
        else:
            short = content - found
            extra = found - content
            match = " ".join([f"short {n} {m}" for m, n in sorted(short.items())] +
                             [f"extra {n} {m}" for m, n in sorted(extra.items())])
        x, y = centres[group]
        clear = f"{nearest_site[group] / site:.0f}" if group in nearest_site else "-"
        in_use = sum(1 for spare in members if spare.name in used)
        lines.append(f"{group:5s} {region_of(plan, x, y):7s} {x:8.2f} {y:8.2f} {len(members):5d} {clear:>5s} "
                     f"{in_use:4d}  {match}")
    lines.append(f"{len(groups)} groups, {len(spares)} spare cells; clear: fewest sites to a row end or tap")
    if used:
        lines += ["", f"{'used spare':28s} {'master':22s} serves"]
        for name, served in sorted(used.items()):
            master = spares[name].master if name in spares else "-"
            lines.append(f"{name:28s} {master:22s} {served}")

    # registers and the nearest groups
    ranks = args.ranks.split()
    if not ranks:
        findings.fail("spare reserve", "no rank given")
    registers = []
    for component in design.components:
        if not REGISTER.match(component.master) or component.name.startswith(args.prefix):
            continue
        if component.x is None:
            raise ReportError(f"register {component.name} is not placed")
        width, height = size_of(component, sizes)
        registers.append((component.name, component.x / unit + width / 2, component.y / unit + height / 2))
    if not registers:
        raise ReportError(f"{args.def_path}: no registers")
    points = list(centres.values())
    by_unit = defaultdict(list)
    far = []
    for name, x, y in registers:
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in points)
        by_unit[name.split(".")[0]].append(distance)
        if distance > args.cover + EPSILON:
            far.append((distance, name))
    for distance, name in sorted(far, reverse=True):
        findings.fail("spare cover", f"{name} is {distance:.1f} um from the nearest group, more than {args.cover:g} um")
    lines += ["", f"{'unit':18s} {'registers':>9s} {'largest um':>10s} {'mean um':>8s}"]
    for name, distances in sorted(by_unit.items()):
        lines.append(f"{name:18s} {len(distances):9d} {max(distances):10.1f} {sum(distances) / len(distances):8.1f}")
    farthest = max(max(distances) for distances in by_unit.values())
    lines.append(f"{'all':18s} {len(registers):9d} {farthest:10.1f}")

    lines += ["", f"{'rank':18s} {'registers':>9s} {'fewest groups':>13s}  within {args.reserve_distance:g} um of"]
    fewest_all = None
    for rank in ranks:
        members = [(name, x, y) for name, x, y in registers if name.startswith(rank + "_")]
        if not members:
            findings.fail("spare reserve", f"no register of the rank {rank}")
            lines.append(f"{rank:18s} {0:9d} {'-':>13s}")
            continue
        counts = []
        for name, x, y in members:
            count = sum(1 for gx, gy in points if math.hypot(x - gx, y - gy) <= args.reserve_distance + EPSILON)
            counts.append((count, name))
        fewest, worst = min(counts)
        fewest_all = fewest if fewest_all is None else min(fewest_all, fewest)
        lines.append(f"{rank:18s} {len(members):9d} {fewest:13d}  {worst}")
        if fewest < args.reserve_groups:
            short = sum(1 for count, _ in counts if count < args.reserve_groups)
            findings.fail("spare reserve", f"{rank}: {short} registers have fewer than {args.reserve_groups} groups "
                                           f"within {args.reserve_distance:g} um, {worst} has {fewest}")

    # cells, utilization and SLVT share with and without the spares
    halo = plan["halo"]
    grown = []
    cell_boxes = []
    logic = {True: Counter(), False: Counter()}
    for component in design.components:
        kind = classes.get(component.master, "")
        width, height = size_of(component, sizes)
        if kind.startswith("BLOCK"):
            x, y = component.x / unit, component.y / unit
            grown.append((x - halo, y - halo, x + width + halo, y + height + halo))
            continue
        is_spare = component.name in spares
        if not PHYSICAL.match(component.master):
            flavour = SUFFIX.search(component.master)
            if not flavour:
                raise ReportError(f"{component.name}: master {component.master} has no known Vt suffix")
            logic[True][FLAVOURS[flavour.group(1)]] += 1
            if not is_spare:
                logic[False][FLAVOURS[flavour.group(1)]] += 1
        if "SPACER" in kind or "DECAP" in kind or kind.startswith("CORE FEEDTHRU"):
            continue
        if component.x is None:
            raise ReportError(f"{component.name} is not placed")
        x, y = component.x / unit, component.y / unit
        cell_boxes.append(((x, y, x + width, y + height), is_spare))
    placeable = 0.0
    area = {True: 0.0, False: 0.0}
    for name in region_order(plan):
        box = plan["regions"][name]
        placeable += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, g) for g in grown)
        for cell, is_spare in cell_boxes:
            share = overlap(box, cell)
            area[True] += share
            if not is_spare:
                area[False] += share
    if placeable <= 0 or not sum(logic[False].values()):
        raise ReportError(f"{args.def_path}: no placeable area or no logic cells")
    lines += ["", f"{'':18s} {'with spares':>12s} {'without':>12s}"]
    lines.append(f"{'placed cells':18s} {sum(logic[True].values()):12d} {sum(logic[False].values()):12d}")
    lines.append(f"{'cell area um2':18s} {area[True]:12.1f} {area[False]:12.1f}")
    lines.append(f"{'utilization %':18s} {100 * area[True] / placeable:12.2f} {100 * area[False] / placeable:12.2f}")
    lines.append(f"{'SLVT share %':18s} {100 * logic[True]['SLVT'] / sum(logic[True].values()):12.2f} "
                 f"{100 * logic[False]['SLVT'] / sum(logic[False].values()):12.2f}")
    lines.append(f"placeable core {placeable:.1f} um2 by the plan's regions, taps counted in the area only")

    # verdicts
    lines.append("")
    exempt = " but for the used spares" if used else ""
    if args.used:
        lines += findings.lines("spare use", f"{len(used)} of {len(spares)} spares in use")
    lines += findings.lines("spare groups", f"{len(groups)} groups, each with its {sum(content.values())} cells")
    lines += findings.lines("spare ties", f"every spare input on its own group's tie net, every output open{exempt}")
    lines += findings.lines("spare placement", f"every spare FIXED, at least {args.clearance_sites} sites "
                                               "from row ends and taps")
    lines += findings.lines("spare cover", f"every register within {args.cover:g} um of a group, "
                                           f"farthest {farthest:.1f} um")
    lines += findings.lines("spare reserve", f"at least {fewest_all} groups within {args.reserve_distance:g} um "
                                             f"of every register of the {len(ranks)} ranks")
    failed = sum(len(found) for found in findings.failures.values())
    lines.append(f"spare report: {failed} failed" if failed else "spare report: passed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
