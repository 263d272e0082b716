"""Landing copies of the cells on the nets that A1 routes again, so that no V1 landing changes A0's M1.

The router may take any access point of a cell's class, and a third of those put VIA12's M1 past the pin (run a1-04).
Every cell on a touched net is given a copy of its master of its own. In the copy each pin on a touched net that A0
lands on past the pin keeps only a piece around A0's via, on its M2 track, so that the new route lands where A0 did,
and each other pin on a touched net is cut back at its ends by the via's M1 enclosure. Pins on other nets keep their
shape, since their A0 wires stay. The copies are written into the build folder at run time, with a pins-only Liberty
so that timing can follow a master swap.

A later pass takes A1's connections and landings from the last pass's database. Its touched nets are those whose
landings past a pin still differ from A0's, and each pin on a locked net (one that an earlier pass changed) keeps only
a piece at its present via, so that the router cannot move that landing again."""

import argparse
import collections
import re
import sys

import odb
from a1_logic import covered

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, help="A0's routed database")
parser.add_argument("--plan", required=True)
parser.add_argument("--tech", required=True, help="technology LEF, for VIA12")
parser.add_argument("--cells", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--output", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--swaps", required=True, help="instance and copy, a pair a line")
parser.add_argument("--report", required=True)
parser.add_argument("--nets", help="the nets to route again, in place of the plan's (a later pass)")
parser.add_argument("--current", help="the last pass's database, whose connections and landings are A1's (a later pass)")
parser.add_argument("--lock", help="nets whose cells keep their pins only at the last pass's landings (a later pass)")
parser.add_argument("--tag", default="", help="marks a later pass's copies")
args = parser.parse_args()

ORIENT = {"R0": lambda x, y: (x, y), "R180": lambda x, y: (-x, -y), "MY": lambda x, y: (-x, y),
          "MX": lambda x, y: (x, -y)}


def fail(message):
    sys.exit(f"a1_landing: {message}")


# VIA12's M1 enclosure
tech = open(args.tech).read()
via = re.search(r"^VIA VIA12\b.*?^END VIA12", tech, re.S | re.M)
enclosure = via and re.search(r"LAYER M1 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", via.group(0))
if not enclosure:
    fail(f"no VIA12 with an M1 rectangle in {args.tech}")

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
x0, y0, x1, y1 = (round(float(value) * dbu) for value in enclosure.groups())
half_x, half_y = (x1 - x0) // 2, (y1 - y0) // 2
# A held piece: 42 nm of an 18 nm pin is over M1's minimum area (0.000666 um2), and its ends stay 5 nm or more
# from the M2 tracks on either side (pitch 36 nm)
track = round(0.036 * dbu)
length = round(0.042 * dbu)

# Connections after the plan
moved = {}
new_nets = set()
for line in open(args.plan):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "net":
        new_nets.add(fields[1])
    elif fields[0] == "connect":
        moved[(fields[1], fields[2])] = fields[3]
touched = set(new_nets) | set(moved.values())
for inst_name, pin in moved:
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"no instance {inst_name}")
    net = inst.findITerm(pin).getNet()
    if net is not None:
        touched.add(net.getName())

# A later pass reads A1's connections from the last pass's database, in which the plan is done
def names(path):
    return {line.strip() for line in open(path) if line.strip()} if path else set()


current = block
if args.current:
    current_db = odb.dbDatabase.create()
    odb.read_db(current_db, args.current)
    current = current_db.getChip().getBlock()
    moved, new_nets = {}, set()
if args.nets:
    touched = names(args.nets)
locked = names(args.lock) - touched
for name in (touched - new_nets) | locked:
    if current.findNet(name) is None:
        fail(f"no net {name}")


def a1_net(iterm):
    key = (iterm.getInst().getName(), iterm.getMTerm().getName())
    if key in moved:
        return moved[key]
    return iterm.getNet().getName() if iterm.getNet() is not None else None


def signal(iterm):
    return iterm.getMTerm().getSigType() not in ("POWER", "GROUND")


# Cells with a pin on a touched or locked net
chosen = {}
for name in (touched - new_nets) | locked:
    for iterm in current.findNet(name).getITerms():
        chosen[iterm.getInst().getName()] = iterm.getInst()
for (inst_name, _), net_name in moved.items():
    if net_name in touched:
        chosen[inst_name] = block.findInst(inst_name)


def pin_rects(iterm):
    """M1 rectangles of a pin in die coordinates."""
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in iterm.getGeometries()
            if layer.getName() == "M1"]


def landings(source):
    """V1 landings on the chosen cells' pins in a database, found on their nets' wires."""
    found = collections.defaultdict(list)
    pins_by_net = collections.defaultdict(list)
    for inst_name in chosen:
        for iterm in source.findInst(inst_name).getITerms():
            if iterm.getNet() is not None and signal(iterm):
                pins_by_net[iterm.getNet().getName()].append(iterm)
    path, path_shape = odb.dbWirePath(), odb.dbWirePathShape()
    for name, iterms in pins_by_net.items():
        wire = source.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    continue
                via_master = shape.getTechVia() or shape.getVia()
                if via_master.getBottomLayer().getName() != "M1":
                    continue
                x, y = path_shape.point.getX(), path_shape.point.getY()
                for iterm in iterms:
                    if any(rx0 <= x <= rx1 and ry0 <= y <= ry1 for rx0, ry0, rx1, ry1 in pin_rects(iterm)):
                        found[(iterm.getInst().getName(), iterm.getMTerm().getName())].append((x, y))
                        break
    return found


landing_pins = landings(block)
current_pins = landings(current) if args.current else {}


def cut_back(x0, y0, x1, y1):
    """The rectangle shortened at both ends by the enclosure along its length, or None where no length is left."""
    if y1 - y0 >= x1 - x0:
        if x1 - x0 < 2 * half_x or y1 - y0 <= 2 * half_y:
            return None
        return x0, y0 + half_y, x1, y1 - half_y
    if y1 - y0 < 2 * half_y or x1 - x0 <= 2 * half_x:
        return None
    return x0 + half_x, y0, x1 - half_x, y1


def window(centre, start, end):
    """A span of the held length around centre, inside [start, end] where it can be, clear of the next tracks."""
    lowest, highest = centre - track + 5, centre + track - length - 5
    low = min(max(start, lowest), highest)
    if low + length > end:
        low = max(min(end - length, highest), lowest)
    return low, low + length


def held(x, y, rects):
    """The piece of the pin under a via at (x, y) that holds the via in place: as wide as the pin rectangle, long
    enough for M1's minimum area, and on an upright pin clear of the M2 tracks next to it, inside the pin where it
    can be."""
    under = [rect for rect in rects if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
    if not under:
        fail(f"no pin rectangle under the landing at ({x}, {y})")
    upright = [rect for rect in under if rect[3] - rect[1] >= rect[2] - rect[0]]
    if upright:
        x0, y0, x1, y1 = upright[0]
        low, high = window(y, y0, y1)
        return x0, low, x1, high
    # Along a level piece the via may take any place, so the piece is centred on it, past the pin's end where the pin
    # is shorter than the piece
    x0, y0, x1, y1 = under[0]
    low = min(max(x - length // 2, x0), x1 - length) if x1 - x0 >= length else x - length // 2
    return low, y0, low + length, y1


def to_master(inst, x, y):
    orient = inst.getOrient()
    if orient not in ORIENT:
        fail(f"{inst.getName()} has orientation {orient}")
    dx, dy = inst.getTransform().getOffset()
    return ORIENT[orient](x - dx, y - dy)


def master_rect(inst, rect):
    ax, ay = to_master(inst, rect[0], rect[1])
    bx, by = to_master(inst, rect[2], rect[3])
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Master text from the cell LEFs: plain lines, and (pin, lines) for each PIN block
texts = {}
for path_name in args.cells:
    macro, pin = None, None
    for line in open(path_name):
        words = line.split()
        if macro is None:
            if words[:1] == ["MACRO"]:
                macro = words[1]
                texts[macro] = []
            continue
        if pin is not None:
            pin[1].append(line)
            if words == ["END", pin[0]]:
                texts[macro].append(tuple(pin))
                pin = None
            continue
        if words[:1] == ["PIN"]:
            pin = [words[1], [line]]
        elif words == ["END", macro]:
            macro = None
        else:
            texts[macro].append(line)


def lef_rect(rect):
    return "        RECT " + " ".join(f"{value / dbu:.3f}" for value in rect) + " ;\n"


def pin_lines(lines, rects):
    """A PIN block with its M1 rectangles replaced."""
    result, layer, written = [], None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["RECT"] and layer == "M1":
            if not written:
                result.extend(lef_rect(rect) for rect in rects)
                written = True
            continue
        result.append(line)
    return result


lef, liberty, swaps = [], [], []
counts = collections.Counter()
for index, (inst_name, inst) in enumerate(sorted(chosen.items())):
    master = inst.getMaster().getName()
    if master not in texts:
        fail(f"no cell {master} in the cell LEFs")
    copy = f"{master}_A1LAND{args.tag}_{index}"
    shapes = {}
    # Pins of one cell on one net (a spare's tied inputs) are not locked, since pin access would then give each its own via
    sharing = collections.Counter(iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None)
    for iterm in inst.getITerms():
        if not signal(iterm):
            continue
        pin = iterm.getMTerm().getName()
        landings = landing_pins.get((inst_name, pin))
        rects = pin_rects(iterm)
        if iterm.getNet() is not None and iterm.getNet().getName() in locked and (inst_name, pin) in current_pins \
                and sharing[iterm.getNet().getName()] == 1:
            shapes[pin] = [master_rect(inst, held(x, y, rects)) for x, y in sorted(set(current_pins[(inst_name, pin)]))]
            counts["pins locked at their landings"] += 1
            continue
        if not (a1_net(iterm) in touched or iterm.getNet() is not None and iterm.getNet().getName() in touched):
            continue
        past = sorted({(x, y) for x, y in landings or []
                       if not covered((x - half_x, y - half_y, x + half_x, y + half_y), rects)})
        if past:
            shapes[pin] = [master_rect(inst, held(x, y, rects)) for x, y in past]
            counts["pins held at a landing past it"] += 1
        else:
            cut = [rect for rect in (cut_back(*rect) for rect in pin_rects(iterm)) if rect is not None]
            if cut:
                shapes[pin] = [master_rect(inst, rect) for rect in cut]
                counts["pins cut back"] += 1
            else:
                counts["pins on touched nets kept whole"] += 1
    if not shapes:
        continue
    lef.append(f"MACRO {copy}\n")
    liberty.append(f"  cell ({copy}) {{\n")
    for part in texts[master]:
        if isinstance(part, tuple):
            pin, lines = part
            lef.extend(pin_lines(lines, shapes[pin]) if pin in shapes else lines)
            direction = next((line.split()[1].lower() for line in lines if line.split()[:1] == ["DIRECTION"]), None)
            mterm = inst.getMaster().findMTerm(pin)
            if direction in ("input", "output", "inout") and mterm.getSigType() not in ("POWER", "GROUND"):
                liberty.append(f"    pin ({pin}) {{ direction : {direction}; }}\n")
        elif part.split()[:1] == ["FOREIGN"]:
            lef.append(part.replace(f" {master} ", f" {copy} ", 1))
        else:
            lef.append(part)
    lef.append(f"END {copy}\n\n")
    liberty.append("  }\n")
    swaps.append(f"{inst_name} {copy}\n")

with open(args.output, "w") as output:
    output.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n' + "".join(lef) + "END LIBRARY\n")
with open(args.liberty, "w") as output:
    output.write("library (a1_landing) {\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
                 "  capacitive_load_unit (1, ff);\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n"
                 + "".join(liberty) + "}\n")
with open(args.swaps, "w") as output:
    output.write("".join(swaps))
summary = [f"touched nets                      {len(touched)}",
           f"cells on landing copies           {len(swaps)} of {len(chosen)} on touched or locked nets"]
summary += [f"{kind:34s}{count}" for kind, count in sorted(counts.items())]
with open(args.report, "w") as output:
    output.write("\n".join(summary) + "\n")
print("\n".join(summary))
