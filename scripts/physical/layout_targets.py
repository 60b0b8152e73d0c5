"""Hold one level's database to the utilization, channel, SLVT and hold-buffer targets.

Usage: openroad -python scripts/physical/layout_targets.py DATABASE REPORT --hold-limit PCT
       [--utilization] [--channels SETTINGS.mk]
"""

import argparse
import os
import re
import sys
import traceback

from openroad import Design, Tech

# The bank outline is derived at 52% utilization. We accept 50 to 56%, since repair and
# routing add more cell area than they remove.
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = (50.0, 56.0)

PLAIN_CHANNEL_LIMIT = 12.0

# SLVT is judged by cell count, and its area share is reported beside it
SLVT_LIMIT = 28.0
BANK_MASTER = "llc_bank"

# repair_timing -hold names every buffer that it inserts hold<N>
HOLD_NAME = re.compile(r"(?:^|/)hold\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
NOT_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CannotRun(Exception):
    pass


lines = []
misses = []


def judge(passed, name, text):
    lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        misses.append(name)


def area_of(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind):
    if name not in settings:
        raise CannotRun(f"no {name} in the top's settings")
    try:
        return kind(settings[name])
    except ValueError:
        raise CannotRun(f"{name} = {settings[name]} is not a number")


# Standard cells and their area
# Fill, decap and well taps are not cells here. The taps do count in the
# utilization, as in the sign-off placement figures.
def measure_cells(block, dbu):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            continue
        if NOT_CELLS.match(master.getName()):
            continue
        cells.append((inst, master, area_of(master, dbu)))
    if not cells:
        raise CannotRun("the database holds no standard cells")
    return cells


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise CannotRun("the core area is empty")
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master.getName()):
            continue
        if master.isBlock():
            macro_area += area_of(master, dbu)
        else:
            cell_area += area_of(master, dbu)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_BAND
    judge(low <= utilization <= high, "utilization",
          f"{utilization:.2f}% (target {UTILIZATION_TARGET:.0f}%, band {low:.0f} to {high:.0f}%), "
          f"cells with taps {cell_area:.1f} um2 and SRAMs {macro_area:.1f} um2 "
          f"over a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core")


def check_slvt(cells):
    count_by_vt = {}
    area_by_vt = {}
    for _, master, area in cells:
        match = VT_SUFFIX.search(master.getName())
        vt = match.group(1) if match else "other"
        count_by_vt[vt] = count_by_vt.get(vt, 0) + 1
        area_by_vt[vt] = area_by_vt.get(vt, 0.0) + area
    total_area = sum(area_by_vt.values())
    count_share = 100.0 * count_by_vt.get("SL", 0) / len(cells)
    area_share = 100.0 * area_by_vt.get("SL", 0.0) / total_area
    flavors = ", ".join(f"{vt} {count_by_vt[vt]}" for vt in sorted(count_by_vt))
    judge(count_share <= SLVT_LIMIT, "slvt",
          f"{count_by_vt.get('SL', 0)} of {len(cells)} standard cells, {count_share:.2f}% by count "
          f"(at most {SLVT_LIMIT:.0f}%), {area_share:.2f}% by area; cells by flavor: {flavors}")


def check_hold(cells, limit):
    cell_area = sum(area for _, _, area in cells)
    hold = [(inst, area) for inst, _, area in cells if HOLD_NAME.search(inst.getName())]
    hold_area = sum(area for _, area in hold)
    share = 100.0 * hold_area / cell_area
    judge(share < limit, "hold",
          f"{len(hold)} hold buffers (instances named hold<N>), {hold_area:.1f} of {cell_area:.1f} um2, "
          f"{share:.2f}% of the cell area (under {limit:g}%)")


# Channels between neighbouring banks
def gap_to_neighbour(bank, banks, axis):
    """Distance to the nearest bank east (axis x) or north (axis y) that faces this one."""
    box = bank.getBBox()
    gaps = []
    for other_bank in banks:
        if other_bank.getName() == bank.getName():
            continue
        other = other_bank.getBBox()
        if axis == "x":
            facing = other.yMin() < box.yMax() and box.yMin() < other.yMax()
            distance = other.xMin() - box.xMax()
        else:
            facing = other.xMin() < box.xMax() and box.xMin() < other.xMax()
            distance = other.yMin() - box.yMax()
        if facing and distance >= 0:
            gaps.append((distance, other_bank))
    return min(gaps, key=lambda gap: gap[0]) if gaps else None


def check_channels(block, dbu, settings_path):
    settings = read_settings(settings_path)
    column_plan = setting(settings, "TOP_COLUMN_CHANNEL", float)
    middle_plan = setting(settings, "TOP_MIDDLE_CHANNEL", float)
    rows = setting(settings, "TOP_BANK_ROWS", int)
    columns = setting(settings, "TOP_BANK_COLUMNS", int)
    row_height = block.getRows()[0].getSite().getHeight() / dbu if block.getRows() else 0.0

    judge(column_plan <= PLAIN_CHANNEL_LIMIT, "channel plan",
          f"TOP_COLUMN_CHANNEL is {column_plan:g} um (at most {PLAIN_CHANNEL_LIMIT:g}), "
          f"TOP_MIDDLE_CHANNEL {middle_plan:g} um")

    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    if len(banks) != rows * columns:
        judge(False, "channel banks", f"{len(banks)} {BANK_MASTER} instances, the plan has {rows} x {columns}")
        return
    if any(bank.getPlacementStatus() in ("NONE", "UNPLACED") for bank in banks):
        raise CannotRun("a bank instance is not placed")

    # The die is rounded up to whole rows and the middle channel takes the remainder, so it
    # may exceed its planned width by up to one row.
    limits = {"x": PLAIN_CHANNEL_LIMIT, "y": middle_plan + row_height}
    plans = {"x": column_plan, "y": middle_plan}
    names = {"x": "column", "y": "middle"}
    found = {"x": 0, "y": 0}
    for axis in ("x", "y"):
        for bank in sorted(banks, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin())):
            neighbour = gap_to_neighbour(bank, banks, axis)
            if neighbour is None:
                continue
            distance, other = neighbour
            width = distance / dbu
            found[axis] += 1
            pair = f"{bank.getName()} {other.getName()}".replace("\\", "")
            judge(width <= limits[axis] + 1e-6, f"channel {pair}",
                  f"{names[axis]} channel {width:.3f} um (at most {limits[axis]:.3f}, planned {plans[axis]:g})")
    expected = {"x": rows * (columns - 1), "y": columns * (rows - 1)}
    for axis in ("x", "y"):
        judge(found[axis] == expected[axis], f"channel count {names[axis]}",
              f"{found[axis]} {names[axis]} channels measured, {expected[axis]} planned")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("report")
    parser.add_argument("--hold-limit", type=float, required=True)
    parser.add_argument("--utilization", action="store_true")
    parser.add_argument("--channels", metavar="SETTINGS")
    args = parser.parse_args()

    status = 0
    try:
        if not os.path.isfile(args.database):
            raise CannotRun(f"no database {args.database}")
        if args.channels and not os.path.isfile(args.channels):
            raise CannotRun(f"no settings {args.channels}")
        tech = Tech()
        design = Design(tech)
        design.readDb(args.database)
        block = design.getBlock()
        if block is None:
            raise CannotRun(f"{args.database} holds no block")
        dbu = block.getDbUnitsPerMicron()
        lines.append(f"{block.getName()} in {args.database}")
        cells = measure_cells(block, dbu)
        if args.utilization:
            check_utilization(block, dbu)
        if args.channels:
            check_channels(block, dbu, args.channels)
        check_slvt(cells)
        check_hold(cells, args.hold_limit)
        if misses:
            status = 1
            lines.append(f"FAIL: {len(misses)} targets missed")
        else:
            lines.append("PASS: every target met")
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
    sys.stdout.flush()

    # openroad -python turns every sys.exit into status 1
    os._exit(status)


main()
