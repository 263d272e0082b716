"""Split every clock gate with many registers into copies that each serve a local group."""

import argparse

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--group", type=int, default=32, help="most registers behind one gate")
parser.add_argument("--span", type=float, default=24.0, help="largest half perimeter, in um, of one gate's registers")
parser.add_argument("--report", required=True)
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
span = args.span * block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def bisect(sinks):
    """Halve along the longer side until each group is small and close enough."""
    points = [centre(iterm.getInst()) for iterm in sinks]
    width = max(p[0] for p in points) - min(p[0] for p in points)
    height = max(p[1] for p in points) - min(p[1] for p in points)
    if len(sinks) <= args.group and (len(sinks) == 1 or width + height <= span):
        return [sinks]
    axis = 0 if width >= height else 1
    ordered = sorted(sinks, key=lambda iterm: centre(iterm.getInst())[axis])
    middle = len(ordered) // 2
    return bisect(ordered[:middle]) + bisect(ordered[middle:])


# A gate whose registers span half the block puts a deep subtree behind it, so its enable must
# arrive well ahead of the registers' clock and the tree has to delay every other branch to match.
# Copies with the same enable, each next to its own group, keep the gated branches as shallow as
# the staging's own gates. A staging block's few registers stand wherever their columns pull
# them: in full-01 one gate's nine registers spanned 86 by 60 um, and the wire behind it gave
# 149 ps of clock slew at TT against the limit of 60. So a group is split by extent too.
lines = []
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
for gate in gates:
    gated = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in gated.getITerms() if iterm.isInputSignal()]
    if not sinks:
        continue
    groups = bisect(sinks)
    if len(groups) == 1:
        continue
    for index, group in enumerate(groups[1:], start=1):
        name = f"{gate.getName()}_part{index}"
        copy = odb.dbInst_create(block, gate.getMaster(), name)
        for pin in ("CLK", "ENA", "SE"):
            copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
        for iterm in gate.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
        net = odb.dbNet_create(block, f"{gated.getName()}_part{index}")
        net.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(net)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        points = [centre(iterm.getInst()) for iterm in group]
        copy.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        copy.setPlacementStatus("PLACED")
    points = [centre(iterm.getInst()) for iterm in groups[0]]
    gate.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    lines.append(f"{gate.getName():40s} {len(sinks):5d} registers, {len(groups):3d} gates")
lines.append(f"clock gates {len(gates)}, after splitting {sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith('ICG'))}")

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
session.tcl(f"write_db {args.output}")
