#!/usr/bin/env python3
"""Top cell and merged macro layouts of a hand-off GDS."""

import argparse
import sys

import klayout.db as db


def drawn(layout, cell):
    """True when the cell or anything below it holds a shape."""
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        if any(not child.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            return True
    return False


def check(path, top_name, macros):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        return [f"top cells {' '.join(tops) or 'none'}, expected {top_name} alone"]
    top = layout.cell(top_name)
    if top.bbox().empty():
        return [f"{top_name} is empty"]

    faults = []
    for name, expected in macros.items():
        macro = layout.cell(name)
        if macro is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name
                     for _ in range(max(1, instance.size())))
        if placed != expected:
            faults.append(f"{placed} instances of {name} in {top_name}, expected {expected}")
        if not drawn(layout, macro):
            faults.append(f"{name} has no shapes: its layout was not merged")
    box = top.dbbox()
    print(f"gds_check: {path}: {top_name} {box.width():.3f} x {box.height():.3f} um, "
          f"{len(list(top.called_cells()))} cells below it")

    # The kit's SRAMs come as abstracts only, so their cells stay empty in every layout.
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).name not in macros and not drawn(layout, layout.cell(index)))
    if empty:
        print(f"gds_check: note: empty cells {' '.join(empty)}")
    return faults


def write_hollow(path, top_name, macros):
    """A slice layout whose macro cells are empty, as a merge that found no layout leaves it."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 866214, 345060))
    for name, count in macros.items():
        macro = layout.create_cell(name)
        for index in range(count):
            top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(200000 * index, 0))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=COUNT")
    parser.add_argument("--write-hollow", action="store_true")
    arguments = parser.parse_args()

    macros = {}
    for entry in arguments.macro:
        name, count = entry.split("=")
        macros[name] = int(count)

    if arguments.write_hollow:
        write_hollow(arguments.gds, arguments.top, macros)
        return 0

    faults = check(arguments.gds, arguments.top, macros)
    for fault in faults:
        print(f"gds_check: FAIL, {arguments.gds}: {fault}")
    if not faults:
        print(f"gds_check: {arguments.gds} PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_check: cannot run: {error}")
        sys.exit(2)
