"""Spare cells of pge placed in A0, used by A1 and left, by region and kind, with the rules that A1 must keep."""

import argparse
import os
import re
import sys

import odb
from spare_regions import REGIONS as regions, clock_root, region_finder

parser = argparse.ArgumentParser()
parser.add_argument("--a0", required=True, help="A0 routed database")
parser.add_argument("--a1", required=True, help="A1 routed database")
parser.add_argument("--output", help="file for the table")
args = parser.parse_args()

for path in (args.a0, args.a1):
    if not os.path.isfile(path):
        print(f"FAIL no database {path}")
        sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


db_a0, a0 = read(args.a0)
db_a1, a1 = read(args.a1)
failures = []

# Regions of the floorplan, bounded by the SRAM rows
region_of, error = region_finder(a0)
if error:
    print(f"FAIL {error} in A0")
    sys.exit(1)


def pins(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
            for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}


# Spares by name, spare_<cluster>_<kind>, with their tie net spare_<cluster>_low
spare_name = re.compile(r"^spare_(\d+)_(nand2|nor2|inv|ao22|aoi22|flop|tie)(?:_\d+)?$")
kinds = ("nand2", "nor2", "inv", "ao22", "aoi22", "flop")
placed = {inst.getName(): inst for inst in a0.getInsts() if spare_name.match(inst.getName())}
in_a1 = {inst.getName(): inst for inst in a1.getInsts() if spare_name.match(inst.getName())}
if not placed:
    failures.append("no spare cells in A0")
for name in sorted(set(in_a1) - set(placed)):
    failures.append(f"{name} is in A1 but was not placed in A0")

table = {(region, kind): [0, 0] for region in regions for kind in kinds}
used_lines = []
for name, before in sorted(placed.items(), key=lambda item: (int(spare_name.match(item[0]).group(1)), item[0])):
    cluster, kind = spare_name.match(name).groups()
    after = in_a1.get(name)
    if after is None:
        failures.append(f"{name} was removed")
        continue
    where_before = (before.getMaster().getName(), *before.getLocation(), before.getOrient(), before.getPlacementStatus())
    where_after = (after.getMaster().getName(), *after.getLocation(), after.getOrient(), after.getPlacementStatus())
    if where_before != where_after:
        failures.append(f"{name} moved or changed: {where_before} in A0, {where_after} in A1")
    if kind == "tie":
        continue

    tie = f"spare_{cluster}_low"
    pins_before, pins_after = pins(before), pins(after)
    region = region_of(before)
    if kind == "flop":
        used = pins_after["D"] != tie
        # A used flip-flop stays on its chain and on an ungated leaf, so that it is clocked every cycle
        for pin in ("SI", "SE", "QN"):
            if pins_after[pin] != pins_before[pin]:
                failures.append(f"{name}/{pin} is on {pins_after[pin]} in A1, {pins_before[pin]} in A0, off its scan chain")
        leaf = after.findITerm("CLK").getNet()
        root, reason = clock_root(leaf) if leaf is not None else (None, "no clock net")
        if root is None:
            failures.append(f"{name} is not on an ungated leaf: {reason}")
        drives = f"D from {pins_after['D']}, QN {pins_after['QN']}, clock {root} on {leaf.getName() if leaf else None}"
    else:
        output = "Y"
        used = pins_after[output] is not None
        inputs = {pin: net for pin, net in pins_after.items() if pin != output}
        if not used and any(net != tie for net in inputs.values()):
            failures.append(f"{name} drives nothing but has inputs off {tie}")
        drives = f"Y {pins_after[output]} from {', '.join(f'{pin} {net}' for pin, net in sorted(inputs.items()))}"
    table[(region, kind)][0] += 1
    if used:
        table[(region, kind)][1] += 1
        used_lines.append(f"{name:18s} {after.getMaster().getName():22s} {region:13s} {drives}")

# Table by region and kind
lines = [f"Spare cells placed in A0 ({args.a0}), used by A1 ({args.a1}) and left", "",
         f"{'region':13s} {'kind':6s} {'placed':>7s} {'used':>5s} {'left':>5s}"]
totals = {kind: [0, 0] for kind in kinds}
for region in regions:
    for kind in kinds:
        count, used = table[(region, kind)]
        totals[kind][0] += count
        totals[kind][1] += used
        lines.append(f"{region:13s} {kind:6s} {count:7d} {used:5d} {count - used:5d}")
for kind in kinds:
    count, used = totals[kind]
    lines.append(f"{'all':13s} {kind:6s} {count:7d} {used:5d} {count - used:5d}")
lines += ["", "Used by A1"] + (used_lines or ["none"])
lines += [f"FAIL {message}" for message in failures]
lines.append("spares record " + ("failed" if failures else "passed"))
text = "\n".join(lines) + "\n"
if args.output:
    with open(args.output, "w") as output:
        output.write(text)
print(text, end="")
sys.exit(1 if failures else 0)
