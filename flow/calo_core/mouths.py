# free tracks where the strip and the channel between partitions 1 and 2 open,
# on a routed layout (make calo_core-mouths)
# A track counts as taken where any shape of its layer (wire, via, pin, obstruction
# or strap) covers it on the cut line.
import collections
import os
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "net"
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
dbu = layout.dbu
text = open(globals()["def"]).read()
text = text[:text.index("\nNETS")]

# blocks of the floorplan, with their sizes from the abstracts
sizes = {}
for path in lefs.split():
    for match in re.finditer(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
partitions = []
tables = []
for match in re.finditer(r"\n\s*- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master not in sizes:
        continue
    width, height = [int(round(value / dbu)) for value in sizes[master]]
    if master == "ecal_part":
        partitions.append((y, x, x + width, y + height))
    elif master.startswith("sky130_sram"):
        tables.append((y, x, x + width, y + height))
if len(partitions) != 4 or len(tables) < 4:
    raise RuntimeError("mouths: %d partitions and %d tables found, 4 and 6 expected" % (len(partitions), len(tables)))
partitions.sort()
column_x = min(part[1] for part in partitions)
ecal_tables = sorted(table for table in tables if table[2] < column_x)
tables_x = max(table[2] for table in ecal_tables)

# tracks of each layer, by the direction that they run
tracks = collections.defaultdict(list)
for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
    axis, start, count, step, layer = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5)
    tracks[(layer, axis)] = [start + step * index for index in range(count)]

# layers of each metal, every purpose
metals = collections.defaultdict(list)
for index in layout.layer_indexes():
    metals[layout.get_info(index).name.split(".")[0]].append(index)


def cut(name, axis, position, low, high, layers):
    """Tracks across a cut line; axis x is a vertical line at x = position."""
    lines = []
    if axis == "x":
        line = pya.Box(position - 1, low, position + 1, high)
    else:
        line = pya.Box(low, position - 1, high, position + 1)
    for layer in layers:
        positions = [value for value in tracks[(layer, "Y" if axis == "x" else "X")] if low < value < high]
        if not positions:
            raise RuntimeError("mouths: no %s tracks across %s" % (layer, name))
        shapes = pya.Region()
        nets = set()
        for index in metals[layer]:
            shapes.insert(top.begin_shapes_rec_overlapping(index, line))
            if layout.get_info(index).name == layer:
                for shape in top.shapes(index).each_overlapping(line):
                    if shape.property("net") is not None:
                        nets.add(str(shape.property("net")))
        shapes = shapes & pya.Region(line)
        taken = 0
        for value in positions:
            point = pya.Box(position - 1, value - 1, position + 1, value + 1) if axis == "x" else \
                pya.Box(value - 1, position - 1, value + 1, position + 1)
            if not shapes.interacting(pya.Region(point)).is_empty():
                taken += 1
        long_nets = sum(1 for net in nets if net.startswith("long_repeater_"))
        lines.append("%-34s %-5s %5d tracks %5d free %4d nets (%d driven by long net repeaters)"
                     % (name, layer, len(positions), len(positions) - taken, len(nets), long_nets))
    return lines


micron = int(round(1 / dbu))
mouth = 40 * micron
low_part, high_part = partitions[1], partitions[2]
channel_low, channel_high = low_part[3], high_part[0]
strip_low, strip_high = ecal_tables[1][3], ecal_tables[2][0]
lines = []
lines += cut("channel 1-2, west mouth", "x", column_x, channel_low, channel_high, ("met1", "met3", "met5"))
lines += cut("channel 1-2, south of the mouth", "y", channel_low, column_x - mouth, column_x, ("met2", "met4"))
lines += cut("channel 1-2, north of the mouth", "y", channel_high, column_x - mouth, column_x, ("met2", "met4"))
lines += cut("strip, east mouth", "x", tables_x, strip_low, strip_high, ("met1", "met3", "met5"))
with open(globals()["report"], "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
