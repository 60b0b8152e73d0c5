"""Hold a placed llc_bank database and its flow settings to the floorplan and scan targets.

Usage: openroad -python scripts/check_floorplan.py PLACED.odb SETTINGS.mk
"""

import re
import sys

from openroad import Design, Tech

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
TOP_LAYER = "M6"
SOUTH_PORTS = ("md_req_", "md_rsp_", "clk", "rst_n", "scan_")
CHAIN_PREFIXES = {"cmd_in_": "cmd_out_", "ret_in_": "ret_out_"}


def read_settings(path):
    """Plain assignments of a makefile; values that refer to other variables stay as written."""
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(value):
    return value / MICRONS


def overlaps(box, low_x, low_y, high_x, high_y):
    return box.xMin() < high_x and low_x < box.xMax() and box.yMin() < high_y and low_y < box.yMax()


def pin_box(bterm):
    bpins = bterm.getBPins()
    if not bpins or bpins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    return bpins[0].getBoxes()[0]


def edge_of(box, die):
    sides = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


failures = []


def fail(message):
    failures.append(message)


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python check_floorplan.py PLACED.odb SETTINGS.mk")
database_path, settings_path = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
MICRONS = block.getDbUnitsPerMicron()
settings = read_settings(settings_path)
die = block.getDieArea()
core = block.getCoreArea()
top_level = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()

srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
if len(srams) != 10:
    fail(f"expected 10 SRAMs, found {len(srams)}")

# Utilization of cells and SRAMs over the core
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy())
print(f"utilization {utilization:.1f}% of a {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um core")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"utilization {utilization:.1f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")

# Settings
for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MAX_ROUTING_LAYER"):
    if name not in settings:
        fail(f"settings: {name} is not set")
if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
    fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * MICRONS)
halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * MICRONS)

# SRAM orientation: read data pins toward the logic strip (south)
for sram in srams:
    orient = sram.getOrient()
    if orient not in ("R0", "MY"):
        fail(f"SRAM {sram.getName()} is {orient}; only R0 and MY keep its read data south")
    read_y = [term.getBBox().yMin() for term in sram.getITerms() if term.getMTerm().getName().startswith("rd_out")]
    write_y = [term.getBBox().yMin() for term in sram.getITerms() if term.getMTerm().getName().startswith("wd_in")]
    if read_y and write_y and max(read_y) > min(write_y):
        fail(f"SRAM {sram.getName()}: read data pins are not below the write data pins")

# Keep-outs: the SRAM row on the north edge, no row within its halo, and a
# placement blockage over the halo and the pin channels. Cells are judged once
# they sit on rows; after global placement the legaliser still has to move
# the few that the placer left over the blockage.
strip_top = min((sram.getBBox().yMin() for sram in srams), default=core.yMax()) - halo_y
row_top = max((sram.getBBox().yMax() for sram in srams), default=core.yMax())
if core.yMax() - row_top >= block.getRows()[0].getSite().getHeight():
    fail("the SRAM row leaves a row free above it, off the north edge")
row_height = block.getRows()[0].getSite().getHeight()
legal = all((cell.getBBox().yMin() - core.yMin()) % row_height == 0 for cell in cells if cell.isPlaced())
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for sram in srams:
    box = sram.getBBox()
    low_x, low_y = box.xMin() - halo_x, box.yMin() - halo_y
    high_x, high_y = box.xMax() + halo_x, box.yMax() + halo_y
    if not any(b.xMin() <= max(low_x, core.xMin()) and b.yMin() <= low_y and b.xMax() >= min(high_x, core.xMax())
               and b.yMax() >= min(high_y, core.yMax()) for b in blockages):
        fail(f"no placement blockage covers the halo of {sram.getName()}")
    for row in block.getRows():
        if overlaps(row.getBBox(), low_x, low_y, high_x, high_y):
            fail(f"row {row.getName()} runs into the halo of {sram.getName()}")
            break
    for cell in cells if legal else []:
        if cell.isPlaced() and overlaps(cell.getBBox(), low_x, low_y, high_x, high_y):
            fail(f"cell {cell.getName()} lies in the halo of {sram.getName()}")
            break
if not legal:
    print("cells are not legalised yet, so only rows and blockages are held to the halos")

# Pin channels between SRAMs carry no rows, which would be too short for taps
edges = sorted({(sram.getBBox().xMin(), sram.getBBox().xMax()) for sram in srams})
channels = [right[0] - left[1] for left, right in zip(edges, edges[1:]) if right[0] > left[1]]
if channels and 2 * halo_x < max(channels):
    fail(f"settings: MACRO_ROWS_HALO_X of {microns(halo_x)} um leaves rows in pin channels "
         f"of up to {microns(max(channels)):.2f} um")

# Pin sides
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
middle = (die.xMin() + die.xMax()) / 2
for name, bterm in sorted(ports.items()):
    box = pin_box(bterm)
    if box is None:
        fail(f"pin {name} is not placed")
        continue
    layer = box.getTechLayer()
    if layer.getRoutingLevel() > top_level:
        fail(f"pin {name} is on {layer.getName()}, above {TOP_LAYER}")
    side = edge_of(box, die)
    if name.startswith(SOUTH_PORTS):
        if side != "south":
            fail(f"pin {name} is on the {side} edge, not south")
        continue
    west = next((prefix for prefix in CHAIN_PREFIXES if name.startswith(prefix)), None)
    east = next((prefix for prefix in CHAIN_PREFIXES.values() if name.startswith(prefix)), None)
    if west:
        if side != "west":
            fail(f"pin {name} is on the {side} edge, not west")
        if box.yMax() > strip_top:
            fail(f"pin {name} lies above the logic strip")
        partner = ports.get(CHAIN_PREFIXES[west] + name[len(west):])
        partner_box = pin_box(partner) if partner else None
        if partner_box is None:
            fail(f"pin {name} has no placed east partner")
        elif partner_box.yMin() != box.yMin() or partner_box.getTechLayer() != layer:
            fail(f"pin {name} enters at {microns(box.yMin()):.3f} um but {partner.getName()} "
                 f"leaves at {microns(partner_box.yMin()):.3f} um")
    elif east:
        if side != "east":
            fail(f"pin {name} is on the {side} edge, not east")
    else:
        fail(f"pin {name} has no expected side")
clock = pin_box(ports["clk"]) if "clk" in ports else None
if clock is None:
    fail("no placed clk pin")
elif abs((clock.xMin() + clock.xMax()) / 2 - middle) > 2 * MICRONS:
    fail(f"clk is {microns(abs((clock.xMin() + clock.xMax()) / 2 - middle)):.2f} um from the middle of the south edge")

# Supply pins on the top layer only
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no {name} pin")
        continue
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if layers != {TOP_LAYER}:
        fail(f"{name} pins are on {sorted(layers)}, not {TOP_LAYER} alone")

# Scan: every flop is a scan flop, on one chain from scan_in to scan_out
flops = [cell for cell in cells if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell.getMaster().getName())]
scan_flops = [cell for cell in flops if cell.getMaster().getName().startswith("SDFH")]
print(f"{len(scan_flops)} scan flops of {len(flops)} flops")
if len(scan_flops) != len(flops) or not flops:
    fail(f"{len(flops) - len(scan_flops)} of {len(flops)} flops are not scan flops")


def next_on_chain(net, seen):
    """The scan flop or scan_out reached from a net, through buffers."""
    for term in net.getITerms():
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
            return inst
        if term.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()) and inst not in seen:
            seen.add(inst)
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet():
                found = next_on_chain(output.getNet(), seen)
                if found:
                    return found
    if any(bterm.getName() == "scan_out" for bterm in net.getBTerms()):
        return "scan_out"
    return None


scan_in = block.findBTerm("scan_in")
step = next_on_chain(scan_in.getNet(), set()) if scan_in and scan_in.getNet() else None
length = 0
visited = set()
while step not in (None, "scan_out"):
    if step.getName() in visited:
        fail(f"scan chain loops at {step.getName()}")
        break
    visited.add(step.getName())
    length += 1
    output = step.findITerm("QN")
    step = next_on_chain(output.getNet(), set()) if output.getNet() else None
if step != "scan_out":
    fail(f"scan chain from scan_in breaks after {length} flops")
elif length != len(scan_flops):
    fail(f"scan chain holds {length} of {len(scan_flops)} scan flops")
else:
    print(f"scan chain scan_in -> scan_out through {length} flops")

for failure in failures:
    print(f"FAIL {failure}")
print("floorplan check " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
