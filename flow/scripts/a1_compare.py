"""A1 against A0: the same cells in the same places, and the same M1 wires and supply shapes, before A1 is written out."""

import argparse
import collections
import sys

import odb
from a1_logic import covered

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--plan", help="the plan of a1_plan.py, whose nets are expected to change")
parser.add_argument("--report", required=True)
parser.add_argument("--landings-moved", help="written with the nets whose landings past a pin differ from A0's")
parser.add_argument("--changed", help="written with every net whose wires differ from A0's")
args = parser.parse_args()

# Orientation of a cell's own shapes, as odb places them
ORIENT = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
          "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
          "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x)}


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


def m1_shapes(block):
    """M1 wires and the M1 ends of V1 vias on signal nets, every M1 shape of the supply nets, and each signal
    net's wire as a list of its shapes."""
    wires, landings, supply, routes = collections.Counter(), collections.Counter(), collections.Counter(), {}
    owners = collections.defaultdict(set)
    path, path_shape = odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via.getBottomLayer().getName() == "M1":
                        supply[("via", via.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())] += 1
                elif sbox.getTechLayer().getName() == "M1":
                    supply[("wire", sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())] += 1
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        route = routes.setdefault(net.getName(), [])
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                route.append((shape.isVia(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                if not shape.isVia():
                    if shape.getTechLayer().getName() == "M1":
                        wires[(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
                    continue
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() != "M1":
                    continue
                x, y = path_shape.point.getX(), path_shape.point.getY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getName() == "M1":
                        landing = box(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                        landings[landing] += 1
                        owners[landing].add(net.getName())
    return wires, landings, supply, routes, owners


def pin_shapes(block):
    """M1 pin shapes of every cell with their instance and pin names, binned by row, for the landings to be looked
    up."""
    bins = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        transform = inst.getTransform()
        turn = ORIENT[transform.getOrient()]
        dx, dy = transform.getOffset()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for part in mpin.getGeometry():
                    if part.getTechLayer() is None or part.getTechLayer().getName() != "M1":
                        continue
                    x0, y0 = turn(part.xMin(), part.yMin())
                    x1, y1 = turn(part.xMax(), part.yMax())
                    shape = box(x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                    for row in range(shape[1] // 1000, shape[3] // 1000 + 1):
                        bins[row].append((shape, inst.getName(), mterm.getName()))
    return bins


_, before = read(args.before)
_, after = read(args.after)
failures = []
lines = []

# Cells: none added, removed, moved, turned, resized or unfixed
cells_before, cells_after = cells(before), cells(after)
added = sorted(set(cells_after) - set(cells_before))
removed = sorted(set(cells_before) - set(cells_after))
changed = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name] != cells_after[name])
lines.append(f"cells                     {len(cells_before)} in A0, {len(cells_after)} in A1")
lines.append(f"cells added               {len(added)}")
lines.append(f"cells removed             {len(removed)}")
lines.append(f"cells moved or resized    {len(changed)}")
for kind, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
    if names:
        failures.append(f"{len(names)} cells {kind}, such as {names[0]}")

# M1: no signal wire, and the supply shapes as they were
wires_before, landings_before, supply_before, routes_before, owners_before = m1_shapes(before)
wires_after, landings_after, supply_after, routes_after, owners_after = m1_shapes(after)
lines.append(f"M1 signal wires           {sum(wires_before.values())} in A0, {sum(wires_after.values())} in A1")
lines.append(f"M1 supply shapes          {sum(supply_before.values())} in A0, {sum(supply_after.values())} in A1")
if wires_before != wires_after:
    failures.append(f"M1 signal wires differ: {sum((wires_after - wires_before).values())} new, "
                    f"{sum((wires_before - wires_after).values())} gone")
if supply_before != supply_after:
    failures.append("M1 supply shapes differ")

# Nets whose wires changed: those of the plan, and any neighbour that the router moved
planned = set()
if args.plan:
    for line in open(args.plan):
        fields = line.rstrip("\n").split("\t")
        planned.add(fields[-1])
        if fields[0] == "connect":
            inst = before.findInst(fields[1])
            old = inst.findITerm(fields[2]).getNet() if inst is not None else None
            if old is not None:
                planned.add(old.getName())
changed_nets = sorted(name for name in set(routes_before) | set(routes_after)
                      if routes_before.get(name) != routes_after.get(name))
neighbours = [name for name in changed_nets if name not in planned]
lines.append(f"nets with new wires       {len(changed_nets)}, {len(neighbours)} of them not in the plan")
lines += [f"  moved by the router: {name}" for name in neighbours]
if args.changed:
    with open(args.changed, "w") as output:
        output.write("".join(f"{name}\n" for name in changed_nets))

# V1 may change, and with it the M1 end of each via that lands on a pin. Those ends are counted, and
# those that reach past the pin's own M1 are listed, since they change the M1 mask a little.
gone = landings_before - landings_after
new = landings_after - landings_before
lines.append(f"V1 landings on M1         {sum(landings_before.values())} in A0, {sum(landings_after.values())} in A1, "
             f"{sum(gone.values())} gone, {sum(new.values())} new")
bins = pin_shapes(after)


def a1_owners(shape):
    """A1's nets on the pins under the middle of a landing: a landing that is gone must come back on the net that
    reaches that pin now, which the plan may have changed."""
    middle_x, middle_y = (shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2
    found = set()
    for pin, inst_name, pin_name in bins[middle_y // 1000]:
        if pin[0] <= middle_x <= pin[2] and pin[1] <= middle_y <= pin[3]:
            net = after.findInst(inst_name).findITerm(pin_name).getNet()
            if net is not None:
                found.add(net.getName())
    return found


astray = set()
for kind, shapes, owners in (("gone", gone, owners_before), ("new", new, owners_after)):
    outside = [shape for shape in shapes
               if not covered(shape, [pin[0] for row in range(shape[1] // 1000, shape[3] // 1000 + 1)
                                      for pin in bins[row]])]
    lines.append(f"V1 landings {kind:4s} reaching past the pin's own M1   {len(outside)}")
    for shape in sorted(outside):
        nets = (a1_owners(shape) or owners[shape]) if kind == "gone" else owners[shape]
        lines.append(f"  {shape} dbu on {' '.join(sorted(nets))}")
        astray |= nets


def middle(shape):
    return (shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2


def pins_under(point):
    return [(pin, inst_name, pin_name) for pin, inst_name, pin_name in bins[point[1] // 1000]
            if pin[0] <= point[0] <= pin[2] and pin[1] <= point[1] <= pin[3]]


# Each new landing by the pin under it: a pin that A0 reached elsewhere could have kept A0's landing, while a pin
# that A0 did not reach (a used spare's output) needs a new one.
reached = set()
for shape in landings_before:
    for pin, inst_name, pin_name in pins_under(middle(shape)):
        reached.add((inst_name, pin_name))
elsewhere, unreached = 0, []
for shape in sorted(new.elements()):
    under = pins_under(middle(shape))
    if any(key in reached for key in ((inst_name, pin_name) for _, inst_name, pin_name in under)):
        elsewhere += 1
    else:
        unreached.append(" ".join(sorted({f"{inst_name}/{pin_name}" for _, inst_name, pin_name in under}))
                         or f"{shape} dbu on no pin")
lines.append(f"V1 landings new  on a pin that A0 reached elsewhere   {elsewhere}")
lines.append(f"V1 landings new  on a pin that A0 did not reach       {len(unreached)}")
lines += [f"  {pin}" for pin in unreached]
if args.landings_moved:
    with open(args.landings_moved, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(astray)))

lines += [f"FAIL {message}" for message in failures]
lines.append("base layers: " + ("differ" if failures else "M1 and the cells are as in A0"))
with open(args.report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
