"""A pge database with the scan inputs of two flip-flops of chain 3 swapped, which the scan flush must refuse."""

import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

# The loop that the swap leaves takes 600 flip-flops out of the chain
names = json.load(open(args.chains))["chains"][3]["flops"]
first, second = block.findInst(names[100]), block.findInst(names[700])
first_net, second_net = first.findITerm("SI").getNet(), second.findITerm("SI").getNet()
first.findITerm("SI").disconnect()
second.findITerm("SI").disconnect()
first.findITerm("SI").connect(second_net)
second.findITerm("SI").connect(first_net)
print(f"swapped the scan inputs of {first.getName()} and {second.getName()}")
odb.write_db(db, args.output)
