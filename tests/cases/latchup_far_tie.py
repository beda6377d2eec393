"""Writes a small GDS that breaks the kit's latch-up rule LU.c1, or with 'nwell' LU.c.

An NMOS source in the substrate abuts a p+ substrate tie that has no contact of its own; the
source's only contact lies 10.3 um from the tie's far end, beyond the 6 um that the rule
allows. The extra-rule check must report LU.c1 on it. With 'nwell', its twin in an NWell: a PMOS
source abuts an n+ NWell tie in the same places, and the check must report LU.c (top cell
latchup_far_ntie). Usage: python latchup_far_tie.py OUT.gds [nwell]
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, PSD, NWELL = (1, 0), (5, 0), (6, 0), (8, 0), (14, 0), (31, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def main(path, nwell):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("latchup_far_ntie" if nwell else "latchup_far_tie")
    box(top, layout, ACTIV, 0.0, 0.0, 20.0, 2.0)         # tie (0..10) and transistor active (10..20)
    if nwell:
        box(top, layout, NWELL, -3.0, -3.0, 23.0, 5.0)   # the well round both
        box(top, layout, PSD, 10.0, -0.2, 20.2, 2.2)     # p+ implant over the PMOS only
    else:
        box(top, layout, PSD, -0.2, -0.2, 10.0, 2.2)     # p+ implant over the tie only
    box(top, layout, GATPOLY, 15.0, -0.5, 15.13, 2.5)    # the gate, 4.7 um from the abutment
    box(top, layout, CONT, 10.3, 0.92, 10.46, 1.08)      # the source's contact, next to the tie
    box(top, layout, METAL1, 10.2, 0.8, 10.56, 1.2)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["nwell"]):
        sys.exit("usage: latchup_far_tie.py OUT.gds [nwell]")
    main(sys.argv[1], sys.argv[2:] == ["nwell"])
