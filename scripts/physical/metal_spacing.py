"""Hold every gap on M1, M2 and M3 of a GDS to the kit's smallest spacing, over the whole die.

Usage: python3 scripts/physical/metal_spacing.py GDS REPORT [--top CELL] [--threads N]
"""

import argparse
import os
import sys
import traceback

import klayout.db as db

# Every M1, M2 and M3 spacing rule of the kit asks for 18 nm or more, whatever the lengths of
# the facing edges, so a gap below 18 nm breaks one of them. The flow's deck judges the 18 nm
# rule only where both edges are longer than 36 nm, and its rules for shorter edges leave out
# a gap between a short edge and a long one, so a wire end 14 nm from another wire passes it.
SPACING_NM = 18
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
DRAWN, PIN = 0, 251
LISTED = 50


class CannotRun(Exception):
    pass


lines = []
misses = []


def judge(passed, name, text):
    lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        misses.append(name)


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CannotRun(f"no cell {name} in the GDS")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"the GDS has {len(tops)} top cells, name one with --top")
    return tops[0]


# Drawn and pin shapes together, merged, so that shapes that touch read as one
def metal(layout, top, number, store):
    region = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region.merged()


def check_layer(layout, top, name, store):
    region = metal(layout, top, LAYERS[name], store)
    shapes = region.count()
    if shapes == 0:
        raise CannotRun(f"{name} ({LAYERS[name]}/{DRAWN}) holds no shape")
    gaps = region.space_check(round(SPACING_NM / 1000 / layout.dbu))
    places = sorted((pair.distance() * layout.dbu * 1000, pair.bbox().center().to_dtype(layout.dbu))
                    for pair in gaps.each())
    if not places:
        judge(True, name, f"no gap below {SPACING_NM} nm among {shapes} merged shapes")
        return
    first = places[0][1]
    count = f"{len(places)} gap" + ("s" if len(places) > 1 else "")
    judge(False, name, f"{count} below {SPACING_NM} nm, the smallest {places[0][0]:.1f} nm "
                       f"at ({first.x:.3f}, {first.y:.3f}) um")
    for distance, where in places[:LISTED]:
        lines.append(f"  {name} gap {distance:.1f} nm at ({where.x:.3f}, {where.y:.3f}) um")
    if len(places) > LISTED:
        lines.append(f"  {len(places) - LISTED} more on {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    status = 0
    try:
        if not os.path.isfile(args.gds):
            raise CannotRun(f"no GDS {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        top = top_cell(layout, args.top)
        lines.append(f"{top.name} in {args.gds}, whole die {top.dbbox()}")
        store = db.DeepShapeStore()
        store.threads = args.threads
        for name in LAYERS:
            check_layer(layout, top, name, store)
        if misses:
            status = 1
            lines.append(f"FAIL: gaps below {SPACING_NM} nm on {', '.join(misses)}")
        else:
            lines.append(f"PASS: no gap below {SPACING_NM} nm on {', '.join(LAYERS)}")
    except CannotRun as error:
        status = 2
        lines.append(f"FAIL: cannot run, {error}")
    except Exception:
        status = 2
        lines.append("FAIL: cannot run, the script stopped")
        lines.extend(traceback.format_exc().splitlines())

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


main()
