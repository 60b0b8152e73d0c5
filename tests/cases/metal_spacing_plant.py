"""Plant a wire end 14 nm from the side of another wire, and two wires 14 nm apart, on M2 and M3.

Usage: python3 tests/cases/metal_spacing_plant.py IN_GDS OUT_GDS EXPECTED [--top CELL] [--gap-nm 14]
       python3 tests/cases/metal_spacing_plant.py --new OUT_GDS EXPECTED [--gap-nm 18]

EXPECTED receives the report line that each planted gap must give. With --new the pairs are
drawn alone in a small layout of their own, with two parallel wires beside them at the same gap.
"""

import argparse

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30}
WIDTH_UM = 0.018


def plant(layout, top, gap_um, left, bottom):
    expected = []
    for row, (name, number) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(number, 0))
        y = bottom + row * 1.0
        side = db.DBox(left, y, left + 0.4, y + WIDTH_UM)
        end = db.DBox(left + 0.1, y - gap_um - 0.2, left + 0.1 + WIDTH_UM, y - gap_um)
        parallel = db.DBox(left + 0.6, y, left + 1.0, y + WIDTH_UM)
        neighbour = db.DBox(left + 0.6, y + WIDTH_UM + gap_um, left + 1.0, y + 2 * WIDTH_UM + gap_um)
        for box in (side, end, parallel, neighbour):
            shapes.insert(box)
        for lower, upper in ((end, side), (parallel, neighbour)):
            where = db.DBox(lower.left, lower.top, lower.right, upper.bottom).center()
            expected.append(f"  {name} gap {gap_um * 1000:.1f} nm at ({where.x:.3f}, {where.y:.3f}) um")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--new", action="store_true")
    parser.add_argument("--top")
    parser.add_argument("--gap-nm", type=float, default=14.0)
    args = parser.parse_args()

    if args.new:
        out_gds, expected_path = args.paths
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell(args.top or "spacing_case")
        m1 = top.shapes(layout.layer(19, 0))
        m1.insert(db.DBox(0, 0, 0.4, WIDTH_UM))
        left, bottom = 0.0, 1.0
    else:
        in_gds, out_gds, expected_path = args.paths
        layout = db.Layout()
        layout.read(in_gds)
        top = layout.cell(args.top) if args.top else layout.top_cells()[0]
        if top is None:
            raise SystemExit(f"no cell {args.top} in {in_gds}")
        die = top.dbbox()
        left, bottom = die.left - 3.0, die.bottom + 1.0

    expected = plant(layout, top, args.gap_nm / 1000, left, bottom)
    layout.write(out_gds)
    with open(expected_path, "w") as handle:
        handle.write("\n".join(expected) + "\n")


main()
