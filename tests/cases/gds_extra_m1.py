"""Planted fault for tests/base_layers.py: a copy of a GDS with one M1 box (layer 19/0, 0.018 by 0.1 um) added in
the top cell at a given place, as an A1 that drew M1 would be."""

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--x", type=float, default=10.0, help="lower left corner in um")
parser.add_argument("--y", type=float, default=10.0)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.input)
top = layout.top_cells()[0]
layer = layout.layer(19, 0)
top.shapes(layer).insert(kdb.DBox(args.x, args.y, args.x + 0.018, args.y + 0.1))
layout.write(args.output)
print(f"one M1 box added at ({args.x}, {args.y}) um in {args.output}")
