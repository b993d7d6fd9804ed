#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[])
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    for macro in arguments.macro:
        lefs.append(os.path.join(srams, "lef", macro + ".lef"))
        gds_files.append(os.path.join(srams, "gds", macro + ".gds"))

    # The kit's layer map puts pins on datatype 2 and their labels on 25. LEF
    # paths are absolute, because a relative one counts from the DEF's folder
    # and a missed LEF loses every via with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.dbu = 0.001

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # cell views from the kit's GDS in place of their LEF outlines
    used = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            used.add(cell.name)
            cell.clear()
    for path in gds_files:
        layout.read(path)

    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[:5]}")

    # only the design's tree goes out
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)
    output.write(arguments.out)
    print(f"gds: {arguments.out}, {len(used)} cells from the kit's GDS")


if __name__ == "__main__":
    main()
