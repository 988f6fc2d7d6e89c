#!/usr/bin/env python3
"""Planted grid fault: in a copy of the layout, the busiest via4 on a macro's
supply pins of one net put back to a single cut of the grid's own via rule. The
solver's current file is left as it is, since the one cut then carries the
current of the via's cuts."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "em"))
from grid import Vias, inside, macro_supply_shapes, read_currents, via_point  # noqa: E402
from layout import read_config, read_def, read_lef  # noqa: E402

SINGLE = "em_case_single_via4"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", required=True, help="the technology LEF")
parser.add_argument("--ir", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

def_file, macro_lefs = read_config(args.config)
tech = read_lef([args.lef] + macro_lefs)
layout = read_def(def_file, tech, routing=False)
special = layout.special[args.net]
shapes = macro_supply_shapes(layout, tech, args.net, special).get(args.instance)
if not shapes:
    sys.exit("%s has no supply pins on %s" % (args.instance, args.net))

# the instance's pin vias and their currents
vias = Vias()
for via in special["vias"]:
    vias.add(via)
vias.finish()
pin_vias = []
for number, layer0, x0, y0, layer1, x1, y1, amps in read_currents(os.path.join(args.ir, "%s.current.csv" % args.net)):
    if layer0 == layer1:
        continue
    nodes = {layer0: (x0, y0), layer1: (x1, y1)}
    if not any(layer in nodes and inside(nodes[layer], rect) for layer, rect in shapes):
        continue
    via, near = vias.find(tech.cut_between(layer0, layer1), via_point(tech, nodes, "row %d" % number))
    if via is None:
        sys.exit("row %d matches no via" % number)
    pin_vias.append((amps, via))
if not pin_vias:
    sys.exit("%s has no pin vias on %s" % (args.instance, args.net))
amps, busiest = max(pin_vias, key=lambda item: item[0])
name, cut, count, bottom, top, point = busiest
if count < 2:
    sys.exit("the busiest pin via %s at (%.3f %.3f) has one cut already" % (name, point[0], point[1]))

# the copy: a single-cut via of the same rule, as wide as the pin, in place of the busiest
with open(def_file) as text:
    source = text.read()
rule = re.search(r"^    - %s \+ VIARULE (\S+) .*\+ ENCLOSURE (\d+) \d+ (\d+) \d+ .*;$" % re.escape(name), source, re.M)
if not rule:
    sys.exit("%s: via %s has no generated rule" % (def_file, name))
vias_header = re.search(r"^VIAS (\d+) ;\n", source, re.M)
single = ("    - %s + VIARULE %s + CUTSIZE 800 800  + LAYERS %s %s %s  + CUTSPACING 800 800  + ENCLOSURE %s 400 %s 400  ;\n"
          % (SINGLE, rule.group(1), bottom, cut, top, rule.group(2), rule.group(3)))
source = (source[:vias_header.start()] + "VIAS %d ;\n" % (int(vias_header.group(1)) + 1) + single
          + source[vias_header.end():])
units = layout.units
placed = re.compile(r"^(\s+(?:NEW|\+ ROUTED) \S+ \d+ \+ SHAPE STRIPE \( %d %d \) )%s$"
                    % (round(point[0] * units), round(point[1] * units), re.escape(name)), re.M)
source, replaced = placed.subn(r"\g<1>" + SINGLE, source)
if replaced != 1:
    sys.exit("%s: %d placements of %s at (%.3f %.3f)" % (def_file, replaced, name, point[0], point[1]))
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "layout.def"), "w") as text:
    text.write(source)
print("%s on %s: the %d-cut %s at (%.3f %.3f), %.4f mA in the analysis, put back to one cut"
      % (args.instance, args.net, count, name, point[0], point[1], amps * 1000))
