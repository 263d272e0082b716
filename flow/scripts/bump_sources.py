"""Supply feed points at the package bump sites, as power sources for the IR-drop analysis."""

import argparse

from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu


def straps(net_name):
    """Centres of the net's upright straps on the layer, as (x, y_low, y_high)."""
    found = []
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != args.layer:
                continue
            if box.getDY() > box.getDX():
                found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return found


# Each rail has its bumps on a square grid of the given pitch, centred on the die, and the VSS grid
# sits half a pitch off the VDD grid in x and y, as in a checkerboard.
def sites(offset):
    """Bump centres of one rail, shifted by offset pitches."""
    columns = int(width // args.pitch) + 1
    rows = int(height // args.pitch) + 1
    x_start = (width - (columns - 1) * args.pitch) / 2 + offset * args.pitch
    y_start = (height - (rows - 1) * args.pitch) / 2 + offset * args.pitch
    for i in range(-1, columns + 1):
        for j in range(-1, rows + 1):
            x = x_start + i * args.pitch
            y = y_start + j * args.pitch
            if 0 <= x <= width and 0 <= y <= height:
                yield x, y


# A pad spans several M9 straps of its net, and each of them gets a point on the pad's centre line
sources = {}
bumps = {}
for net_name, offset in (("VDD", 0.0), ("VSS", 0.5)):
    points = []
    count = 0
    for x, y in sites(offset):
        under = [(strap_x, y) for strap_x, low, high in straps(net_name)
                 if abs(strap_x - x) <= args.pad / 2 and low <= y <= high]
        if under:
            count += 1
            points.extend(under)
    sources[net_name] = points
    bumps[net_name] = count

with open(args.output, "w") as toml:
    toml.write(f"# Bump sites on a {args.pitch:g} um pitch for each rail, {args.pad:g} um pads, points on {args.layer}\n")
    toml.write("[power]\n")
    for net_name, points in sources.items():
        rows = ",\n  ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        toml.write(f"sources.{net_name} = [\n  {rows},\n]\n")

for net_name in sources:
    print(f"{net_name}: {bumps[net_name]} bumps, {len(sources[net_name])} points")
