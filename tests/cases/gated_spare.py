"""A pge database with one spare flip-flop clocked behind a clock gate, which the spare check must refuse."""

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

flop = block.findInst("spare_0_flop_0")
gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
clock = flop.findITerm("CLK")
clock.disconnect()
clock.connect(gate.findITerm("GCLK").getNet())
print(f"{flop.getName()} now clocked by {gate.getName()}/GCLK")
odb.write_db(db, args.output)
