"""Writes the bad input of make antenna-check-bad: two gates on the SG13G2 drawing layers.

Gate "bare" has 45 um2 of Metal1 on 0.13 um2 of gate, a ratio of 346 against the kit's 200, and no
diode. Gate "diode" has the same wire and a 1 um2 diffusion joined to it on Metal1. The strict antenna
check must mark the first gate on every metal level and leave the second alone.

Usage: $PYTHON_EXE tests/cases/antenna_case.py OUT.gds
Generated at check time; the GDS is not committed.
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, y, diode):
    box(cell, layout, ACTIV, 0.0, y, 2.0, y + 1.0)
    box(cell, layout, GATPOLY, 0.935, y - 0.3, 1.065, y + 1.3)
    box(cell, layout, GATPOLY, 0.8, y + 1.3, 1.2, y + 1.8)
    box(cell, layout, CONT, 0.92, y + 1.47, 1.08, y + 1.63)
    box(cell, layout, METAL1, 0.8, y + 1.4, 150.8, y + 1.7)
    if diode:
        box(cell, layout, ACTIV, 5.0, y + 1.05, 6.0, y + 2.05)
        box(cell, layout, CONT, 5.42, y + 1.47, 5.58, y + 1.63)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate(cell, layout, 0.0, diode=False)
    gate(cell, layout, 10.0, diode=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
