#!/usr/bin/env python3
"""Clip the merged layout around the shared edges of the back-to-back SRAM
pairs and run the kit's DRC deck on the clips."""
import argparse
import os
import subprocess

import klayout.db as db
import klayout.rdb as rdb

PAIRS = (("line_ram", "row_ram"), ("tree_ram0", "tree_ram1"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # macro boxes from the DEF's components, in microns
    units = 1000
    places = {}
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            for role in ("line_ram", "row_ram", "tree_ram0", "tree_ram1"):
                if line.lstrip().startswith(f"- ") and f".{role}.u_macro " in line.replace("\\", "") and ("FIXED" in line or "PLACED" in line):
                    fields = line.split()
                    point = fields.index("(")
                    places[role] = (int(fields[point + 1]) / units, int(fields[point + 2]) / units)
    if len(places) != 4:
        raise SystemExit(f"pair_edge_drc: found {sorted(places)} of the four paired macros")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    # the macro's outline from its LEF, since its NWell reaches past it
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                       "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
    with open(lef) as handle:
        size = next(line.split() for line in handle if line.strip().startswith("SIZE"))
    width, height = float(size[1]), float(size[3])
    results = {}
    for upper, lower in PAIRS:
        x = places[upper][0]
        edge_high = places[upper][1]
        edge_low = places[lower][1] + height
        box = db.DBox(x - arguments.margin, edge_low - arguments.margin,
                      x + width + arguments.margin, edge_high + arguments.margin)
        clip = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        name = f"{upper}_{lower}"
        layout.cell(clip).name = name
        target = db.Layout()
        target.dbu = layout.dbu
        target_cell = target.create_cell(name)
        target_cell.copy_tree(layout.cell(clip))
        path = os.path.join(arguments.out, f"{name}.gds")
        target.write(path)
        run_dir = os.path.join(arguments.out, name)
        deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
        # The deck exits with an error on any marker, and the clip's own
        # borders cut shapes, so markers are read back and only those that
        # touch the band along the shared edge count.
        subprocess.run([os.environ.get("PYTHON_EXE", "python3"), deck, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
                        f"--mp={arguments.threads}", "--no_density", "--run_mode=flat"],
                       stdout=open(os.path.join(arguments.out, f"{name}.log"), "w"), stderr=subprocess.STDOUT)
        band = db.DBox(x + 2.0, edge_low - 3.0, x + width - 2.0, edge_high + 3.0)
        markers = {}
        reports = [report for report in os.listdir(run_dir) if report.endswith(".lyrdb")]
        if not reports:
            raise SystemExit(f"pair_edge_drc: the deck wrote no report for {name}")
        for report in reports:
            database = rdb.ReportDatabase("")
            database.load(os.path.join(run_dir, report))
            for item in database.each_item():
                category = database.category_by_id(item.category_id()).name()
                for value in item.each_value():
                    if value.is_box():
                        shape = value.box()
                    elif value.is_polygon():
                        shape = value.polygon().bbox()
                    elif value.is_edge_pair():
                        shape = value.edge_pair().bbox()
                    elif value.is_edge():
                        shape = value.edge().bbox()
                    else:
                        continue
                    if shape.overlaps(band) or shape.inside(band):
                        markers[category] = markers.get(category, 0) + 1
                        break
        results[name] = (band, edge_high - edge_low, markers)

    for name, (box, gap, markers) in results.items():
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())) or "none"
        print(f"pair_edge_drc: {name} gap {gap:.3f} um, markers touching the band {box}: {listed}")


if __name__ == "__main__":
    main()
