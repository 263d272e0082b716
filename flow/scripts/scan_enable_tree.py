"""Distribute scan_en to every pin that it reaches through a buffer tree built from the pins' locations."""

import argparse
import sys

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--port", default="scan_en")
parser.add_argument("--buffer", default="BUFx8_ASAP7_75t_R")
parser.add_argument("--leaf-sinks", type=int, default=32, help="most pins on one leaf buffer")
parser.add_argument("--leaf-span", type=float, default=30.0, help="largest half perimeter, in um, of a leaf's pins")
parser.add_argument("--branch-sinks", type=int, default=256, help="most pins under one branch buffer")
parser.add_argument("--branch-span", type=float, default=48.0, help="largest half perimeter, in um, under a branch")
parser.add_argument("--max-slew", type=float, default=120.0, help="highest estimated slew, in ps, at a pin of the tree")
parser.add_argument("--report", required=True)
args = parser.parse_args()

session = Session()
session.tcl("source flow/setup.tcl")
session.tcl(f"read_design {args.input}")
block = session.block
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
master = db.findMaster(args.buffer)
if master is None:
    sys.exit(f"scan_enable_tree: no master {args.buffer}")


def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def reach(net, through):
    """The buffers below a net that pass the test, and the other input pins that they drive."""
    buffers = []
    pins = []
    nets = [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if through(inst):
                buffers.append(inst)
                nets.append(output_of(inst).getNet())
            else:
                pins.append(iterm)
    return buffers, pins


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# The port keeps the buffer that buffer_ports gave it. Whatever lies beyond it through buffers
# (placement's repair buffers, or the tree of an earlier run) is taken out, and the pins that it
# reached are the sinks.
port = block.findBTerm(args.port)
if port is None:
    sys.exit(f"scan_enable_tree: no port {args.port}")
loads = [iterm for iterm in port.getNet().getITerms() if iterm.isInputSignal()]
if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
    sys.exit(f"scan_enable_tree: {args.port} must drive exactly one port buffer")
port_buffer = loads[0].getInst()
root_net = output_of(port_buffer).getNet()

old_buffers, sinks = reach(root_net, lambda inst: inst.getMaster().getName().startswith("BUF"))
if not sinks:
    sys.exit(f"scan_enable_tree: {args.port} reaches no pin")
sink_names = sorted(pin_name(iterm) for iterm in sinks)

# dont_touch is cleared on all of them first, since destroying one disconnects the next
for inst in old_buffers:
    inst.setDoNotTouch(False)
for inst in old_buffers:
    net = output_of(inst).getNet()
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
for iterm in sinks:
    iterm.disconnect()


# Clusters by recursive bisection along the longer side. Where a group has too many pins, the cut
# leaves whole multiples of the count on both sides, so that clusters come out near full. Where it
# is only too wide, the cut is at the middle of its extent, so that an outlying pin (a spare
# flip-flop) is parted from the rest at once instead of dragging a chain of halvings behind it.
def extent(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def cut(points, count):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: (p[axis], p[1 - axis]))
    parts = -(-len(points) // count)
    if parts > 1:
        middle = len(ordered) * (parts // 2) // parts
    else:
        half = (ordered[0][axis] + ordered[-1][axis]) / 2
        middle = sum(1 for p in ordered if p[axis] <= half)
    return ordered[:middle], ordered[middle:]


def bisect(points, count, span):
    if len(points) <= count and (len(points) == 1 or extent(points) <= span * dbu):
        return [points]
    first, second = cut(points, count)
    return bisect(first, count, span) + bisect(second, count, span)


def node(children):
    return {"x": sum(c["x"] for c in children) // len(children),
            "y": sum(c["y"] for c in children) // len(children), "children": children}


def pins(points):
    return [{"x": p[0], "y": p[1], "pin": p[2]} for p in points]


# A binary trunk down to branches, each branch driving a few leaves. A trunk net has two loads, so
# its long wire costs little slew. Nets both wide and loaded with many pins are what repair built
# at the far ends of scan_en once the clock gates were split, and on the routed layout their slew
# came out more than twice the estimate (sign-off run full-03). One or two stray pins hang on the
# branch net without a buffer of their own.
def trunk(points):
    if len(points) <= args.branch_sinks and extent(points) <= args.branch_span * dbu:
        children = []
        for group in bisect(points, args.leaf_sinks, args.leaf_span):
            children += pins(group) if len(group) <= 2 else [node(pins(group))]
        return children[0] if len(children) == 1 and "children" in children[0] else node(children)
    first, second = cut(points, args.branch_sinks)
    return node([trunk(first), trunk(second)])


root = trunk([(*centre(iterm.getInst()), iterm) for iterm in sinks])

# Buffers start inside the core and off the SRAMs, and detailed placement gives them sites
width = master.getWidth()
height = master.getHeight()
blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blocked.append((box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu))


def free(x, y):
    if not (core.xMin() + width <= x <= core.xMax() - width and core.yMin() + height <= y <= core.yMax() - height):
        return False
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked)


def start_point(x, y):
    x = min(max(x, core.xMin() + width), core.xMax() - width)
    y = min(max(y, core.yMin() + height), core.yMax() - height)
    if free(x, y):
        return x, y
    exits = []
    for x0, y0, x1, y1 in blocked:
        exits += [(x0 - width, y), (x1 + width, y), (x, y0 - height), (x, y1 + height)]
    return min((p for p in exits if free(*p)), key=lambda p: abs(p[0] - x) + abs(p[1] - y))


supply = block.findNet("VDD")
ground = block.findNet("VSS")
levels = {}
leaf_sizes = []
leaf_spans = []
hung = 0


def build(tree, driver_net, depth):
    global hung
    if "pin" in tree:
        tree["pin"].connect(driver_net)
        return
    index = levels.get(depth, 0)
    levels[depth] = index + 1
    buffer = odb.dbInst_create(block, master, f"scan_enable_buffer_{depth}_{index}")
    net = odb.dbNet_create(block, f"scan_enable_{depth}_{index}")
    x, y = start_point(tree["x"], tree["y"])
    buffer.setLocation(x - width // 2, y - height // 2)
    buffer.setPlacementStatus("PLACED")
    input_of(buffer).connect(driver_net)
    output_of(buffer).connect(net)
    for iterm in buffer.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(supply)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(ground)
    # The buffers are kept from resizing and removal, because repair judges these nets on its own
    # wire estimate. The nets stay free, so that repair can still buffer a load added later.
    buffer.setDoNotTouch(True)
    children = tree["children"]
    if all("pin" in child for child in children):
        leaf_sizes.append(len(children))
        leaf_spans.append(extent([(c["x"], c["y"]) for c in children]) / dbu)
    elif any("pin" in child for child in children):
        hung += sum(1 for child in children if "pin" in child)
    for child in children:
        build(child, net, depth + 1)


build(root, root_net, 0)

# Every sink is reached exactly once from the port, through this tree's buffers only
_, reached = reach(root_net, lambda inst: inst.getName().startswith("scan_enable_buffer_"))
if sorted(pin_name(iterm) for iterm in reached) != sink_names:
    sys.exit(f"scan_enable_tree: {len(reached)} pins reached of {len(sink_names)}")

# Estimated slew at every input of the tree, the worst of both corners
session.tcl("set ::pge_scan_free 1")
session.tcl("read_sdc constraints/pge_func.sdc")
session.tcl("estimate_parasitics -placement")
session.tcl("""proc scan_enable_worst_slew {nets} {
  set worst {0 none}
  foreach net [get_nets $nets] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  return [join $worst]
}""")
worst_slew, worst_pin = session.tcl(f"scan_enable_worst_slew {{{root_net.getName()} scan_enable_*}}").split(maxsplit=1)
worst_slew = float(worst_slew)

lines = [f"pins                   {len(sink_names)}",
         f"buffers removed        {len(old_buffers)}",
         f"buffers added          {sum(levels.values())} {args.buffer}",
         f"levels below the port  {len(levels)}"]
for depth in sorted(levels):
    lines.append(f"  level {depth:2d}             {levels[depth]}")
lines += [f"pins per leaf          {min(leaf_sizes)} to {max(leaf_sizes)}, mean {sum(leaf_sizes) / len(leaf_sizes):.1f}",
          f"leaf half perimeter    at most {max(leaf_spans):.1f} um",
          f"pins on branch nets    {hung}",
          f"worst estimated slew   {worst_slew:.1f} ps at {worst_pin}"]
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

if worst_slew > args.max_slew:
    sys.exit(f"scan_enable_tree: {worst_slew:.1f} ps at {worst_pin}, over {args.max_slew:.0f} ps")
session.tcl(f"write_db {args.output}")
