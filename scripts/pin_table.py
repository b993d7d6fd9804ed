#!/usr/bin/env python3
"""Write the pin and supply tables of the block's LEF abstract as reStructuredText."""

import argparse
import sys
from pathlib import Path

INTERFACES = [
    ("pix_", "pixel stream"),
    ("det_", "detection stream"),
    ("clk_", "clock"),
    ("rst_", "reset"),
    ("scan_", "scan"),
    ("test_mode", "scan"),
]

EDGES = {
    "west": "West edge, from south to north",
    "east": "East edge, from south to north",
    "south": "South edge, from west to east",
    "north": "North edge, from west to east",
}

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_abstract(path, design):
    if not path.is_file():
        fail(f"no abstract {path}; make views writes it")
    size = None
    pins = []
    pin = None
    layer = None
    inside = False
    obstruction = False
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"

        if not inside:
            if keyword == "MACRO" and words[1:2] == [design]:
                inside = True
            continue

        if obstruction:
            if keyword == "END":
                obstruction = False
            elif keyword not in ("LAYER", "RECT"):
                fail(f"{where}: unparsed obstruction line: {line.strip()}")
            continue

        if pin is None:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "END" and words[1:2] == [design]:
                finished = True
                break
            elif keyword not in MACRO_STATEMENTS:
                fail(f"{where}: unparsed line in macro {design}: {line.strip()}")
            continue

        # pin statements
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{where}: rectangle without a layer or with a mask in pin {pin['name']}")
            pin["shapes"].append((layer, *(float(word) for word in words[1:5])))
        elif keyword == "END" and len(words) == 1:
            layer = None
        elif keyword == "END" and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            continue
        else:
            fail(f"{where}: unparsed line in pin {pin['name']}: {line.strip()}")

    if not inside:
        fail(f"{path} holds no macro {design}")
    if not finished:
        fail(f"{path}: macro {design} has no END")
    if size is None:
        fail(f"{path}: macro {design} has no SIZE")
    if not pins:
        fail(f"{path}: macro {design} has no pins")
    return size, pins


def interface_of(name):
    for prefix, interface in INTERFACES:
        if name.startswith(prefix):
            return interface
    fail(f"pin {name} belongs to no known interface")


def edge_of(name, shape, size):
    width, height = size
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1) < 1e-6:
        edges.append(("west", (y1 + y2) / 2))
    if abs(x2 - width) < 1e-6:
        edges.append(("east", (y1 + y2) / 2))
    if abs(y1) < 1e-6:
        edges.append(("south", (x1 + x2) / 2))
    if abs(y2 - height) < 1e-6:
        edges.append(("north", (x1 + x2) / 2))
    if len(edges) != 1:
        fail(f"pin {name} at {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f} lies on {len(edges)} die edges, not one")
    return edges[0]


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def span(values):
    low = min(values)
    high = max(values)
    return f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"


def signal_tables(pins, size):
    placed = {edge: [] for edge in EDGES}
    sizes = set()
    for pin in pins:
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            fail(f"signal pin {pin['name']} has direction {pin['direction']}")
        shape = pin["shapes"][0]
        edge, position = edge_of(pin["name"], shape, size)
        _, x1, y1, x2, y2 = shape
        along, depth = (y2 - y1, x2 - x1) if edge in ("west", "east") else (x2 - x1, y2 - y1)
        sizes.add(f"{along:.2f} um along the edge and {depth:.2f} um deep")
        direction = "in" if pin["direction"] == "INPUT" else "out"
        placed[edge].append((position, pin["name"], direction, shape[0], interface_of(pin["name"])))

    lines = [
        f"The abstract gives a die of {size[0]:.2f} x {size[1]:.2f} um. A position is the centre of the pin",
        "along its edge, in um from the die's south-west corner. Every signal pin shape measures",
        " or ".join(sorted(sizes)) + ".",
        "",
    ]
    for edge, title in EDGES.items():
        rows = sorted(placed[edge], key=lambda row: (row[0], row[1]))
        if not rows:
            continue
        lines += [f"{title} ({len(rows)} pins):", ""]
        lines += table(
            ["Position (um)", "Pin", "Dir", "Layer", "Interface"],
            [[f"{position:.2f}", name, direction, layer, interface]
             for position, name, direction, layer, interface in rows])
        lines.append("")
    return lines


def supply_table(pins):
    rows = []
    for pin in pins:
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} lies on {len(layers)} layers")
        shapes = [shape[1:] for shape in pin["shapes"]]
        upright = [x2 - x1 < y2 - y1 for x1, y1, x2, y2 in shapes]
        if all(upright):
            widths = [x2 - x1 for x1, y1, x2, y2 in shapes]
            centres = sorted((x1 + x2) / 2 for x1, y1, x2, y2 in shapes)
            extent = (min(y1 for x1, y1, x2, y2 in shapes), max(y2 for x1, y1, x2, y2 in shapes))
            direction = "north-south"
        elif not any(upright):
            widths = [y2 - y1 for x1, y1, x2, y2 in shapes]
            centres = sorted((y1 + y2) / 2 for x1, y1, x2, y2 in shapes)
            extent = (min(x1 for x1, y1, x2, y2 in shapes), max(x2 for x1, y1, x2, y2 in shapes))
            direction = "east-west"
        else:
            fail(f"supply pin {pin['name']} mixes stripe directions")
        pitches = [second - first for first, second in zip(centres, centres[1:])] or [0.0]
        rows.append([
            pin["name"], pin["use"].lower(), layers.pop(), direction, str(len(shapes)), span(widths),
            span(pitches), f"{centres[0]:.2f} to {centres[-1]:.2f}", f"{extent[0]:.2f} to {extent[1]:.2f}",
        ])
    lines = [
        "Supply pins. Stripe centres are across the stripes and the extent along them, in um from the",
        "die's south-west corner.",
        "",
    ]
    lines += table(
        ["Net", "Use", "Layer", "Stripes run", "Stripes", "Width (um)", "Pitch (um)", "Centres", "Extent"],
        rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="LEF abstract of the block")
    parser.add_argument("--design", default="harmonium")
    parser.add_argument("--output", type=Path, help="reStructuredText file, else standard output")
    arguments = parser.parse_args()

    size, pins = read_abstract(arguments.abstract, arguments.design)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals:
        fail(f"{arguments.abstract}: no signal pin")
    if not supplies:
        fail(f"{arguments.abstract}: no supply pin")

    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {arguments.abstract}. Do not edit.",
        "",
    ]
    lines += signal_tables(signals, size)
    lines += supply_table(supplies)
    text = "\n".join(lines).rstrip() + "\n"

    if arguments.output:
        arguments.output.write_text(text)
        print(f"pin_table: {len(signals)} signal and {len(supplies)} supply pins written to {arguments.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
