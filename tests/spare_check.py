"""Spare cells of a pge database: share and kinds in every region, ungated clocks, scan chains."""

import argparse
import os
import re
import sys

import odb
from spare_regions import REGIONS as regions, clock_root, driver, region_finder

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--share", type=float, default=2.0, help="most spare area per region, % of its cell area")
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"FAIL no database {args.database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
failures = []

# Regions of the floorplan, bounded by the SRAM rows
region_of, error = region_finder(block)
if error:
    print(f"FAIL {error}")
    sys.exit(1)


# Cell and spare area per region, and the kinds of spare in each
spare_name = re.compile(r"^spare_\d+_([a-z0-9]+?)(_\d+)?$")
regions = ("west", "tile", "mask_channel", "mask_north", "southeast", "east")
cell_area = dict.fromkeys(regions, 0.0)
spare_area = dict.fromkeys(regions, 0.0)
kinds = {region: set() for region in regions}
spare_flops = []
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    area = master.getWidth() * master.getHeight() / dbu ** 2
    region = region_of(inst)
    match = spare_name.match(inst.getName())
    if match is None:
        cell_area[region] += area
        continue
    spare_area[region] += area
    kinds[region].add(match.group(1))
    if master.getName().startswith("SDF"):
        spare_flops.append(inst)

cluster = {"nand2", "nor2", "inv", "ao22", "aoi22", "flop"}
print(f"{'region':13s} {'spare um2':>9s} {'cell um2':>9s} {'share %':>8s}")
for region in regions:
    share = 100.0 * spare_area[region] / cell_area[region] if cell_area[region] else float("inf")
    print(f"{region:13s} {spare_area[region]:9.1f} {cell_area[region]:9.1f} {share:8.2f}")
    if share > args.share:
        failures.append(f"spares are {share:.2f}% of the cell area in {region}, over {args.share:g}%")
    if not cluster <= kinds[region]:
        failures.append(f"no spare {', '.join(sorted(cluster - kinds[region]))} in {region}")


# Spare flip-flops on ungated leaves, clk in every region and pclk only in the APB region
alone = 0
clocked = set()
for flop in spare_flops:
    leaf = flop.findITerm("CLK").getNet()
    if leaf is None:
        failures.append(f"{flop.getName()} has no clock")
        continue
    root, reason = clock_root(leaf)
    region = region_of(flop)
    if root is None:
        failures.append(f"{flop.getName()} is not on an ungated leaf: {reason}")
    elif root == "pclk" and region != "southeast":
        failures.append(f"{flop.getName()} is clocked by pclk in the {region} region")
    elif root == "clk":
        clocked.add(region)
    registers = [iterm for iterm in leaf.getITerms() if iterm.getMTerm().getName() == "CLK"
                 and iterm.getInst().getMaster().getName().startswith(("SDF", "DFF"))
                 and not iterm.getInst().getName().startswith("spare_")]
    alone += not registers
for region in regions:
    if region not in clocked:
        failures.append(f"no spare flip-flop on clk in {region}")


# Scan chains, walked back from each scan_out to its scan_in through QN to SI, buffers and inverters
chained = set()
for port in block.getBTerms():
    match = re.match(r"^scan_out\[(\d+)\]$", port.getName())
    if match is None:
        continue
    net = port.getNet()
    while net is not None:
        if any(bterm.getName() == f"scan_in[{match.group(1)}]" for bterm in net.getBTerms()):
            break
        source = driver(net)
        if source is None:
            failures.append(f"chain {match.group(1)} stops at net {net.getName()}")
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and inst.getName() not in chained:
            chained.add(inst.getName())
            net = inst.findITerm("SI").getNet()
        elif re.match(r"^(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            failures.append(f"chain {match.group(1)} runs into {inst.getName()} ({master})")
            break
unchained = [flop.getName() for flop in spare_flops if flop.getName() not in chained]
if unchained:
    failures.append(f"{len(unchained)} spare flip-flops on no scan chain, such as {unchained[0]}")
if not spare_flops:
    failures.append("no spare flip-flops")
print(f"spare flip-flops {len(spare_flops)}, on chains {len(spare_flops) - len(unchained)}, "
      f"on a clock net with no other register {alone}")

for message in failures:
    print(f"FAIL {message}")
print("spare check", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
