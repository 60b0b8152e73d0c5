"""Cell count and area of a bank database, by kind and threshold voltage."""

import collections
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

counts = collections.Counter()
areas = collections.Counter()
flavors = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / microns**2
    if master.isBlock():
        kind = "SRAM"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("DFF", "SDF")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "clock gate"
    elif name.startswith(("BUF", "INV")):
        kind = "buffer or inverter"
    else:
        kind = "logic"
    counts[kind] += 1
    areas[kind] += area
    flavor = re.search(r"_ASAP7_75t_(\w+)$", name)
    if flavor and kind != "tap":
        flavors[flavor.group(1)] += 1

cells = sum(count for kind, count in counts.items() if kind not in ("SRAM", "tap"))
cell_area = sum(area for kind, area in areas.items() if kind not in ("SRAM", "tap"))
print(f"{'kind':20} {'count':>8} {'area um2':>10}")
for kind in sorted(counts):
    print(f"{kind:20} {counts[kind]:8d} {areas[kind]:10.1f}")
print(f"{'standard cells':20} {cells:8d} {cell_area:10.1f}")
for flavor in ("L", "R", "SL"):
    share = 100 * flavors[flavor] / max(cells, 1)
    print(f"{flavor + 'VT cells':20} {flavors[flavor]:8d} {share:9.1f}%")
