"""Copy a database with its physical targets broken, for the physical checks' failing runs.

Usage: openroad -python tests/cases/physical_degrade.py SOURCE.odb TARGET.odb
       [--shrink-core] [--slvt] [--hold] [--widen-channels]
"""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--shrink-core", action="store_true")
parser.add_argument("--slvt", action="store_true")
parser.add_argument("--hold", action="store_true")
parser.add_argument("--widen-channels", action="store_true")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.source)
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and not re.match(r"^(FILLER|DECAP|TAPCELL)", inst.getMaster().getName())]

# A core 12% narrower lifts 52% utilization past 59%
if args.shrink_core:
    core = block.getCoreArea()
    width = core.dx() * 88 // 100
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMax()))

# Every cell that has an SLVT twin takes it
if args.slvt:
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        twin = database.findMaster(re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_SL", name))
        if twin and twin.getName() != name:
            inst.swapMaster(twin)
            swapped += 1
    print(f"physical_degrade: {swapped} cells swapped to SLVT")

# Every buffer and inverter takes a hold buffer's name
if args.hold:
    index = 0
    for inst in cells:
        if re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) and not re.match(r"hold\d+$", inst.getName()):
            while block.findInst(f"hold{index}"):
                index += 1
            inst.rename(f"hold{index}")
            index += 1
    print(f"physical_degrade: buffers renamed up to hold{index}")

# Each bank column moves 2 um further east than the one west of it, so every column
# channel grows by 2 um
if args.widen_channels:
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "llc_bank"]
    if not banks:
        sys.exit("physical_degrade: no llc_bank instance")
    columns = sorted({bank.getBBox().xMin() for bank in banks})
    for bank in banks:
        x, y = bank.getLocation()
        bank.setPlacementStatus("PLACED")
        bank.setLocation(x + 2 * dbu * columns.index(bank.getBBox().xMin()), y)
    print(f"physical_degrade: {len(columns) - 1} column channels widened by 2 um")

design.writeDb(args.target)
sys.stdout.flush()
os._exit(0)
