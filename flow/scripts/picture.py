"""Draws a placed or routed DEF as a PNG, cells coloured by kind: python3 picture.py DESIGN.def OUT.png"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

LEF = "/opt/orfs/flow/platforms/asap7/lef/"

KINDS = [
    ("sram", r"^fakeram", 0x2050c0),
    ("scan flop", r"^SDF", 0xd04040),
    ("clock gate", r"^ICG", 0x20a020),
    ("buffer", r"^(BUF|HB|CKINV)", 0xe0a020),
    ("logic", r".", 0x909090),
]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [LEF + name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                            "fakeram_256x64.lef")]
config.produce_special_routing = False
config.produce_routing = False
config.produce_via_geometry = False
source = db.Layout()
source.read(sys.argv[1], options)
top = source.top_cell()

# The LEF views carry no drawn shapes, so each cell is drawn at its LEF size.
sizes = {}
for path in config.lef_files:
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = [picture.layer(index + 1, 0) for index in range(len(KINDS) + 1)]
canvas.shapes(layers[-1]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    kind = next(index for index, (_, pattern, _) in enumerate(KINDS) if re.match(pattern, name))
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (_, _, colour) in enumerate(KINDS + [("die", "", 0x000000)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if index < len(KINDS) else 1
    properties.width = 0 if index < len(KINDS) else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 820)
