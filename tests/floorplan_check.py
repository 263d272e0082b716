"""Hold the placed pge database to its floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database after scan insertion and keep-outs")
parser.add_argument("--placed", required=True)
parser.add_argument("--utilization", type=float, default=48.0)
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--channel", type=float, default=8.0)
parser.add_argument("--halo", type=float, default=1.08)
parser.add_argument("--core", help="frozen core, WIDTHxHEIGHT in um, with a 2.16 um margin to the die")
parser.add_argument("--chains", help="chain file of the stitching, whose inversions must hold")
args = parser.parse_args()

failures = []
figures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def area_of_union(rects):
    """Area covered by a set of rectangles, swept over their distinct x coordinates."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def placeable_area(block):
    """Core less the SRAM footprints and their pin channels (the soft blockages)."""
    core = corners(block.getCoreArea())
    rects = [corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    rects += [corners(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    clipped = [(max(r[0], core[0]), max(r[1], core[1]), min(r[2], core[2]), min(r[3], core[3])) for r in rects]
    kept = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    return (core[2] - core[0]) * (core[3] - core[1]) - area_of_union(kept)


def cell_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL"))


# Utilization at the start of placement: cells after scan insertion over the placeable area
floorplan_db, floorplan = load(args.floorplan)
start = 100.0 * cell_area(floorplan) / placeable_area(floorplan)
figures.append(("utilization at floorplan %", f"{start:.1f}"))
check(abs(start - args.utilization) <= args.tolerance,
      f"utilization {start:.1f}% is outside {args.utilization:g} +- {args.tolerance:g}%")

db, block = load(args.placed)
dbu = block.getDbUnitsPerMicron()
core = corners(block.getCoreArea())
die = corners(block.getDieArea())
figures.append(("utilization after placement %", f"{100.0 * cell_area(block) / placeable_area(block):.1f}"))
figures.append(("core um", f"{(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f}"))
figures.append(("die um", f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f}"))
if args.core:
    width, height = (round(float(v) * dbu) for v in args.core.split("x"))
    margin = round(2.16 * dbu)
    check((core[2] - core[0], core[3] - core[1]) == (width, height), f"core is not the frozen {args.core} um")
    check(tuple(die) == (0, 0, width + 2 * margin, height + 2 * margin), "die is not the frozen core with its 2.16 um margin")

# SRAMs: R0 or MY only, fixed, on the grid, inside the core, apart from each other
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 13, f"{len(macros)} SRAMs, expected 13")
grid = int(round(db.getTech().getManufacturingGrid())) or 1
for inst in macros:
    box = corners(inst.getBBox())
    name = inst.getName()
    check(inst.getOrient() in ("R0", "MY"), f"{name} is in {inst.getOrient()}, not R0 or MY")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
    check(box[0] % grid == 0 and box[1] % grid == 0, f"{name} is off the manufacturing grid")
    check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} leaves the core")
    for other in macros:
        if other.getId() > inst.getId():
            check(not overlap(box, corners(other.getBBox())), f"{name} overlaps {other.getName()}")

# Keep-outs: no row within the halo of an SRAM, and a soft blockage over the channel in front of its pins
channel = int(round(args.channel * dbu))
halo = int(round(args.halo * dbu)) - 1
soft = [corners(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
rows = [(row.getName(), corners(row.getBBox())) for row in block.getRows()]
for inst in macros:
    box = corners(inst.getBBox())
    kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    for row_name, row_box in rows:
        check(not overlap(row_box, kept), f"row {row_name} runs into the halo of {inst.getName()}")
    if inst.getOrient() == "R0":
        pin_x, room = box[0], min(channel, box[0] - core[0])
        facing = [b for b in soft if b[2] == pin_x and b[0] <= pin_x - room]
    else:
        pin_x, room = box[2], min(channel, core[2] - box[2])
        facing = [b for b in soft if b[0] == pin_x and b[2] >= pin_x + room]
    check(any(b[1] <= box[1] and b[3] >= box[3] for b in facing),
          f"{inst.getName()} has no channel keep-out in front of its pins")
macro_boxes = [(inst.getName(), corners(inst.getBBox())) for inst in macros]
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = corners(inst.getBBox())
    for macro_name, macro_box in macro_boxes:
        check(not overlap(box, macro_box), f"{inst.getName()} overlaps {macro_name}")

# SRAM arrangement from the data flow
tile_banks = [m for m in macros if m.getMaster().getName() == "fakeram_256x64"]
mask_banks = [m for m in macros if m.getMaster().getName() == "fakeram_256x128"]
pass_list = [m for m in macros if m.getMaster().getName() == "fakeram7_128x64"]
north = [m for m in tile_banks if m.getBBox().yMax() == core[3]]
south = [m for m in tile_banks if m.getBBox().yMin() == core[1]]
check(len(north) == 4 and len(south) == 4, "tile banks are not four against the north edge and four against the south edge")
middle_x = (core[0] + core[2]) / 2
middle_y = (core[1] + core[3]) / 2
for inst in mask_banks:
    check(abs((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - middle_y) <= dbu,
          f"mask bank {inst.getName()} is not centred north to south")
    check(inst.getBBox().xMin() >= middle_x, f"mask bank {inst.getName()} is not in the east half")
for inst in pass_list:
    check(inst.getBBox().yMin() == core[1] and inst.getBBox().xMin() >= middle_x,
          "the pass-list SRAM is not in the southeast against the south edge")

# Pins by interface
sides = [("m_axi_*", "west"), ("out_*", "east"), ("apb_*", "south"), ("irq", "south"), ("pclk", "south"),
         ("presetn", "south"), ("rst_n", "south"), ("scan_*", "south"), ("test_mode", "south"), ("clk", "north")]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
    check(wanted is not None, f"port {name} has no side in the floorplan")
    pins = list(bterm.getBPins())
    if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
        continue
    box = corners(pins[0].getBBox())
    side = ("west" if box[0] == die[0] else "east" if box[2] == die[2]
            else "south" if box[1] == die[1] else "north" if box[3] == die[3] else "inside")
    check(side == wanted, f"port {name} is on the {side} edge, not the {wanted}")
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    check(layer in ("M2", "M3", "M4", "M5", "M6", "M7"), f"port {name} is on {layer}")
    if name == "clk":
        check(box[0] - die[0] <= 0.1 * (die[2] - die[0]), "clk is not at the northwest corner")


def driver_cone(net, depth):
    """Ports reached backwards from a net through at most depth cells."""
    found = set()
    if net is None or depth < 0:
        return found
    found.update(bterm.getName() for bterm in net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for pin in iterm.getInst().getITerms():
                if pin.isInputSignal():
                    found |= driver_cone(pin.getNet(), depth - 1)
    return found


# Scan: every flip-flop a scan flip-flop with SE on scan_en and SI driven. The first stages of the
# reset synchronizers keep their asynchronous clear from a reset pin and are the one exception.
flops = scan = asynchronous = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"^(SDF[HL]|DFF[HL]Q|DFFASR|DHL|DLL)", master) is None:
        continue
    flops += 1
    if master.startswith("SDF"):
        scan += 1
        check("scan_en" in driver_cone(inst.findITerm("SE").getNet(), 12), f"{inst.getName()} SE is not on scan_en")
        check(inst.findITerm("SI").getNet() is not None, f"{inst.getName()} SI is open")
    elif master.startswith("DFFASR") and driver_cone(inst.findITerm("RESETN").getNet(), 3) & {"rst_n", "presetn"}:
        asynchronous += 1
    else:
        check(False, f"{inst.getName()} is a {master}, not a scan flip-flop")
figures.append(("flip-flops", str(flops)))
figures.append(("scan flip-flops", str(scan)))
figures.append(("reset synchronizer stages", str(asynchronous)))
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        check("scan_en" in driver_cone(inst.findITerm("SE").getNet(), 12), f"clock gate {inst.getName()} SE is not on scan_en")

# Scan chains: each scan_in[i] reaches scan_out[i] through SI and QN, with only buffers and
# inverters between, every scan flip-flop is on one chain, a chain keeps to one clock, and no
# chain ends on a synchronizer's first stage
def forward(net, depth=12):
    """Scan inputs and ports reached from a net through buffers and inverters, with their inversions."""
    found = []
    pending = [(net, 0)]
    while pending and depth > 0:
        depth -= 1
        following = []
        for current, inversions in pending:
            found.extend((bterm, inversions) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out"))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                    found.append((iterm, inversions))
                elif re.match(r"^(BUF|HB|INV)", master):
                    output = next(o for o in iterm.getInst().getITerms() if o.isOutputSignal())
                    if output.getNet() is not None:
                        following.append((output.getNet(), inversions + master.startswith("INV")))
        pending = following
    return found


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(12):
        if net is None or net.getName() in ("clk", "pclk"):
            break
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        pin = "CLK" if source.getInst().getMaster().getName().startswith("ICG") else "A"
        net = source.getInst().findITerm(pin).getNet() if source.getInst().findITerm(pin) else None
    return net.getName() if net is not None else None


records = json.load(open(args.chains))["chains"] if args.chains else None
chained = set()
for index in range(8):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if not check(scan_in is not None and scan_in.getNet() is not None, f"scan_in[{index}] is not connected"):
        continue
    reached = forward(scan_in.getNet())
    length = 0
    inversions = 0
    clocks = set()
    last = None
    while True:
        if not check(len(reached) == 1, f"chain {index} forks or stops after {length} flip-flops at {last.getName() if last else None}: {[(t.getName() if isinstance(t, odb.dbBTerm) else t.getInst().getName(), n) for t, n in reached]}"):
            break
        target, step_inversions = reached[0]
        inversions += step_inversions
        if isinstance(target, odb.dbBTerm):
            check(target.getName() == f"scan_out[{index}]", f"chain {index} ends at {target.getName()}")
            break
        inst = target.getInst()
        if not check(inst.getName() not in chained, f"chain {index} runs into {inst.getName()} twice"):
            break
        chained.add(inst.getName())
        clocks.add(clock_of(inst))
        length += 1
        last = inst
        reached = forward(inst.findITerm("QN").getNet()) if inst.findITerm("QN").getNet() else []
    check(len(clocks) == 1, f"chain {index} mixes clocks {sorted(map(str, clocks))}")
    wanted = "pclk" if index == 7 else "clk"
    check(clocks == {wanted}, f"chain {index} is not on {wanted}")
    if last is not None:
        check("_sync.first_stage" not in last.getName(), f"chain {index} ends on {last.getName()}")
    inverting = (length + inversions) % 2 == 1
    figures.append((f"scan chain {index} flip-flops", f"{length}{', inverting' if inverting else ''}"))
    if records:
        check(records[index]["inverting"] == inverting, f"chain {index} inversion differs from the chain file")
unchained = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and inst.getName() not in chained]
check(not unchained, f"{len(unchained)} scan flip-flops on no chain, such as {unchained[:3]}")

# Layers: signals on M2 to M7, supplies topped by M8 and M9
tech = db.getTech()
low = tech.findRoutingLayer(block.getMinRoutingLayer())
high = tech.findRoutingLayer(block.getMaxRoutingLayer())
figures.append(("signal layers", f"{low.getName() if low else '?'} to {high.getName() if high else '?'}"))
check(low is not None and low.getName() == "M2", "signal routing does not start at M2")
check(high is not None and high.getName() == "M7", "signal routing does not stop at M7")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if not check(net is not None and net.isSpecial(), f"no supply net {net_name}"):
        continue
    # Straps are the wires longer than 2 um; via stacks leave short pads on M3 and M4
    layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and max(box.getDX(), box.getDY()) > 2 * dbu}
    check({"M8", "M9"} <= layers, f"{net_name} has no M8 and M9 mesh")
    check(not layers - {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}, f"{net_name} has straps on {sorted(layers)}")

# Every supply pin on its net
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            check(net is not None and net.getName() == wanted,
                  f"{inst.getName()}/{iterm.getMTerm().getName()} is not on {wanted}")

for label, value in figures:
    print(f"{label:32s} {value}")
for message in failures[:40]:
    print(f"FAIL {message}")
if len(failures) > 40:
    print(f"FAIL and {len(failures) - 40} more")
print("floorplan check", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
