#!/usr/bin/env python3
import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_parser": ("parser", 0xEDC948),
    "u_pix_fifo": ("pixel FIFO", 0x76B7B2),
    "u_channel_unit": ("channel unit", 0x4E79A7),
    "u_filter_bank": ("filter bank", 0xF28E2B),
    "u_feature_store": ("feature store", 0x59A14F),
    "u_tree_engine": ("tree engine", 0xE15759),
    "u_det_queue": ("detection queue", 0xB07AA1),
}
CLOCK = ("clock tree", 0x222222)
REPAIR = ("repair buffers", 0x9C755F)
OTHER = ("other logic", 0xBBBBBB)
MACRO = ("SRAM", 0xE4E4E4)
PIN = ("pins", 0x000000)

CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_pad_|clock_split_|delaybuf_|sram_clock_)")
REPAIR_NAMES = re.compile(r"^(fanout|hold|wire|load_slew|detour_buffer_|max_cap|input|output|rebuffer|scan_en_buffer|test_mode_buffer)\d")
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap|antenna)")


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    components = {}
    pins = []
    nets = []
    section = None
    net = None
    pin = None
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
            elif section == "PINS":
                if re.match(r"\s*- ", line):
                    pin = {"name": line.split()[1], "signal": "USE SIGNAL" in line or "USE" not in line}
                    pins.append(pin)
                if "USE POWER" in line or "USE GROUND" in line:
                    pin["signal"] = False
                match = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and "rect" not in pin:
                    pin["rect"] = [int(value) for value in match.groups()]
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if re.match(r"\s*- ", line):
                    net = [line.split()[1].replace("\\", ""), []]
                    nets.append(net)
                if net is not None:
                    head = line.split(" + ")[0] if "+" in line else line
                    net[1].extend(member.replace("\\", "") for member in re.findall(r"\( (\S+) \S+ \)", head))
                    if "+" in line:
                        net = None
    return die, components, pins, nets


def unit_of(name):
    first = name.split(".")[0]
    return first if "." in name and first in UNITS else None


def classify(components, nets):
    # Registers, clock gates and macros keep their hierarchical names, but the
    # mapped logic is named _N_. Each unnamed cell takes the unit that most of
    # its nets and neighbours belong to, repeated until nothing changes.
    kinds = {}
    for name, (master, _, _, _) in components.items():
        if SKIPPED_MASTERS.match(master):
            continue
        if CLOCK_NAMES.match(name):
            kinds[name] = "clock"
        elif REPAIR_NAMES.match(name):
            kinds[name] = "repair"
        else:
            kinds[name] = "logic"
    units = {name: unit_of(name) for name in kinds if unit_of(name)}

    neighbours = collections.defaultdict(list)
    net_votes = collections.defaultdict(list)
    for name, members in nets:
        members = [member for member in members if kinds.get(member) in ("logic", "repair")]
        net_unit = unit_of(name)
        for member in members:
            if net_unit:
                net_votes[member].append(net_unit)
            neighbours[member].extend(other for other in members if other != member)

    open_cells = [name for name, kind in kinds.items() if kind != "clock" and name not in units]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(net_votes[name])
            votes.update(units[other] for other in neighbours[name] if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return kinds, units


def box(x, y, size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * 1000)), y + int(round(height * 1000)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in os.listdir(os.path.join(kit, "sg13g2_sram", "lef"))]
    sizes = master_sizes(lefs)
    die, components, pins, nets = read_def(arguments.def_file)
    kinds, units = classify(components, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    legend = [(unit, *UNITS[unit]) for unit in UNITS] + [("other", *OTHER), ("repair", *REPAIR), ("clock", *CLOCK), ("macro", *MACRO), ("pin", *PIN)]
    layers = {key: layout.layer(index, 0) for index, (key, _, _) in enumerate(legend)}
    labels = layout.layer(100, 0)
    outline = layout.layer(101, 0)

    # cells and macros
    # Unit cells are widened by 3 um and merged, so that each unit reads as an
    # area instead of a speckle of one-pixel cells. Clock and repair buffers
    # are drawn at their own size on top.
    counts = collections.Counter()
    regions = collections.defaultdict(db.Region)
    for name, kind in kinds.items():
        master, x, y, orientation = components[name]
        shape = box(x, y, sizes[master], orientation)
        if master.startswith("RM_"):
            key = "macro"
            label = db.Text(name.split(".")[-2], db.Trans(shape.center()))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(labels).insert(label)
        elif kind == "logic":
            key = units.get(name, "other")
        else:
            key = kind
        counts[key] += 1
        if key in ("clock", "repair", "macro"):
            top.shapes(layers[key]).insert(shape)
        else:
            regions[key].insert(shape.enlarged(3000, 3000))
    for key, region in regions.items():
        top.shapes(layers[key]).insert(region.merged())

    # pins
    # A pin is a fraction of a pixel, so it is marked by a square outside the
    # die on its own edge.
    marker = 16000
    for pin in pins:
        if not pin["signal"] or "at" not in pin:
            continue
        x, y, _ = pin["at"]
        if x <= die[0]:
            x -= marker // 2
        elif x >= die[2]:
            x += marker // 2
        if y <= die[1]:
            y -= marker // 2
        elif y >= die[3]:
            y += marker // 2
        top.shapes(layers["pin"]).insert(db.Box(x - marker // 2, y - marker // 2, x + marker // 2, y + marker // 2))

    # legend
    step = (die[2] - die[0]) // 4
    for index, (key, text, _) in enumerate(entry for entry in legend if counts[entry[0]] or entry[0] == "pin"):
        column, row = index % 4, index // 4
        x = die[0] + column * step + 20000
        y = die[1] - 110000 - row * 80000
        top.shapes(layers[key]).insert(db.Box(x, y, x + 50000, y + 50000))
        top.shapes(labels).insert(db.Text(text, db.Trans(x + 80000, y + 25000)))
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    styles = [(index, color, 0x555555 if key == "macro" else color, 0) for index, (key, _, color) in enumerate(legend)]
    styles += [(100, 0x000000, 0x000000, 1), (101, 0x555555, 0x555555, 1)]
    for index, fill, frame, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")

    frame = top.dbbox().enlarged(10, 10)
    image_height = int(arguments.width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image_with_options(arguments.out, arguments.width, image_height, 0, 2, 0, frame, False)
    print(f"picture: {arguments.out}, {arguments.width} x {image_height}, " + ", ".join(f"{key} {count}" for key, count in counts.items()))


if __name__ == "__main__":
    main()
