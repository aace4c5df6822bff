# Layouts for the cases of scripts/wide_space.py, written at test time
#
# Run: klayout -b -r tests/cases/wide_space/make_cases.py -rd out=FOLDER
#
# Each case is one top cell of TopMetal2 (134/0) boxes, in um:
#   wide_pair   two 10 um lines 4.0 um apart over 200 um (a marker)
#   one_wide    a 10 um line and a 4 um line 4.5 um apart over 60 um (a marker)
#   spaced      two 10 um lines 5.0 um apart over 200 um (no marker)
#   narrow      two 4 um lines 4.0 um apart over 200 um (no marker)
#   short_run   two 10 um lines 4.0 um apart over 50 um (no marker)
#   inductor    wide_pair inside an IND (27/0) region, and a box outside it
#               (no marker)
#   no_metal    a Metal1 box only (not read: no TopMetal2)
import os

import pya

CASES = {
    "wide_pair": [(0, 0, 200, 10), (0, 14, 200, 24)],
    "one_wide": [(0, 0, 60, 10), (0, 14.5, 60, 18.5)],
    "spaced": [(0, 0, 200, 10), (0, 15, 200, 25)],
    "narrow": [(0, 0, 200, 4), (0, 8, 200, 12)],
    "short_run": [(0, 0, 50, 10), (0, 14, 50, 24)],
    "inductor": [(0, 0, 200, 10), (0, 14, 200, 24), (300, 0, 310, 10)],
    "no_metal": [],
}

os.makedirs(out, exist_ok=True)  # noqa: F821, from -rd
for name, boxes in CASES.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(134, 0)
    for box in boxes:
        top.shapes(metal).insert(pya.DBox(*box))
    if name == "inductor":
        top.shapes(layout.layer(27, 0)).insert(pya.DBox(-10, -10, 210, 34))
    if name == "no_metal":
        top.shapes(layout.layer(8, 0)).insert(pya.DBox(0, 0, 10, 10))
    layout.write(os.path.join(out, f"{name}.gds"))  # noqa: F821
