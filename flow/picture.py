# layout picture of a placed or routed DEF, drawn by KLayout:
#   klayout -zz -r flow/picture.py -rd def=IN.def -rd png=OUT.png -rd extra_lefs="A.lef B.lef" -rd size=600x560
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
lefs = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
lefs += [os.path.abspath(path) for path in globals().get("extra_lefs", "").split()]
width, height = [int(part) for part in globals().get("size", "600x560").split("x")]

# Every macro is drawn from its LEF. A LEF macro with a FOREIGN line (the kit's
# cells and the partition) otherwise becomes an empty cell, which KLayout marks
# with a dark box that spills over the die edges at this scale.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# die outline and the block's own signal pins on layers of their own
die = layout.layer(pya.LayerInfo(1000, 0, "die"))
pins = layout.layer(pya.LayerInfo(1001, 0, "pins"))
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name == "OUTLINE":
        top.shapes(die).insert(top.shapes(layer))
    if name in ("met2.PIN", "met3.PIN", "met4.PIN"):
        top.shapes(pins).insert(top.shapes(layer))


def layer_named(name):
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name == name:
            return layout.get_info(layer)
    return None


# Each entry is drawn over the ones before it. The partitions and tables show as
# grey blocks under the routing, and the rest (cells, vias, met1) is left out.
solid, hollow, sparse = 0, 1, 3
styles = [
    ("met2.OBS", 0xa0a0a0, solid, 1),
    ("met3.OBS", 0xa0a0a0, solid, 1),
    ("met4.OBS", 0xa0a0a0, solid, 1),
    ("met2", 0x7098e8, sparse, 1),
    ("met3", 0x60b888, sparse, 1),
    ("met4", 0xc090d8, sparse, 1),
    ("met5", 0xe0c070, sparse, 1),
    ("die", 0x000000, hollow, 2),
    ("pins", 0xe00000, solid, 3),
]
view.clear_layers()
for name, color, pattern, line in styles:
    info = layer_named(name)
    if info is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

# plain white page without labels
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, width, height)
