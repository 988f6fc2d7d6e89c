# a routed DEF merged with the kit's cell layouts into one GDS:
#   klayout -zz -r flow/gds.py -rd def=IN.def -rd gds=OUT.gds -rd top=NAME -rd lefs="TECH.lef CELLS.lef" \
#       -rd cells=CELLS.gds -rd layers=TECH.lyt
import os
import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit("gds: no cell %s in %s" % (top, globals()["def"]))

# the cells from the LEF are abstracts: empty them and take the kit's layouts
# by name; the router's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(cells)

missing = [cell.name for cell in top_cell.each_child_cell() if layout.cell(cell).is_empty()]
missing = [name for name in missing if not name.startswith("VIA")]
if missing:
    raise SystemExit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

# pin shapes on the drawing datatype too, so that wires of the level above
# that end on a pin overlap real metal
for number in (67, 68, 69, 70, 71):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top_cell.shapes(drawing).insert(top_cell.shapes(pin))

# the design's tree alone, without the kit's other cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
result.write(gds, writer)
print("gds: %s with %d cells" % (gds, result.cells()))
