#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map and merge the cells' own layouts."""

import argparse
import os
import sys

import klayout.db as db

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's reader options hold the layer map; its LEF paths count from the DEF's
    # folder, so the LEFs are named here with full paths
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    names = LEFS + [os.environ["FP_MACRO_MASTER"] + ".lef"]
    config.lef_files = [os.path.join(args.platform, "lef", name) for name in names]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # each standard cell takes its drawn layout from the library GDS; the SRAM has none and stays
    # as its LEF pins, and the DEF's vias come as cells of their own
    library = db.Layout()
    for name in CELL_GDS:
        library.read(os.path.join(args.platform, "gds", name))
    by_name = {cell.name: cell for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    merged, missing = 0, []
    for name in sorted(used):
        cell = layout.cell(name)
        source = by_name.get(name)
        if source is None:
            if not name.startswith(("fakeram", "VIA_")):
                missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        sys.exit(f"no layout for cells: {' '.join(missing[:20])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {merged} cells merged from the libraries")


if __name__ == "__main__":
    main()
