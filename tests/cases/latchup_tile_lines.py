"""Writes a GDS of abutted substrate ties, bad and good, that cross the lines of a tiled check.

Each structure is an NMOS active with a p+ substrate tie abutted at one end and one contact in
the NMOS source next to the tie, as in latchup_far_tie.py. A bad one has a 10 um tie, whose far
end lies 10.3 um from the contact (LU.c1 allows 6 um); a good one has a 5 um tie (5.3 um). They
alternate along rows and columns over about 640 by 960 um, laid horizontally in the lower third
and upright above it, each row shifted by a third of the pitch, so that any tile line of a tiled
run at 200 um, wherever its origin lies, crosses some of each kind. A
tiled run of the latch-up rules must give exactly one LU.c1 marker for each bad structure and
none elsewhere; the count is printed. Usage: python latchup_tile_lines.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, PSD = (1, 0), (5, 0), (6, 0), (8, 0), (14, 0)
PITCH_X, PITCH_Y, ROWS, COLUMNS = 21.0, 4.0, 78, 30


def structure(cell, layout, tie, transform):
    """One NMOS (20 um long, from x = tie) with a tie of length tie before it, at transform."""
    shapes = [
        (ACTIV, 0.0, 0.0, tie + 10.0, 2.0),
        (PSD, -0.2, -0.2, tie, 2.2),
        (GATPOLY, tie + 5.0, -0.5, tie + 5.13, 2.5),
        (CONT, tie + 0.3, 0.92, tie + 0.46, 1.08),
        (METAL1, tie + 0.2, 0.8, tie + 0.56, 1.2),
    ]
    for layer, x1, y1, x2, y2 in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2).transformed(transform))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("latchup_tile_lines")
    bad = 0
    for half, rotation in ((0, 0), (1, 1)):
        for row in range(ROWS):
            for column in range(COLUMNS):
                tie = 10.0 if (row + column) % 2 == 0 else 5.0
                x = column * PITCH_X + (row % 3) * PITCH_X / 3
                y = row * PITCH_Y
                if rotation:
                    # upright, in the upper half: the row runs along y, the column along x
                    transform = db.DCplxTrans(1.0, 90.0, False, y + 2.0, x + 320.0)
                else:
                    transform = db.DCplxTrans(1.0, 0.0, False, x, y)
                structure(top, layout, tie, transform)
                bad += tie == 10.0
    layout.write(path)
    print(bad)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: latchup_tile_lines.py OUT.gds")
    main(sys.argv[1])
