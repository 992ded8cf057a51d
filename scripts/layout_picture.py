import os
import re

import pya

WIDTH = 800
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
COLOURS = {"M2": 0x4a90d9, "M3": 0x3cb371, "M4": 0xe07b39, "M5": 0x9b59b6, "M6": 0xc0392b, "M7": 0x707070}
OUTLINE = (235, 0)

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 - set by klayout -rd
view.load_layer_props(os.path.join(PLATFORM, "KLayout/asap7.lyp"))
view.max_hier()
cell_view = view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell

# MACRO OUTLINES
# The kit has no layout for the fakeram macros, so their cells are empty in the GDS. Their
# outlines are drawn from the LEF sizes, on a layer of the picture's own.
outline = layout.layer(*OUTLINE)
sizes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("fakeram"):
        continue
    if name not in sizes:
        with open(os.path.join(PLATFORM, "lef", f"{name}.lef")) as lef:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
        sizes[name] = pya.DBox(0, 0, float(width), float(height))
    box = sizes[name].transformed(instance.dcplx_trans)
    top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                          pya.DPoint(box.right, box.bottom), box.p1], 0.6))
view.add_missing_layers()

# LAYERS
# M2 to M7 only, each solid in a colour of its own. M1 rails, wells and implants would
# cover the wires at this size.
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = layer.name.split()
    metal = words[3] if len(words) >= 5 and words[4] == "drawing" else None
    outline_layer = (layer.source_layer, layer.source_datatype) == OUTLINE
    layer.visible = metal in COLOURS or outline_layer
    if metal in COLOURS:
        layer.fill_color = layer.frame_color = COLOURS[metal]
        layer.dither_pattern = 0
    elif outline_layer:
        layer.fill_color = layer.frame_color = 0x202020
        layer.dither_pattern = 1
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

box = top.dbbox()
height = round(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)  # noqa: F821 - set by klayout -rd
print(f"{out}: {WIDTH} x {height} pixels")  # noqa: F821
