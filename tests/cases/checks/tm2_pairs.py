# ----------------------------------------------------------------
# tm2_pairs.py  Draws TopMetal2 line pairs for the spacing check
# ----------------------------------------------------------------
"""Usage: $PYTHON_EXE tests/cases/checks/tm2_pairs.py OUTPUT.gds [good|bad]"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main(arguments):
    if len(arguments) != 2 or arguments[1] not in ("good", "bad"):
        print(__doc__)
        return 2
    path, kind = arguments

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pairs")
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    def line(left, bottom, right, top_edge):
        shapes.insert(db.DBox(left, bottom, right, top_edge))

    # Good pair: 6 um straps, 5 um apart, 200 um long
    line(0, 0, 200, 6)
    line(0, 11, 200, 17)

    # Narrow pair: 4 um lines 3 um apart, which the rule leaves to TM2.b
    line(0, 40, 200, 44)
    line(0, 47, 200, 51)

    # Short run: 6 um straps 4 um apart for 45 um only
    line(0, 80, 100, 86)
    line(55, 90, 200, 96)

    # Ring of 10 um with a strap 6 um inside it
    line(300, 0, 500, 10)
    line(300, 190, 500, 200)
    line(300, 0, 310, 200)
    line(490, 0, 500, 200)
    line(330, 16, 470, 22)

    if kind == "bad":
        # Bad pair: 6 um straps 4 um apart over 150 um
        line(0, 120, 200, 126)
        line(50, 130, 200, 136)

        # Strap 3 um below the ring's top side over 140 um
        line(330, 181, 470, 187)

    layout.write(path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
