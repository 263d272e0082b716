"""A pge database without the spare clusters of its east column, which the spare check must refuse."""

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

# The east column starts at the east edge of the mask row
mask_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
removed = [inst for inst in block.getInsts()
           if inst.getName().startswith("spare_") and inst.getBBox().xMin() >= mask_east]
for inst in removed:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst_destroy(inst)
print(f"removed {len(removed)} spare cells east of x = {mask_east / block.getDbUnitsPerMicron():.3f} um")
odb.write_db(db, args.output)
