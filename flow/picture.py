#!/usr/bin/env python3
import argparse
import os

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))

    # Cells are drawn as outlines only, so the picture shows macros, rows,
    # routing and the supply grid rather than transistors.
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")

    box = view.active_cellview().cell.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}, {arguments.width} x {height}")


if __name__ == "__main__":
    main()
