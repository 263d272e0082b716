"""Share of SLVT cells among the standard cells of a pge database."""

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells, % of standard cells")
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"FAIL no database {args.database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()

# Standard cells: logic and tie cells, without macros, taps, fillers and decaps
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    counts[flavour] = counts.get(flavour, 0) + 1
total = sum(counts.values())
if total == 0:
    print(f"FAIL no standard cells in {args.database}")
    sys.exit(1)

for flavour in sorted(counts):
    print(f"{flavour:4s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f} %")
share = 100.0 * counts.get("SL", 0) / total
if share > args.limit:
    print(f"FAIL SLVT cells {share:.2f}% of {total}, over {args.limit:g}%")
    sys.exit(1)
print(f"PASS SLVT cells {share:.2f}% of {total}, within {args.limit:g}%")
