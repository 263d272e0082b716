"""Link the synthesized netlist, drop the synthesis buffers and put a scan flip-flop in the place of every plain one."""

import argparse
import re
import sys

import odb
from session import Session

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

session = Session()
session.tcl("source flow/setup.tcl")
session.tcl(f"read_design {args.netlist}")

# The synthesis buffers go, repair buffers the placed nets instead
session.tcl("remove_buffers")
block = session.block
db = block.getDataBase()

# Plain flip-flop to scan twin. SDFH and SDFL store D exactly as DFFHQN and DFFLQN do while
# SE is low, and both give QN, so the data pins carry over one for one.
twins = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
plain = re.compile(r"^(DFFHQN|DFFLQN)x(\d)_ASAP7_75t_(R|L|SL)$")
no_twin = re.compile(r"^DFF[HL]Qx4_ASAP7_75t_")


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    sys.exit(f"scan_swap: no master {name}")


scan_enable = block.findNet(args.scan_enable)
if scan_enable is None:
    sys.exit(f"scan_swap: no net {args.scan_enable}")

swapped = {}
area_before = 0.0
area_after = 0.0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / 1e6
    if no_twin.match(name):
        sys.exit(f"scan_swap: {inst.getName()} is a {name}, which has no scan twin")
    match = plain.match(name)
    if not match:
        area_before += area if not master.isBlock() else 0.0
        area_after += area if not master.isBlock() else 0.0
        continue
    family, drive, flavour = match.groups()
    twin = find_master(f"{twins[family]}x{drive}_ASAP7_75t_{flavour}")

    # Same name, same nets. Until the chains are stitched, SI takes the register's own QN, so that
    # every SI is a timed endpoint with the short shift path of a chain link.
    instance_name = inst.getName()
    inst.rename(instance_name + "__plain")
    scan = odb.dbInst_create(block, twin, instance_name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        scan.findITerm(iterm.getMTerm().getName()).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    output = scan.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, instance_name + "__qn")
        scan.findITerm("QN").connect(output)
    scan.findITerm("SI").connect(output)
    odb.dbInst_destroy(inst)

    swapped[name] = swapped.get(name, 0) + 1
    area_before += area
    area_after += twin.getWidth() * twin.getHeight() / 1e6

session.tcl(f"write_db {args.output}")

with open(args.report, "w") as report:
    report.write("plain master          swapped\n")
    for name in sorted(swapped):
        report.write(f"{name:22s}{swapped[name]:8d}\n")
    report.write(f"flip-flops swapped    {sum(swapped.values()):8d}\n")
    report.write(f"cell area before um2  {area_before:10.1f}\n")
    report.write(f"cell area after um2   {area_after:10.1f}\n")
print(open(args.report).read())
