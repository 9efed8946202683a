# Bad and good inputs for the antenna check: $PYTHON_EXE tests/cases/antenna_plate.py OUT_DIR
# One NMOS gate of 0.13 x 0.50 um joins a 10 x 10 um Metal2 plate through its
# poly contact, Metal1 and one via, a ratio of about 1,540 against 200. The
# good cell adds a 2 x 2 um n+ diode on the gate's Metal1. The late cell joins
# the same diode only through Metal3, so the plate is etched before the diode
# protects it: bad for this check, which the kit's own deck passes.
import os
import sys

import klayout.db as db

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


for name, diode in (("antenna_plate_bad", None), ("antenna_plate_good", "Metal1"), ("antenna_plate_late", "Metal3")):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_plate")

    # Transistor with its gate poly run out to a contact on field oxide
    box(top, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(top, GATPOLY, 0.435, -0.2, 0.565, 1.4)
    box(top, GATPOLY, 0.35, 1.0, 0.65, 1.4)
    box(top, CONT, 0.41, 1.11, 0.57, 1.27)
    box(top, METAL1, 0.3, 1.0, 3.0, 1.4)
    box(top, VIA1, 2.5, 1.1, 2.7, 1.3)

    # Plate
    box(top, METAL2, 2.0, 1.0, 12.0, 11.0)

    if diode:
        box(top, ACTIV, 4.0, -3.0, 6.0, -1.0)
        box(top, CONT, 4.9, -2.1, 5.06, -1.94)
    if diode == "Metal1":
        box(top, METAL1, 2.5, -2.3, 5.3, -1.7)
        box(top, METAL1, 2.5, -2.3, 2.9, 1.4)
    if diode == "Metal3":
        box(top, METAL1, 4.7, -2.3, 5.3, -1.7)
        box(top, VIA1, 4.9, -2.1, 5.1, -1.9)
        box(top, METAL2, 4.7, -2.3, 5.3, -1.7)
        box(top, VIA2, 4.9, -2.1, 5.1, -1.9)
        box(top, METAL3, 4.7, -2.3, 5.3, 2.3)
        box(top, VIA2, 4.9, 2.0, 5.1, 2.2)

    layout.write(os.path.join(out_dir, name + ".gds"))
    print(os.path.join(out_dir, name + ".gds"))
