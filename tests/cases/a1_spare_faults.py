"""A copy of the A1 database with one fault that the spares record must refuse: a used spare moved, or a used spare
flip-flop clocked behind a clock gate."""

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="A1 database")
parser.add_argument("--fault", required=True, choices=("moved", "gated"))
parser.add_argument("--output", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

# Spares that A1 uses: a gate whose output drives a net, a flip-flop whose D has left its tie net
used = []
for inst in block.getInsts():
    match = re.match(r"^spare_(\d+)_(nand2|nor2|inv|ao22|aoi22|flop_\d)$", inst.getName())
    if match is None:
        continue
    if match.group(2).startswith("flop"):
        data = inst.findITerm("D").getNet()
        if data is not None and data.getName() != f"spare_{match.group(1)}_low":
            used.append(inst)
    elif inst.findITerm("Y").getNet() is not None:
        used.append(inst)
if not used:
    sys.exit("a1_spare_faults: no used spare in the database")

if args.fault == "moved":
    inst = sorted(used, key=lambda inst: inst.getName())[0]
    site = next(iter(block.getRows())).getSite().getWidth()
    x, y = inst.getLocation()
    inst.setDoNotTouch(False)
    inst.setLocation(x + site, y)
    print(f"{inst.getName()} moved by one site to x = {x + site}")
else:
    flops = sorted((inst for inst in used if "_flop_" in inst.getName()), key=lambda inst: inst.getName())
    if not flops:
        sys.exit("a1_spare_faults: no used spare flip-flop in the database")
    gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
    clock = flops[0].findITerm("CLK")
    clock.disconnect()
    clock.connect(gate.findITerm("GCLK").getNet())
    print(f"{flops[0].getName()} now clocked by {gate.getName()}/GCLK")
odb.write_db(db, args.output)
