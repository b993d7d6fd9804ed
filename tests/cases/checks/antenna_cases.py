"""Writes three small layouts for the antenna check: one gate whose 100 um of Metal3 breaks the limit,
the same with a diode that joins the net only through Metal4, which leaves the Metal3 unguarded,
and the same with a diode that joins it through Metal3. The check must fail the first two and pass
the third.

usage: $PYTHON_EXE tests/cases/checks/antenna_cases.py OUT_DIR
"""
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the kit
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (1, 5, 6, 8, 19, 10, 29, 30, 49, 50)


def stack(shape, x, y):
    """Contact, Metal1, Via1, Metal2 and Via2 at x, y, up to Metal3."""
    shape(CONT, x, y, x + 0.16, y + 0.16)
    shape(METAL1, x - 0.07, y - 0.1, x + 0.23, y + 0.3)
    shape(VIA1, x - 0.01, y - 0.01, x + 0.18, y + 0.18)
    shape(METAL2, x - 0.12, y - 0.1, x + 0.28, y + 0.3)
    shape(VIA2, x - 0.01, y - 0.01, x + 0.18, y + 0.18)


def write(path, diode=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def shape(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    # a gate of 0.13 x 1.0 um, its poly led out over the field to a contact
    shape(ACTIV, 0, 0, 2.0, 1.0)
    shape(GATPOLY, 0.9, -0.5, 1.03, 3.0)
    stack(shape, 0.87, 2.3)
    # 100 um of Metal3: a ratio of about 310 against the limit of 200
    shape(METAL3, 0.75, 2.2, 100.75, 2.6)
    if diode:
        # an n diffusion of 1 um2 beyond the far end of the Metal3
        shape(ACTIV, 99.5, 5.0, 100.5, 6.0)
        stack(shape, 99.92, 5.42)
    if diode == "Metal3":
        shape(METAL3, 99.8, 2.2, 100.3, 5.8)
    elif diode == "Metal4":
        # the diode's own Metal3 island, bridged to the gate's Metal3 on Metal4
        shape(METAL3, 99.8, 5.3, 100.3, 5.8)
        shape(VIA3, 99.96, 5.46, 100.15, 5.65)
        shape(VIA3, 99.96, 2.31, 100.15, 2.5)
        shape(METAL4, 99.85, 2.2, 100.3, 5.8)
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "antenna_bad.gds")
write(out / "antenna_late_diode.gds", diode="Metal4")
write(out / "antenna_guarded.gds", diode="Metal3")
