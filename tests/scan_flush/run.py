"""Scan flush of a pge database or netlist in Icarus, with the kit's cell models and our SRAM models."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--database")
source.add_argument("--netlist")
parser.add_argument("--chains", default=os.path.join(root, "build/pge/scan_chains.json"))
parser.add_argument("--output", default=os.path.join(root, "build/checks/scan_flush"))
parser.add_argument("--threads", default="4")
args = parser.parse_args()


def fail(message):
    print(f"SCAN FLUSH FAIL {message}")
    sys.exit(1)


for tool in ("iverilog", "vvp") + (("openroad",) if args.database else ()):
    if shutil.which(tool) is None:
        fail(f"missing tool {tool}")
cells = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(models) != 5:
    fail(f"expected the five RVT cell model files in {cells}, found {len(models)}")
srams = sorted(glob.glob(os.path.join(root, "sim/fakeram*.v")))
if len(srams) != 3:
    fail(f"expected three SRAM models in sim/, found {len(srams)}")
for path in (args.chains, args.database or args.netlist):
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(args.output, exist_ok=True)

# Chain lengths and inversions from the stitching
try:
    chains = json.load(open(args.chains))["chains"]
    rows = [f"{chain['chain']} {chain['length']} {int(chain['inverting'])}" for chain in chains]
    clocks = [(chain["chain"], chain["clock"]) for chain in chains]
except (ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {args.chains}: {error}")
if clocks != [(index, "clk") for index in range(7)] + [(7, "pclk")]:
    fail(f"{args.chains} does not list chains 0 to 6 on clk and chain 7 on pclk")
table = os.path.join(args.output, "chains.txt")
with open(table, "w") as output:
    output.write("\n".join(rows) + "\n")

# Netlist, with the LVT and SLVT cells on their RVT models, which have the same function
netlist = args.netlist
if args.database:
    netlist = os.path.join(args.output, "pge.v")
    written = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", args.threads,
                              os.path.join(root, "tests/scan_flush/write_netlist.tcl")],
                             env=dict(os.environ, DB=args.database, NETLIST=netlist), capture_output=True, text=True)
    if written.returncode != 0 or not os.path.isfile(netlist):
        fail(f"write_verilog failed: {written.stdout[-400:]}{written.stderr[-400:]}")
text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", open(netlist).read())
flat = os.path.join(args.output, "pge_rvt.v")
with open(flat, "w") as output:
    output.write(text)

# Build and run
binary = os.path.join(args.output, "scan_flush.vvp")
compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", binary,
                           os.path.join(root, "tests/scan_flush/scan_flush_tb.sv"), flat, *srams, *models],
                          capture_output=True, text=True)
with open(os.path.join(args.output, "compile.log"), "w") as log:
    log.write(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    first = (compiled.stderr.strip().splitlines() or ["no message"])[0]
    fail(f"compile error, see {args.output}/compile.log: {first}")
try:
    run = subprocess.run(["vvp", "-n", binary, f"+chains={table}"], capture_output=True, text=True, timeout=1200)
except subprocess.TimeoutExpired:
    fail("vvp ran past 20 minutes")
with open(os.path.join(args.output, "sim.log"), "w") as log:
    log.write(run.stdout + run.stderr)

results = [line for line in run.stdout.splitlines() if line.startswith("SCAN FLUSH")]
print("\n".join(results))
passed = [line for line in results if line.startswith("SCAN FLUSH PASS chain")]
if run.returncode != 0 or len(passed) != 8 or len(results) != 8:
    fail(f"{len(passed)} of 8 chains passed, vvp exit status {run.returncode}, see {args.output}/sim.log")
