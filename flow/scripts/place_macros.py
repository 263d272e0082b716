"""Place the SRAMs of pge from the data flow: tile banks north and south, mask banks east, pass list southeast."""

import argparse
import re
import sys

from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--channel", type=float, required=True)
parser.add_argument("--west-column", type=float, required=True)
parser.add_argument("--east-column", type=float, required=True)
parser.add_argument("--list-gap", type=float, required=True)
parser.add_argument("--report", default=None)
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu


def natural(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


def find(master_name, count):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: natural(inst.getName()))
    if len(found) != count:
        sys.exit(f"place_macros: {len(found)} instances of {master_name}, expected {count}")
    return found


tile_banks = find("fakeram_256x64", 8)
mask_banks = find("fakeram_256x128", 4)
(pass_list,) = find("fakeram7_128x64", 1)

width = tile_banks[0].getMaster().getWidth() / dbu
placed = []


def place(inst, x, y, orientation):
    session.tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orientation}")
    placed.append(inst)


def row_of_four(banks, x, y):
    """Two back-to-back pairs: R0 has its pins on the west edge and MY on the east edge, so the
    middle channel serves two pin edges and each end of the row one."""
    place(banks[0], x, y, "R0")
    place(banks[1], x + width, y, "MY")
    place(banks[2], x + 2 * width + args.channel, y, "R0")
    place(banks[3], x + 3 * width + args.channel, y, "MY")
    return x + 4 * width + args.channel


# Tile banks: group 0 against the north edge, group 1 against the south edge, staging between
tile_height = tile_banks[0].getMaster().getHeight() / dbu
tile_x = core_x0 + args.west_column
row_of_four(tile_banks[0:4], tile_x, core_y1 - tile_height)
tile_end = row_of_four(tile_banks[4:8], tile_x, core_y0)

# Mask banks: one row centred north to south, ending at the east column
mask_height = mask_banks[0].getMaster().getHeight() / dbu
mask_x = core_x1 - args.east_column - 4 * width - args.channel
mask_y = core_y0 + round((core_y1 - core_y0 - mask_height) / 2 / 0.048) * 0.048
if mask_x < tile_end + args.channel:
    sys.exit(f"place_macros: mask row at x {mask_x:.1f} leaves no mask channel after the tile rows at {tile_end:.1f}")
row_of_four(mask_banks, mask_x, mask_y)

# Pass list: southeast under the last mask bank, pins west towards the sequencer and APB logic
list_height = pass_list.getMaster().getHeight() / dbu
place(pass_list, mask_x + 3 * width + args.channel, core_y0, "R0")
if core_y0 + list_height + args.list_gap > mask_y:
    sys.exit("place_macros: the pass-list SRAM and the mask row are too close")

for inst in placed:
    inst.setPlacementStatus("FIRM")

lines = []
for inst in placed:
    box = inst.getBBox()
    lines.append(f"{inst.getName():48s} {inst.getMaster().getName():18s} {inst.getOrient():3s} "
                 f"{box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f} {box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

session.tcl(f"write_db {args.output}")
