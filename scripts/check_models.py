#!/usr/bin/env python3
"""Hold the block's timing models to the RTL's ports and to the routed block's own timing."""

import argparse
import re
import sys

from check_abstract import rtl_ports

COMPARED = ("setup", "hold", "output_max", "output_min", "insertion_min", "insertion_max")
CLOCKS = ("clk", "ring_clk")
UNTIMED = ("scan_en", "test_mode")
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def clock_of(port):
    if port in RESETS:
        return RESETS[port]
    if port.startswith("ring_") or port in ("scan_in[15]", "scan_out[15]"):
        return "ring_clk"
    return "clk"


def read_liberty(path, top):
    """Pins of the cell with their direction and the (related pin, timing type) of each arc."""
    pins = {}
    stack = []
    timing = None
    for line in open(path):
        line = line.split("/*")[0]
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind in ("pin", "bus") and len(stack) > 1 and stack[1] == ("cell", top):
                pins.setdefault(name, {"direction": None, "arcs": set(), "bus": kind == "bus"})
            if kind == "timing":
                timing = {"related_pin": None, "timing_type": "combinational"}
            continue
        if "}" in line:
            if stack and stack[-1][0] == "timing" and timing is not None:
                owner = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                if owner in pins:
                    pins[owner]["arcs"].add((timing["related_pin"], timing["timing_type"]))
                timing = None
            if stack:
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        if timing is not None and stack[-1][0] == "timing" and key in timing:
            timing[key] = value.strip()
        elif key == "direction" and stack[-1][0] in ("pin", "bus") and stack[-1][1] in pins:
            pins[stack[-1][1]]["direction"] = value.strip().upper()
    for name, pin in pins.items():
        if pin["bus"]:
            for bit in (bit for bit in pins if bit.startswith(name + "[")):
                pins[bit]["direction"] = pins[bit]["direction"] or pin["direction"]
    if not pins:
        raise SystemExit(f"FAIL {path} holds no cell {top} with pins")
    return {name: pin for name, pin in pins.items() if not pin["bus"]}


def check_arcs(corner, pins, ports):
    failures = []
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{corner}: {name} is not in the model")
            continue
        if pin["direction"] != direction:
            failures.append(f"{corner}: {name} is {pin['direction']} in the model, {direction} in the RTL")
        if name in UNTIMED:
            continue
        clock = clock_of(name)
        needed = []
        if name in CLOCKS:
            needed = [(None, "min_clock_tree_path"), (None, "max_clock_tree_path")]
        elif name in RESETS:
            needed = [(clock, "setup_rising")]
        elif direction == "INPUT":
            needed = [(clock, "setup_rising"), (clock, "hold_rising")]
        else:
            needed = [(clock, "rising_edge")]
        for arc in needed:
            if arc not in pin["arcs"]:
                failures.append(f"{corner}: {name} has no {arc[1]} arc" + (f" to {arc[0]}" if arc[0] else ""))
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{corner}: {name} is in the model but not in the RTL")
    return failures


def read_rows(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("quantity\t"):
            continue
        quantity, name, clock, value = line.rstrip("\n").split("\t")
        rows[(quantity, name)] = (clock, float(value))
    if not rows:
        raise SystemExit(f"FAIL {path} holds no figure")
    return rows


def compare(corner, reference, model, tolerance, report):
    failures = []
    for key in sorted(key for key in set(reference) | set(model) if key[0] in COMPARED):
        if key not in model:
            failures.append(f"{corner}: {key[0]} of {key[1]} is not in the model's figures")
            continue
        if key not in reference:
            failures.append(f"{corner}: {key[0]} of {key[1]} is not in the routed block's figures")
            continue
        block, view = reference[key][1], model[key][1]
        report.append(f"{corner}\t{key[0]}\t{key[1]}\t{block:.2f}\t{view:.2f}\t{view - block:+.2f}")
        if abs(view - block) > tolerance:
            failures.append(f"{corner}: {key[0]} of {key[1]} is {view:.2f} ps in the model and "
                            f"{block:.2f} ps in the routed block, more than {tolerance} ps apart")
    return failures


def pairs(values, option):
    result = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"{option} takes CORNER=PATH, not {value}")
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="CORNER=model.lib")
    parser.add_argument("--reference", action="append", required=True, help="CORNER=figures of the routed block")
    parser.add_argument("--model", action="append", required=True, help="CORNER=figures of the model")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    libs = pairs(args.lib, "--lib")
    references = pairs(args.reference, "--reference")
    models = pairs(args.model, "--model")
    ports = rtl_ports(args.rtl, args.top)
    failures = []
    report = ["corner\tquantity\tname\tblock_ps\tmodel_ps\tdifference_ps"]

    pins = {}
    for corner, path in sorted(libs.items()):
        pins[corner] = read_liberty(path, args.top)
        failures += check_arcs(corner, pins[corner], ports)
    directions = {corner: {name: pin["direction"] for name, pin in found.items()} for corner, found in pins.items()}
    if len(set(map(str, directions.values()))) > 1:
        failures.append("the models of " + " and ".join(sorted(directions)) + " differ in their ports")

    figures = {}
    for corner in sorted(set(references) | set(models)):
        if corner not in references or corner not in models:
            failures.append(f"{corner}: figures of the routed block or of the model are missing")
            continue
        figures[corner] = read_rows(models[corner])
        failures += compare(corner, read_rows(references[corner]), figures[corner], args.tolerance, report)

    if "SS" in figures and "FF" in figures:
        for key, (clock, slow) in sorted(figures["SS"].items()):
            fast = figures["FF"].get(key, (clock, None))[1]
            if key[0] == "output_max" and (fast is None or fast >= slow):
                failures.append(f"the FF model is not faster than the SS model at {key[1]}")

    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    worst = max(abs(float(line.split("\t")[5])) for line in report[1:])
    print(f"models pass: {len(ports)} ports at {', '.join(sorted(libs))}, {len(report) - 1} figures within "
          f"{args.tolerance} ps of the routed block (largest difference {worst:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
