"""A picture of a placed or routed DEF: outline, SRAMs, cells by kind and signal wires."""

import re

import pya

lef_dir = f"{platform}/lef"
flavours = [vt.replace("VT", "") for vt in vts.split()]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = ([f"{lef_dir}/asap7_tech_1x_201209.lef"]
                                   + [f"{lef_dir}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
                                   + [f"{lef_dir}/{macro}.lef" for macro in macros.split()])
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
# Cell sizes from the LEF, since the cells are read without geometry
sizes = {}
for lef in options.lefdef_config.lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# A flat drawing of our own: one layer for each kind of cell, and the signal wires of M2 to M7
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
kinds = {
    "outline": (0x000000, 0xffffff, 1),
    "sram": (0x364fc7, 0x91a7ff, 0),
    "flop": (0x2b8a3e, 0x8ce99a, 0),
    "clock": (0xc92a2a, 0xff8787, 0),
    "spare": (0xe67700, 0xffa94d, 0),
    "logic": (0x868e96, 0xced4da, 0),
}
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, start=1)}
wire_colours = {"M2": 0x37b24d, "M3": 0xf59f00, "M4": 0xd6336c, "M5": 0x1098ad, "M6": 0x7048e8, "M7": 0xf76707}
for number, name in enumerate(wire_colours, start=20):
    layers[name] = picture.layer(number, 0)

canvas.shapes(layers["outline"]).insert(top.bbox())
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, int(width / source.dbu), int(height / source.dbu))
    if name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "clock"
    else:
        kind = "logic"
    instance_name = instance.property("#1") or instance.property(1) or ""
    if str(instance_name).startswith("spare"):
        kind = "spare"
    elif str(instance_name).startswith(("clkbuf", "clkload")):
        kind = "clock"
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] = counts.get(kind, 0) + 1
for name in wire_colours:
    index = source.find_layer(pya.LayerInfo(int(name[1]) * 10, 0))
    if index is not None:
        canvas.shapes(layers[name]).insert(top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, index in layers.items():
    info = picture.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if name in kinds:
        frame, fill, hollow = kinds[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name == "outline" else 1 if name == "sram" else 0
    else:
        properties.frame_color = wire_colours[name]
        properties.fill_color = wire_colours[name]
        properties.dither_pattern = 0
        properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = 1200
view.save_image(output, width, int(width * box.height() / box.width()))
print(f"wrote {output}: {counts}")
