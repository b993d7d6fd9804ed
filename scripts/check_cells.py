#!/usr/bin/env python3
"""Fail on any cell master outside the automotive list in a Verilog netlist or a GDS."""

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter",
    "localparam", "supply0", "supply1", "tri", "wand", "wor", "generate", "endgenerate",
    "always", "initial", "function", "endfunction", "task", "endtask", "specify", "endspecify",
    "defparam", "genvar", "integer", "real", "time", "begin", "end", "if", "else", "for", "case",
    "endcase", "default",
}


def read_list(path):
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}


def netlist_masters(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+\\?([\w$]+)", text))
    masters = {}
    for statement in text.split(";"):
        match = re.match(r"\s*\\?([\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master in modules:
            continue
        masters.setdefault(master, []).append(match.group(2))
    return masters


def gds_masters(path, macros):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    skipped = set()
    for cell in layout.each_cell():
        if cell.name in macros:
            skipped.add(cell.cell_index())
            skipped.update(cell.called_cells())
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() in skipped and cell.name not in macros:
            continue
        name = re.sub(r"\$\d+$", "", cell.name)
        users = [layout.cell(index).name for index in cell.each_parent_cell()]
        masters.setdefault(name, []).extend(users or ["(top)"])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) or layouts (.gds)")
    parser.add_argument("--cells", default="build/cells", type=Path,
                        help="folder with allowed.txt and banned.txt from cell_list.py")
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_1P_512x64_c2_bm_bist"],
                        help="hard macro allowed in the design")
    arguments = parser.parse_args()

    allowed = read_list(arguments.cells / "allowed.txt")
    banned = read_list(arguments.cells / "banned.txt")
    if not allowed or not banned:
        sys.exit("check_cells: empty cell list, run scripts/cell_list.py first")
    macros = set(arguments.macro)

    failures = 0
    for path in arguments.files:
        if not path.is_file():
            print(f"check_cells: FAIL {path}: no such file")
            failures += 1
            continue
        if path.suffix.lower() in (".gds", ".gds2", ".gdsii"):
            masters = gds_masters(path, macros)
            layout = True
        else:
            masters = netlist_masters(path)
            layout = False
        if not masters:
            print(f"check_cells: FAIL {path}: no cell found")
            failures += 1
            continue

        bad = {}
        for master, users in sorted(masters.items()):
            if master in banned:
                bad[master] = ("banned", users)
            elif master.startswith("sg13g2_") and master not in allowed:
                bad[master] = ("not in the kit's list", users)
            elif not layout and master not in allowed and master not in macros:
                bad[master] = ("unknown master", users)

        counted = sum(len(users) for master, users in masters.items() if master in allowed)
        kind = "cell definitions" if layout else "instances"
        if bad:
            failures += 1
            for master, (reason, users) in bad.items():
                shown = ", ".join(users[:3]) + (f" and {len(users) - 3} more" if len(users) > 3 else "")
                print(f"check_cells: FAIL {path}: {master} ({reason}), {len(users)} used: {shown}")
        else:
            print(f"check_cells: PASS {path}: {len(masters)} masters, {counted} allowed {kind}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
