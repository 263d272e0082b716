"""Spare clusters for metal-only changes, on a grid in every region of the floorplan, after global placement."""

import argparse
import sys

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pitch", type=float, default=24.0, help="grid pitch in um")
parser.add_argument("--share", type=float, default=2.0, help="most spare area per region, % of its cell area")
parser.add_argument("--apb-clusters", type=int, default=2)
parser.add_argument("--report", required=True)
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# A cluster: the gates, two scan flip-flops, and one tie cell for all of their inputs
gates = [("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"), ("inv", "INVx1_ASAP7_75t_R"),
         ("ao22", "AO22x1_ASAP7_75t_R"), ("aoi22", "AOI22x1_ASAP7_75t_R")]
flops = [("flop_0", "SDFHx1_ASAP7_75t_R"), ("flop_1", "SDFHx1_ASAP7_75t_R")]
tie = ("tie", "TIELOx1_ASAP7_75t_R")
masters = {}
for _, name in gates + flops + [tie]:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        sys.exit(f"place_spares: no master {name}")
cluster_width = sum(masters[name].getWidth() for _, name in gates + flops + [tie])
cluster_area = sum(masters[name].getWidth() * masters[name].getHeight() for _, name in gates + flops + [tie]) / dbu ** 2

# Regions along the data flow, from the SRAM columns: west column, tile bank rows, mask channel,
# the mask row north and south of its banks (the south part is the APB corner), east column
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
tile = [m.getBBox() for m in macros if m.getMaster().getName() == "fakeram_256x64"]
mask = [m.getBBox() for m in macros if m.getMaster().getName() == "fakeram_256x128"]
tile_x0, tile_x1 = min(b.xMin() for b in tile), max(b.xMax() for b in tile)
mask_x0, mask_x1 = min(b.xMin() for b in mask), max(b.xMax() for b in mask)
middle_y = (min(b.yMin() for b in mask) + max(b.yMax() for b in mask)) // 2
regions = {
    "west": (core.xMin(), core.yMin(), tile_x0, core.yMax()),
    "tile": (tile_x0, core.yMin(), tile_x1, core.yMax()),
    "mask_channel": (tile_x1, core.yMin(), mask_x0, core.yMax()),
    "mask_north": (mask_x0, middle_y, mask_x1, core.yMax()),
    "southeast": (mask_x0, core.yMin(), mask_x1, middle_y),
    "east": (mask_x1, core.yMin(), core.xMax(), core.yMax()),
}


def region_of(x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


# Keep-outs: SRAMs with their halo, and the pin channels' soft blockages
halo = int(1.08 * dbu)
blocked = [(b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo) for b in (m.getBBox() for m in macros)]
blocked += [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages() if b.isSoft()]
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())


def free(x0, y0, x1, y1):
    return all(x1 <= b[0] or x0 >= b[2] or y1 <= b[1] or y0 >= b[3] for b in blocked)


# Cell area per region, from the global placement
cell_area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    region = region_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2) or "east"
    cell_area[region] = cell_area.get(region, 0.0) + master.getWidth() * master.getHeight() / dbu ** 2

# Grid sites: in each region a grid of the pitch, centred, each point moved to the nearest free
# stretch of row that holds a cluster
pitch = int(args.pitch * dbu)
step = int(0.216 * dbu)
by_region = {}
for name, (x0, y0, x1, y1) in regions.items():
    columns = max(1, round((x1 - x0) / pitch))
    lines = max(1, round((y1 - y0) / pitch))
    for i in range(columns):
        for j in range(lines):
            x = x0 + (2 * i + 1) * (x1 - x0) // (2 * columns) - cluster_width // 2
            y = y0 + (2 * j + 1) * (y1 - y0) // (2 * lines)
            candidates = []
            for row in rows:
                box = row.getBBox()
                if not y0 <= box.yMin() < y1 or abs(box.yMin() - y) > pitch // 2:
                    continue
                for shift in range(-pitch // 2, pitch // 2, step):
                    left = box.xMin() + (x + shift - box.xMin()) // step * step
                    if left < max(x0, box.xMin()) or left + cluster_width > min(x1, box.xMax()):
                        continue
                    if free(left, box.yMin(), left + cluster_width, box.yMax()):
                        candidates.append((abs(shift) + abs(box.yMin() - y), left, row))
            if candidates:
                _, left, row = min(candidates, key=lambda item: item[0])
                by_region.setdefault(name, []).append((left, row))

# Thin a region's grid until its spares stay within the share of its cells
for region, found in by_region.items():
    limit = args.share / 100.0 * cell_area.get(region, 0.0)
    while found and len(found) * cluster_area > limit:
        del found[len(found) // 2]
missing = sorted(set(cell_area) - {region for region, found in by_region.items() if found})
if missing:
    sys.exit(f"place_spares: no spare cluster fits in {', '.join(missing)}")

# pclk leaf nets exist only near the APB logic, so the clusters nearest its registers take pclk
clk = block.findNet("clk")
pclk = block.findNet("pclk")
apb = [iterm.getInst().getBBox() for iterm in pclk.getITerms() if iterm.getInst().getMaster().getName().startswith("SDF")]
apb_x = sum((b.xMin() + b.xMax()) / 2 for b in apb) / len(apb)
apb_y = sum((b.yMin() + b.yMax()) / 2 for b in apb) / len(apb)
southeast = by_region.get("southeast", [])
apb_sites = sorted(southeast, key=lambda site: abs(site[0] - apb_x) + abs(site[1].getBBox().yMin() - apb_y))
apb_sites = {(site[0], site[1].getBBox().yMin()) for site in apb_sites[:args.apb_clusters]}

# Flip-flop SE joins the scan enable net of the design's own flip-flops
scan_enable = next(iterm.getInst().findITerm("SE").getNet() for iterm in clk.getITerms()
                   if iterm.getInst().getMaster().getName().startswith("SDF"))

supply = block.findNet("VDD")
ground = block.findNet("VSS")
report = []
totals = {}
index = 0
for region in sorted(by_region):
    for x, row in by_region[region]:
        clock = pclk if (x, row.getBBox().yMin()) in apb_sites else clk
        prefix = f"spare_{index}"
        low = odb.dbNet_create(block, f"{prefix}_low")
        position = x
        for suffix, name in [tie] + gates + flops:
            inst = odb.dbInst_create(block, masters[name], f"{prefix}_{suffix}")
            inst.setOrient(row.getOrient())
            inst.setLocation(position, row.getBBox().yMin())
            inst.setPlacementStatus("PLACED")
            position += masters[name].getWidth()
            for iterm in inst.getITerms():
                # Supplies by hand, since global_connect passes over dont_touch instances
                if iterm.getSigType() == "POWER":
                    iterm.connect(supply)
                    continue
                if iterm.getSigType() == "GROUND":
                    iterm.connect(ground)
                    continue
                pin = iterm.getMTerm().getName()
                if suffix == "tie" and pin == "L":
                    iterm.connect(low)
                elif pin == "CLK":
                    iterm.connect(clock)
                elif pin == "SE":
                    iterm.connect(scan_enable)
                elif pin == "SI":
                    continue
                elif iterm.isInputSignal():
                    iterm.connect(low)
            # The gates and their tie are kept from repair, the flip-flops stay free for the tree builder
            if not suffix.startswith("flop"):
                inst.setDoNotTouch(True)
        low.setDoNotTouch(True)
        totals[region] = totals.get(region, 0) + 1
        report.append(f"{prefix:10s} {region:13s} {clock.getName():5s} {x / dbu:9.3f} {row.getBBox().yMin() / dbu:9.3f}")
        index += 1

lines = ["region        clusters  spare um2  cell um2   share %"]
for region in sorted(totals):
    spare = totals[region] * cluster_area
    lines.append(f"{region:13s} {totals[region]:8d} {spare:10.1f} {cell_area[region]:9.1f} {100 * spare / cell_area[region]:9.2f}")
with open(args.report, "w") as output:
    output.write("\n".join(lines + [""] + report) + "\n")
print("\n".join(lines))

session.tcl(f"write_db {args.output}")
