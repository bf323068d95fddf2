# ----------------------------------------------------------------
# tm2_spacing.py  Wide TopMetal2 spacing over long parallel runs
# ----------------------------------------------------------------
"""Usage: $PYTHON_EXE checks/tm2_spacing.py LAYOUT.gds [TOP_CELL]"""

import os
import sys

import klayout.db as db

# ----------------------------------------------------------------
# Rule TM2.bR of the kit
# ----------------------------------------------------------------
# Lines wider than 5 um keep 5 um to any TopMetal2 where the parallel run
# exceeds 50 um. The kit leaves inductor regions out.
TOPMETAL2   = (134, 0)
INDUCTOR    = (27, 0)
WIDE_UM     = 5.0
SPACE_UM    = 5.0
RUN_UM      = 50.0
SHOWN       = 20


def fail(message):
    print(f"tm2_spacing: FAIL, {message}")
    sys.exit(1)


def main(arguments):
    if len(arguments) not in (1, 2):
        print(__doc__)
        return 2
    path = arguments[0]
    if not os.path.isfile(path):
        fail(f"missing input {path}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")

    # Top cell
    if len(arguments) == 2:
        top = layout.cell(arguments[1])
        if top is None:
            fail(f"{path} has no cell {arguments[1]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one")
        top = tops[0]

    dbu = layout.dbu
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail(f"{path} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    metal = db.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 shape")

    inductor_index = layout.find_layer(*INDUCTOR)
    checked = metal
    if inductor_index is not None:
        checked = metal - db.Region(top.begin_shapes_rec(inductor_index))

    # Wide parts and their spacing
    # Shrinking by half the width and growing back keeps only the parts of a
    # line that are wider than 5 um, so a ring or a strap counts wherever it is wide.
    half = round(WIDE_UM / 2 / dbu)
    wide = checked.sized(-half).sized(half)

    # Shielding stays off: with it, the wide copy of each line hides that
    # line from its neighbours and nothing is found. Two wide lines give the
    # same place twice, which is counted once.
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian,
                                   None, round(RUN_UM / dbu) + 1, None, False)
    places = {}
    for pair in pairs.each():
        ends = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        places.setdefault(tuple(ends), pair)

    for pair in list(places.values())[:SHOWN]:
        box = pair.bbox()
        print(f"TM2.bR at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um,"
              f" space {pair.distance() * dbu:.3f} um")
    count = len(places)
    summary = (f"{count} TM2.bR violations in {top.name} ({metal.count()} TopMetal2 shapes,"
               f" {wide.count()} wider than {WIDE_UM:g} um)")
    if count:
        fail(summary)
    print(f"tm2_spacing: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
