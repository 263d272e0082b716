"""Writes a bench design file for the seed soak: every bench run of a design file, repeated with other seeds.

The committed design file names each run once with a fixed seed. The soak gives each run the seeds
first, first + 1, ... first + count - 1 in place of its own, so that the sign-off command's bench runs them
all (make soak, make a1-soak). The output is generated into the build folder and never committed."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the committed design file")
parser.add_argument("--output", required=True)
parser.add_argument("--seeds", type=int, required=True, help="seeds for each run")
parser.add_argument("--first", type=int, default=1000, help="the first seed")
args = parser.parse_args()

design = json.load(open(args.design))
runs = []
for plusargs in design["bench"]["plusargs"]:
    if not re.search(r"\+seed=\d+", plusargs):
        sys.exit(f"seeds: no +seed= in the run '{plusargs}'")
    for seed in range(args.first, args.first + args.seeds):
        runs.append(re.sub(r"\+seed=\d+", f"+seed={seed}", plusargs))
design["bench"]["plusargs"] = runs
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"seeds: {len(runs)} runs ({len(runs) // args.seeds} runs x {args.seeds} seeds from {args.first}) in {args.output}")
