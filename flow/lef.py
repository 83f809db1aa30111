"""Sizes and classes of cells, read from LEF files."""

import glob
import os
import re

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLASS = re.compile(r"^\s*CLASS\s+(.+?)\s*;")


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    continue
                if name is None:
                    continue
                match = SIZE.match(line)
                if match:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    continue
                match = CLASS.match(line)
                if match and name not in classes:
                    classes[name] = match.group(1)
    return sizes, classes


def platform_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram7_*.lef")))
    if not paths:
        raise SystemExit(f"no LEF found under {lef_dir}")
    return paths


SITE = re.compile(r"^\s*SITE\s+(\S+)")


def read_site(paths, wanted):
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = SITE.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name == wanted:
                    return float(match.group(1)), float(match.group(2))
                if line.strip().startswith("END"):
                    name = None
    raise SystemExit(f"site {wanted} not found")
