#!/usr/bin/env python3
"""Count the placed cells of a DEF by threshold voltage and hold the SLVT share to its limit."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import def_reader  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path, macros):
    design = def_reader.Def(path)
    if not design.components:
        raise ValueError(f"{path}: no components")
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macro_count = 0
    for component in design.components:
        if component.master in macros:
            macro_count += 1
            continue
        match = SUFFIX.search(component.master)
        if not match:
            raise ValueError(f"{component.name}: master {component.master} has no known Vt suffix")
        if PHYSICAL.match(component.master):
            physical += 1
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    return counts, physical, macro_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share, 0 to 1")
    parser.add_argument("--macro", action="append", default=["fakeram7_2048x39"])
    args = parser.parse_args()

    try:
        counts, physical, macro_count = count(args.def_path, set(args.macro))
    except (OSError, ValueError) as error:
        print(f"FAIL vt mix: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt mix: {args.def_path} has no logic cells")
        return 1

    print(f"{'vt':6s} {'cells':>8s} {'share %':>8s}")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{name:6s} {counts[name]:8d} {100 * counts[name] / total:8.2f}")
    print(f"{'all':6s} {total:8d}")
    print(f"taps and fill {physical}, macros {macro_count} (not counted)")
    share = counts["SLVT"] / total
    if share > args.slvt_max:
        print(f"FAIL vt mix: SLVT {100 * share:.2f}% of cells, limit {100 * args.slvt_max:.0f}%")
        return 1
    print(f"PASS vt mix: SLVT {100 * share:.2f}% of cells, limit {100 * args.slvt_max:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
