# picture of the global route's congestion over a layout, drawn by KLayout:
#   klayout -zz -r flow/calo_core/congestion.py -rd def=IN.def -rd report=CONGESTION.rpt -rd png=OUT.png \
#       -rd lefs="A.lef B.lef" -rd size=900x850
# Each gcell edge that overflows is a red box, the darker the more tracks it lacks.
import os
import re
import pya

width, height = [int(part) for part in globals().get("size", "900x850").split("x")]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# overflow by gcell, in three steps of one, two and three or more tracks
levels = [layout.layer(1000 + step, 0) for step in range(3)]
text = open(report).read() if os.path.exists(report) else ""
count = 0
for match in re.finditer(r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    over = int(match.group(1))
    x0, y0, x1, y1 = [float(value) for value in match.groups()[1:]]
    top.shapes(levels[min(over, 3) - 1]).insert(pya.DBox(x0, y0, x1, y1))
    count += 1
# the layout dimmed to its cell and macro outlines, the overflow boxes widened to
# be seen at this scale
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if "OUTLINE" not in node.source.upper() and "PIN" not in node.source.upper():
        node.visible = False
    layer.next()
for level in levels:
    region = pya.Region(top.shapes(level)).sized(int(6 / layout.dbu))
    top.shapes(level).clear()
    top.shapes(level).insert(region)
for step, color in enumerate((0xff9090, 0xff3030, 0xa00000)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (1000 + step, index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, width, height)
print("congestion: %d overflowing gcell edges drawn into %s" % (count, png))
