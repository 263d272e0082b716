"""Place the ports of pge by interface: AXI west, stream east, APB, resets and scan south, clk at the northwest corner."""

import argparse
import fnmatch
import re
import sys

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", default=None)
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Pins are 0.24 um deep, on M4 tracks at the west and east edges and M5 tracks at the south and
# north edges, two tracks apart at least. Per edge: layer, track offset, pitch and width in dbu.
depth = int(0.24 * dbu)
edges = {
    "west": ("M4", 12, 48, 24),
    "east": ("M4", 12, 48, 24),
    "south": ("M5", 12, 48, 24),
    "north": ("M5", 12, 48, 24),
}


def natural(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
taken = set()


def query(*patterns):
    """Ports matching the patterns in the order given, buses in bit order."""
    found = []
    for pattern in patterns:
        names = sorted((name for name in ports if fnmatch.fnmatchcase(name, pattern) and name not in taken),
                       key=natural)
        if not names:
            sys.exit(f"place_pins: no port matches {pattern}")
        taken.update(names)
        found.extend(names)
    return found


def free_spans(edge, low, high):
    """Stretches of an edge that no SRAM standing on that core edge covers."""
    blocked = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if edge == "south" and box.yMin() <= core.yMin():
            blocked.append((box.xMin(), box.xMax()))
        if edge == "north" and box.yMax() >= core.yMax():
            blocked.append((box.xMin(), box.xMax()))
        if edge == "west" and box.xMin() <= core.xMin():
            blocked.append((box.yMin(), box.yMax()))
        if edge == "east" and box.xMax() >= core.xMax():
            blocked.append((box.yMin(), box.yMax()))
    spans = []
    position = low
    for start, end in sorted(blocked):
        if start > position:
            spans.append((position, min(start, high)))
        position = max(position, end)
    if position < high:
        spans.append((position, high))
    return [(start, end) for start, end in spans if end > start]


placed = []


def spread(edge, names, low, high):
    """Even spacing over the free part of [low, high], first name at low."""
    layer_name, offset, pitch, width = edges[edge]
    layer = tech.findLayer(layer_name)
    spans = free_spans(edge, low, high)
    room = sum(end - start for start, end in spans)
    step = room / len(names)
    if step < 2 * pitch:
        sys.exit(f"place_pins: {len(names)} pins do not fit on the {edge} edge between {low} and {high}")
    for index, name in enumerate(names):
        along = (index + 0.5) * step
        for start, end in spans:
            if along <= end - start:
                position = start + along
                break
            along -= end - start
        centre = offset + round((position - offset) / pitch) * pitch
        bterm = ports[name]
        pin = odb.dbBPin_create(bterm)
        half = width // 2
        if edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), centre - half, die.xMin() + depth, centre + half)
        elif edge == "east":
            odb.dbBox_create(pin, layer, die.xMax() - depth, centre - half, die.xMax(), centre + half)
        elif edge == "south":
            odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + depth)
        else:
            odb.dbBox_create(pin, layer, centre - half, die.yMax() - depth, centre + half, die.yMax())
        pin.setPlacementStatus("FIRM")
        placed.append((edge, name, centre / dbu))


# Clock root at the northwest corner
spread("north", query("clk"), core.xMin(), core.xMin() + int(4 * dbu))

# AXI read master on the west edge, address channel to the north, data channel below it
spread("west", query("m_axi_r*", "m_axi_a*"), core.yMin(), core.yMax())

# Output stream on the east edge, controls in the middle of the data
data = query("out_data*")
controls = query("out_valid", "out_ready", "out_last")
spread("east", data[:128] + controls + data[128:], core.yMin(), core.yMax())

# Resets, test and scan ports, then the APB completer towards the southeast
south = query("rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "presetn", "pclk", "apb_*", "irq")
spans = free_spans("south", core.xMin(), core.xMax())
widest = max(spans, key=lambda span: span[1] - span[0])
spread("south", south, widest[0] + int(2 * dbu), widest[1] - int(2 * dbu))

missing = sorted(set(ports) - taken, key=natural)
if missing:
    sys.exit(f"place_pins: no edge for {', '.join(missing)}")

lines = [f"{edge:6s} {name:24s} {position:9.3f}" for edge, name, position in placed]
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
print(f"placed {len(placed)} pins")

session.tcl(f"write_db {args.output}")
