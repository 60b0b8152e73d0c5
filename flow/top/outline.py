#!/usr/bin/env python3
"""Print the llc_slice die or core area from the bank abstract and the strip widths.

Arguments: die or core, bank LEF, west strip, east strip, column channel, middle channel,
columns, rows.
"""

import re
import sys

# Die edges on the placement site grid of the ASAP7 cells
SITE_WIDTH = 0.054
SITE_HEIGHT = 0.270

# The core, which holds the banks too, stays two rows and eight sites inside the die. A
# rail on the die's edge would lose its vias, since they would stick out of the die.
CORE_MARGIN_X = 8 * SITE_WIDTH
CORE_MARGIN_Y = 2 * SITE_HEIGHT


def bank_size(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"MACRO\s+llc_bank\b(.*?)END\s+llc_bank", text, re.S)
    if not macro:
        sys.exit(f"outline: no llc_bank macro in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def snap_up(value, step):
    return round(-(-round(value / step, 6) // 1) * step, 3)


def main():
    if len(sys.argv) != 9 or sys.argv[1] not in ("die", "core"):
        sys.exit(__doc__)
    width, height = bank_size(sys.argv[2])
    west, east, channel, middle = (float(value) for value in sys.argv[3:7])
    columns, rows = (int(value) for value in sys.argv[7:9])
    core_width = west + columns * width + (columns - 1) * channel + east
    core_height = rows * height + middle
    die_width = snap_up(core_width + 2 * CORE_MARGIN_X, SITE_WIDTH)
    die_height = snap_up(core_height + 2 * CORE_MARGIN_Y, SITE_HEIGHT)
    if sys.argv[1] == "die":
        print(f"0 0 {die_width} {die_height}")
    else:
        print(f"{CORE_MARGIN_X:.3f} {CORE_MARGIN_Y:.3f} {die_width - CORE_MARGIN_X:.3f} {die_height - CORE_MARGIN_Y:.3f}")


if __name__ == "__main__":
    main()
