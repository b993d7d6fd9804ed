#!/usr/bin/env python3
"""Antenna check on the GDS, with the metal that a diffusion guards counted level by level.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) counts a gate as guarded
on every metal level once any diffusion, a driver's or a diode's, joins its net on any level. A net
whose driver joins only through Metal3 then passes with its Metal1 and Metal2 wire unguarded, and
so does the wiring inside a macro, which check_antennas in the flow does not see. This check runs a
copy of that deck, written at run time into the output folder, in which each metal level counts
towards the cumulative ratio unless a diffusion of over 0.16 um2 joins the gate through that level
or the levels below it, and every gate is held to the limit without a diode (Ant.b and Ant.d, a
ratio of 200 for metal). A marker fails the check.

usage: check_antennas.py --gds GDS --top CELL --out DIR [--def DEF --lef LEF] [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# In the copy: no gate counts as having a diode, the diffusion joins the per-level evaluation, and
# a level's area counts only while no diffusion of over 0.16 um2 has joined the gate.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]

LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    print(f"check_antennas: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _match: replacement, text)
        if count == 0:
            fail(f"the kit's deck has no line that matches {pattern}, so the strict copy can't be made")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        fail("the kit's deck does not set script_dir once")
    deck = out / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def macro_boxes(def_path, lef_path):
    """Boxes of the macros in the DEF, for naming the macro that holds a marked gate."""
    sizes = {}
    macro = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    boxes = []
    text = def_path.read_text()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    return boxes


def parse_report(report):
    """Marked gates: {(category, polygon): {value name: number}}."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} can't be read: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    for level in ("Metal1", "Metal3", "TopMetal2", "Via1"):
        rule = "Ant.b" if level.startswith(("Metal", "TopMetal")) else "Ant.d"
        if f"{rule}_{level}" not in categories:
            fail(f"report {report} has no category {rule}_{level}, so the deck did not run its rules")
    marks = []
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
                continue
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not found:
                fail(f"unparsed value {text!r} in a marker of {category}")
            values[found.group(1)] = float(found.group(2))
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        marks.append((category, polygon, values))
    return marks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, help="DEF of the layout, to name the macro of a marked gate")
    parser.add_argument("--lef", type=Path, help="macro LEF with the macros' sizes, with --def")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    # klayout reads relative paths from the deck's folder
    for name in ("gds", "out", "def_path", "lef"):
        if getattr(arguments, name) is not None:
            setattr(arguments, name, getattr(arguments, name).resolve())

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_deck = Path(kit) / DECK / "antenna.drc"
    for path in [kit_deck, arguments.gds] + ([arguments.def_path, arguments.lef] if arguments.def_path else []):
        if path is None or not path.is_file():
            fail(f"missing {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(kit_deck, arguments.out)
    report = arguments.out / "antenna.lyrdb"
    log = arguments.out / "antenna.log"
    if report.exists():
        report.unlink()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={arguments.threads}"]
    print("check_antennas: " + " ".join(command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"klayout can't run: {error}")
    (arguments.out / "klayout.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        fail(f"klayout exited with {result.returncode}")
    if not report.is_file():
        fail(f"klayout wrote no report {report}")

    boxes = macro_boxes(arguments.def_path, arguments.lef) if arguments.def_path else []
    gates = {}
    for category, polygon, values in parse_report(report):
        rule, _, level = category.partition("_")
        if rule not in ("Ant.b", "Ant.d") or level not in LEVELS:
            fail(f"marker of rule {category}, which the strict copy should not give")
        gate = gates.setdefault(polygon, {"levels": [], "values": values})
        gate["levels"].append(level)
    for polygon, gate in sorted(gates.items()):
        points = [tuple(map(float, point.split(","))) for point in polygon.strip("()").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        inside = next((name for name, x0, y0, x1, y1 in boxes if x0 <= x <= x1 and y0 <= y <= y1), None)
        first = next(level for level in LEVELS if level in gate["levels"])
        values = gate["values"]
        worst = max(value for name, value in values.items() if name.startswith("sum_") or name == "m1_ratio")
        where = f"in {inside}" if inside else "outside the macros"
        print(f"check_antennas: gate at ({x:.3f}, {y:.3f}) {where}: over the limit from {first} on, "
              f"cumulative metal ratio up to {worst:.0f} ({', '.join(gate['levels'])})")
    if gates:
        fail(f"{len(gates)} gates over the antenna limit in {arguments.gds}")
    print(f"check_antennas: PASS no gate over the antenna limit in {arguments.gds}")


if __name__ == "__main__":
    main()
