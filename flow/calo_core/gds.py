# the core level's routed DEF merged with the layouts of its cells, tables and partitions:
#   klayout -zz -r flow/calo_core/gds.py -rd def=IN.def -rd gds=OUT.gds -rd top=NAME -rd lefs="A.lef B.lef" \
#       -rd cells=CELLS.gds -rd macros="SRAM.gds" -rd blocks="ecal_part=PART.gds" -rd layers=TECH.lyt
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

# the cells of the LEF are abstracts: empty them; the router's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# hardened blocks: the abstract steps aside, so that the block's own layout comes in
# whole under its name, with cells that are already there taken as they are
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
block_cells = {}
for entry in globals().get("blocks", "").split():
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        raise SystemExit("gds: the design has no block %s" % name)
    abstract.name = name + "_abstract"
    layout.read(path, skip)
    block = layout.cell(name)
    if block is None or block.is_empty():
        raise SystemExit("gds: %s holds no cell %s" % (path, name))
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
    abstract.delete()
    block_cells[name] = block

# the kit's cells and the tables fill the emptied abstracts of the same names
add = pya.LoadLayoutOptions()
add.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in [cells] + globals().get("macros", "").split():
    layout.read(path, add)

missing = [layout.cell(index).name for index in top_cell.called_cells()
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if missing:
    raise SystemExit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

# pin shapes on the drawing datatype too, in the top cell and in each block, so
# that wires ending on a pin overlap real metal
for cell in [top_cell] + list(block_cells.values()):
    for number in (67, 68, 69, 70, 71, 72):
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        missing_metal = pya.Region(cell.shapes(pin)) - pya.Region(cell.shapes(drawing))
        cell.shapes(drawing).insert(missing_metal)

# the design's tree alone, without the kit's other cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
result.write(gds, writer)
print("gds: %s with %d cells" % (gds, result.cells()))
