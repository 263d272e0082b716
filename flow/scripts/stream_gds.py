"""Stream a DEF to GDS with the kit's layer map, the cells' own GDS merged in."""

import re
import sys

import pya

lef_dir = f"{platform}/lef"
flavours = [vt.replace("VT", "") for vt in vts.split()]

# LEF paths are given whole, since the platform's .lyt counts them from the DEF's folder and a
# DEF elsewhere would lose its vias with a warning only
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = ([f"{lef_dir}/asap7_tech_1x_201209.lef"]
                                   + [f"{lef_dir}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
                                   + [f"{lef_dir}/{macro}.lef" for macro in macros.split()])

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells come from their own GDS. The SRAMs have none in the kit, so they stay empty boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
final.write(output)
print(f"wrote {output}: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
