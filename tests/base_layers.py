"""A1's base layers against A0's, on the two GDS files: every drawn and pin layer up to M1 (well, fin, gate,
active, selects, local interconnect, V0 and M1) must be the same geometry, which is what a metal-only respin
keeps. Layers from V1 up may differ. Prints one line a layer and ends with PASS or FAIL."""

import argparse
import sys

import klayout.db as kdb

# ASAP7's GDS layer numbers up to M1 (platform KLayout/asap7.lyp); 20 (M2) and 21 (V1) and above may change
BASE_LAYERS = (1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19)
BASE_DATATYPES = (0, 251)

parser = argparse.ArgumentParser()
parser.add_argument("--a0", required=True, help="A0's GDS")
parser.add_argument("--a1", required=True, help="A1's GDS")
parser.add_argument("--report", help="file for the per-layer lines")
parser.add_argument("--list", type=int, default=20, help="differing shapes to list for each layer")
args = parser.parse_args()


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    shapes = kdb.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


before, before_top = read(args.a0)
after, after_top = read(args.a1)
if before.dbu != after.dbu:
    sys.exit(f"FAIL database units differ: {before.dbu} and {after.dbu}")

lines, failed, compared = [], 0, 0
for number in BASE_LAYERS:
    for datatype in BASE_DATATYPES:
        old = region(before, before_top, number, datatype)
        new = region(after, after_top, number, datatype)
        if old.is_empty() and new.is_empty():
            continue
        compared += 1
        difference = old ^ new
        area = difference.area() * before.dbu * before.dbu
        if difference.is_empty():
            lines.append(f"same {number}/{datatype}: {old.count()} merged shapes")
        else:
            failed += 1
            box = difference.bbox()
            lines.append(f"DIFF {number}/{datatype}: {difference.count()} shapes, {area:.6f} um2")
            for index, polygon in enumerate(difference.each()):
                if index >= args.list:
                    break
                box = polygon.bbox()
                side = "A0 only" if not (old & kdb.Region(polygon)).is_empty() else "A1 only"
                lines.append(f"  {side} ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) to "
                             f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")
if compared == 0:
    lines.append("FAIL no base layer found in either file")
    failed = 1
lines.append(f"{'PASS' if not failed else 'FAIL'} base layers: {compared} layers compared, {failed} differ")
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as output:
        output.write(text + "\n")
sys.exit(1 if failed else 0)
