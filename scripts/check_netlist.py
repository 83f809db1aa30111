#!/usr/bin/env python3
"""Hold the ports of the block's netlist to those of the RTL: names, directions and widths."""

import argparse
import re
import sys

from check_abstract import rtl_ports

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$\\.\[\]]+)\s*;")


def netlist_ports(path, top):
    text = open(path).read()
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise SystemExit(f"FAIL module {top} not found in {path}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    declared = set()
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return listed, declared, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    expected = rtl_ports(args.rtl, args.top)
    listed, declared, found = netlist_ports(args.netlist, args.top)
    failures = []
    for name in sorted(set(listed) ^ declared):
        failures.append(f"{name}: listed or declared in the netlist's header, not both")
    for name, direction in sorted(expected.items()):
        if name not in found:
            failures.append(f"{name}: not a port of the netlist")
        elif found[name] != direction:
            failures.append(f"{name}: {found[name]} in the netlist, {direction} in the RTL")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"{name}: a port of the netlist but not of the RTL")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"netlist of {args.top} passes: {len(listed)} ports, {len(found)} bits with the RTL's directions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
