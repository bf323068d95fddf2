# ----------------------------------------------------------------
# long_gate_wire.py  Bad input of the antenna check
# ----------------------------------------------------------------
"""Usage: $PYTHON_EXE long_gate_wire.py OUT.gds

Writes a cell 'antenna_case' with one gate of 0.13 um2 whose poly joins a
Metal1 line of 60 um2 and a Metal2 line above it through one Via1, with no
diffusion on the net. The Metal1 ratio is about 460, over the kit's 200."""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # Gate, poly to a contact on field
    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.3, 0.565, 2.0)
    box(GATPOLY, 0.3, 1.6, 0.7, 2.0)
    box(CONT, 0.42, 1.72, 0.58, 1.88)

    # Long wires
    box(METAL1, 0.3, 1.6, 0.7, 2.0)
    box(METAL1, 0.35, 2.0, 0.65, 202.0)
    box(VIA1, 0.41, 201.5, 0.6, 201.69)
    box(METAL2, 0.3, 201.4, 0.7, 221.4)

    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1])
