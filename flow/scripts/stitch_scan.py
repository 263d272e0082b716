"""Stitch the scan flip-flops of pge into chains by location: seven on clk and one on pclk."""

import argparse
import json
import re
import sys

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--core-chains", type=int, default=7)
parser.add_argument("--chains", required=True, help="chain order and inversion, for the scan flush test")
parser.add_argument("--report", required=True)
args = parser.parse_args()

session = Session()
session.tcl(f"read_db {args.input}")
block = session.block
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
buffer_master = db.findMaster("BUFx4f_ASAP7_75t_R")
row_height = next(iter(block.getRows())).getSite().getHeight()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, depth=8):
    """The clock port behind a flip-flop's clock net, through gates and buffers."""
    while depth > 0:
        if net.getName() in ("clk", "pclk"):
            return net.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if inst.getMaster().getName().startswith("ICG"):
            inputs = [inst.findITerm("CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
        depth -= 1
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


flops = {"clk": [], "pclk": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root not in flops:
        sys.exit(f"stitch_scan: {inst.getName()} is clocked from neither clk nor pclk")
    flops[root].append(inst)


def next_flop(inst, depth=3):
    """The flip-flop whose D a synchronizer's first stage feeds, through inverters and buffers."""
    net = inst.findITerm("QN").getNet()
    for _ in range(depth):
        if net is None:
            return None
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]
        if len(loads) != 1:
            return None
        load = loads[0].getInst()
        if load.getMaster().getName().startswith("SDF") and loads[0].getMTerm().getName() == "D":
            return load
        outputs = [iterm for iterm in load.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None
        net = outputs[0].getNet()
    return None


def snake(insts):
    """Up the west half and back down the east half, each half row by row in alternate directions."""
    insts = sorted(insts, key=lambda inst: centre(inst)[0])
    middle = len(insts) // 2
    order = []
    for half, upward in ((insts[:middle], True), (insts[middle:], False)):
        rows = {}
        for inst in half:
            rows.setdefault(int(centre(inst)[1] // row_height), []).append(inst)
        for count, row in enumerate(sorted(rows, reverse=not upward)):
            order.extend(sorted(rows[row], key=lambda inst: centre(inst)[0], reverse=count % 2 == 1))
    return order


# Core chains in stripes of equal count from west to east, the APB chain alone
core = sorted(flops["clk"], key=lambda inst: centre(inst)[0])
size = -(-len(core) // args.core_chains)
chains = [("clk", snake(core[k * size:(k + 1) * size])) for k in range(args.core_chains)]
chains.append(("pclk", snake(flops["pclk"])))

# A synchronizer's first stage is followed by its own second stage, so that its output reaches no
# other flip-flop and no chain ends on it
where = {}
for index, (_, chain) in enumerate(chains):
    for inst in chain:
        where[inst.getName()] = index
first_stages = [inst for _, chain in chains for inst in chain if re.search(r"_sync\.first_stage_reg", inst.getName())]
for first in first_stages:
    second = next_flop(first)
    if second is None or second.getName() not in where:
        sys.exit(f"stitch_scan: no second stage found after {first.getName()}")
    if where[second.getName()] != where[first.getName()] and chains[where[second.getName()]][0] != chains[where[first.getName()]][0]:
        sys.exit(f"stitch_scan: {first.getName()} and {second.getName()} have different clocks")
    chains[where[second.getName()]][1].remove(second)
    chain = chains[where[first.getName()]][1]
    chain.insert(chain.index(first) + 1, second)
    where[second.getName()] = where[first.getName()]


def port_buffer(name, input_net, output_net, bterm):
    """A buffer by the port's pin, so that every switching port has one."""
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output_net)
    box = next(iter(bterm.getBPins())).getBBox()
    core_box = block.getCoreArea()
    x = min(max(box.xMin(), core_box.xMin()), core_box.xMax() - buffer_master.getWidth())
    y = min(max(box.yMin(), core_box.yMin()), core_box.yMax() - buffer_master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def output_net(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "__qn")
        inst.findITerm("QN").connect(net)
    return net


records = []
lines = ["chain clock length inverting scan-in end scan-out end"]
for index, (clock, chain) in enumerate(chains):
    if not chain:
        sys.exit(f"stitch_scan: chain {index} is empty")
    if re.search(r"_sync\.first_stage_reg", chain[-1].getName()):
        sys.exit(f"stitch_scan: chain {index} ends on {chain[-1].getName()}")

    # scan_in through its buffer to the first SI
    scan_in = block.findBTerm(f"scan_in[{index}]")
    head = odb.dbNet_create(block, f"scan_in_{index}_buffered")
    port_buffer(f"scan_in_{index}_buffer", scan_in.getNet(), head, scan_in)
    previous = head
    for inst in chain:
        if inst.findITerm("SI").getNet() is not None:
            inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)

    # The last QN through a buffer to scan_out, in place of the RTL's tie
    scan_out = block.findBTerm(f"scan_out[{index}]")
    port_net = scan_out.getNet()
    for iterm in list(port_net.getITerms()):
        if iterm.getInst().getMaster().getName().startswith("TIELO"):
            odb.dbInst_destroy(iterm.getInst())
    port_buffer(f"scan_out_{index}_buffer", previous, port_net, scan_out)

    # Every SDFH stores SI and shows it inverted on QN, so a chain of odd length inverts
    inverting = len(chain) % 2 == 1
    records.append({"chain": index, "clock": clock, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                    "length": len(chain), "inverting": inverting, "flops": [inst.getName() for inst in chain]})
    lines.append(f"{index:5d} {clock:5s} {len(chain):6d} {str(inverting):9s} {chain[0].getName()} {chain[-1].getName()}")

with open(args.chains, "w") as output:
    json.dump({"generator": "flow/scripts/stitch_scan.py",
               "note": "flops run from scan_in to scan_out; each stores SI and drives QN, so scan_out after "
                       "length shifts equals scan_in inverted when inverting is true",
               "chains": records}, output, indent=1)
with open(args.report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))

session.tcl(f"write_db {args.output}")
