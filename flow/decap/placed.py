#!/usr/bin/env python3
"""Decoupling capacitance placed in the final layouts of both levels, against
the need that need.py derived from the sign-off runs of the same layouts, over
the same regions."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from need import (CORE_GROUPS, FILL, PARTITION, SRAM, InputError, block_box, distance, fill_runs, layout_digest,
                  need_file, read_comment_csv, read_def, run_centre, tile_of, tiles_near)

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill_\d+|decap_\d+|tapvpwrvgnd_1)$")
KIT = "sky130_fd_sc_hd__"
DECAP_PREFIXES = ("DECAP_", "ECO_DECAP_")
NEIGHBOR_PINS = ("top_row_out", "right_col_out")


def read_lef_pins(paths):
    """Pins of every macro: {macro: {pin: (direction, use)}}, and the macros' sizes."""
    macros, sizes = {}, {}
    for path in paths:
        macro = pin = None
        with open(need_file(path)) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                    macros[macro] = {}
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                    macros[macro][pin] = ["", "SIGNAL"]
                elif macro and fields[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and pin and fields[0] in ("DIRECTION", "USE"):
                    macros[macro][pin][0 if fields[0] == "DIRECTION" else 1] = fields[1]
                elif macro and fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    if not macros:
        raise InputError("%s: no macros" % " ".join(paths))
    return macros, sizes


def section(text, name, path):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        raise InputError("%s: no %s section" % (path, name))
    statements = [s.strip() for s in found.group(2).split(";") if s.strip()]
    if len(statements) != int(found.group(1)):
        raise InputError("%s: %s holds %d statements, its header %s" % (path, name, len(statements), found.group(1)))
    return statements


class Layout:
    """Placement and connectivity of one final DEF."""

    def __init__(self, path, design, macros):
        self.path = path
        text = open(need_file(path)).read()
        found = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not found or found.group(1) != design:
            raise InputError("%s: design %s, expected %s" % (path, found.group(1) if found else "none", design))
        self.components, self.rows, self.die = read_def(path)
        self.digest = layout_digest(self.components)
        count = len(section(text, "COMPONENTS", path))
        if count != len(self.components):
            raise InputError("%s: %d components, %d parsed" % (path, count, len(self.components)))
        for name, (cell, _, _, _) in self.components.items():
            if cell not in macros:
                raise InputError("%s: %s of cell %s has no LEF" % (path, name, cell))

        self.ports = {}
        for statement in section(text, "PINS", path):
            found = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
            if not found:
                raise InputError("%s: unparsed pin: %s" % (path, statement[:120]))
            self.ports[found.group(1).replace("\\", "")] = found.group(2)

        # each net's connections, and whether the layout marks it as a clock
        self.nets, self.clock_nets, self.net_of = {}, set(), {}
        for statement in section(text, "NETS", path):
            head = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*)$", statement, re.S)
            if not head:
                raise InputError("%s: unparsed net: %s" % (path, statement[:120]))
            name = head.group(1).replace("\\", "")
            pins = [(owner.replace("\\", ""), pin.replace("\\", ""))
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
            rest = head.group(3).strip()
            if rest and not rest.startswith("+"):
                raise InputError("%s: unparsed net: %s" % (path, statement[:120]))
            self.nets[name] = pins
            if re.search(r"\+\s+USE\s+CLOCK\b", rest):
                self.clock_nets.add(name)
            for owner, pin in pins:
                self.net_of[(owner, pin)] = name

        # soft blockages are the channels between partitions
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        self.soft = []
        if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
            rectangle = r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT" + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" * 2
            for statement in section(text, "BLOCKAGES", path):
                found = re.match(rectangle, statement)
                if found:
                    self.soft.append(tuple(int(v) / scale for v in found.groups()))
                elif "SOFT" in statement:
                    raise InputError("%s: unparsed blockage: %s" % (path, statement[:120]))


class Connectivity:
    """Directions of the pins of one layout's cells, from LEF and the partition's own pins."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def pin(self, owner, pin):
        if owner == "PIN":
            return ("OUTPUT" if self.layout.ports.get(pin) == "INPUT" else "INPUT"), "SIGNAL"
        cell = self.layout.components[owner][0]
        if pin not in self.macros[cell]:
            raise InputError("%s: no pin %s on cell %s of %s" % (self.layout.path, pin, cell, owner))
        return tuple(self.macros[cell][pin])

    def cell(self, name):
        return self.layout.components[name][0]

    def is_register(self, name):
        return any(direction == "INPUT" and use == "CLOCK" for direction, use in self.macros[self.cell(name)].values())

    def outputs(self, name):
        return [pin for pin, (direction, _) in self.macros[self.cell(name)].items() if direction == "OUTPUT"]

    def clock_cells(self):
        """Kit cells that drive a net marked as a clock."""
        found = set()
        for net in self.layout.clock_nets:
            for owner, pin in self.layout.nets[net]:
                if owner != "PIN" and self.pin(owner, pin)[0] == "OUTPUT" and self.cell(owner).startswith(KIT):
                    found.add(owner)
        return found

    def walk(self, nets):
        """Cells reached forward from nets through wires and logic, up to the first
        register, partition, table or output port, as groups.tcl walks them."""
        seen = set()
        front = list(nets)
        while front:
            following = []
            for net in front:
                for owner, pin in self.layout.nets.get(net, []):
                    if owner == "PIN" or self.pin(owner, pin)[0] != "INPUT" or owner in seen:
                        continue
                    seen.add(owner)
                    if not self.cell(owner).startswith(KIT) or self.is_register(owner):
                        continue
                    following += [self.layout.net_of[(owner, out)] for out in self.outputs(owner)
                                  if (owner, out) in self.layout.net_of]
            front = following
        return {name for name in seen if self.cell(name).startswith(KIT)}


def core_groups(layout, macros):
    """Group of every logic cell of the core level, by the rules of groups.tcl and need.py."""
    connected = Connectivity(layout, macros)
    blocks = {name for name, (cell, _, _, _) in layout.components.items() if not cell.startswith(KIT)}
    table_nets = [layout.net_of[(name, pin)] for name in sorted(blocks) if connected.cell(name) == SRAM
                  for pin in connected.outputs(name) if (name, pin) in layout.net_of]
    neighbor_nets = [layout.net_of[(name, pin)] for name in sorted(blocks) if connected.cell(name) == PARTITION
                     for pin in connected.outputs(name) if pin.startswith(NEIGHBOR_PINS) and (name, pin) in layout.net_of]
    neighbor_nets += [layout.net_of[("PIN", port)] for port in sorted(layout.ports)
                      if port.startswith("nbr_south_data") and ("PIN", port) in layout.net_of]
    card_nets = [layout.net_of[("PIN", port)] for port in sorted(layout.ports)
                 if port.startswith(("card_data_p0", "card_data_p1")) and ("PIN", port) in layout.net_of]
    if not table_nets or not neighbor_nets or not card_nets:
        raise InputError("%s: no nets at the tables' outputs, the neighbor outputs or the card ports" % layout.path)

    members = {}
    for group, nets in (("read_registers", table_nets), ("neighbor", neighbor_nets), ("card_corridor", card_nets)):
        for name in connected.walk(nets):
            members.setdefault(name, group)
    clock = connected.clock_cells()
    logic = [name for name, (cell, _, _, _) in layout.components.items()
             if cell.startswith(KIT) and not PHYSICAL.match(cell)]
    return {name: "clock_tree" if name in clock else members.get(name, "other_logic") for name in logic}


class Decap:
    """Decoupling and fill cells of one layout, each in the rows or in a channel
    (a soft blockage)."""

    def __init__(self, layout, capacitance, minimum):
        self.layout = layout
        self.cells = []
        self.by_master = {}
        self.names = {prefix: 0 for prefix in DECAP_PREFIXES}
        self.classes = {}
        for name, (cell, x, y, _) in layout.components.items():
            if "decap" not in cell:
                continue
            if cell not in capacitance:
                raise InputError("%s: %s of cell %s, which has no capacitance in the cell table" % (layout.path, name, cell))
            sites, farads = capacitance[cell]
            centre = run_centre((x, y, sites))
            self.cells.append((centre, sites, farads))
            count, total = self.by_master.get(cell, (0, 0.0))
            self.by_master[cell] = (count + 1, total + farads)
            prefix = next((p for p in sorted(DECAP_PREFIXES, key=len, reverse=True) if name.startswith(p)), "other")
            self.names[prefix] = self.names.get(prefix, 0) + 1
            self.count(centre, cells=1, sites=sites, farads=farads)
        for cell, x, y, _ in layout.components.values():
            if FILL.match(cell):
                self.count((x, y), fills=1)
        for run in fill_runs(layout.components):
            self.count(run_centre(run), fill_sites=run[2], reserve=run[2] if run[2] >= minimum else 0)
        self.total_pf = sum(c for _, _, c in self.cells)

    def count(self, point, **amounts):
        group = "channel" if any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                                 for x1, y1, x2, y2 in self.layout.soft) else "rows"
        totals = self.classes.setdefault(group, dict.fromkeys(("cells", "sites", "farads", "fills", "fill_sites",
                                                               "reserve"), 0))
        for key, value in amounts.items():
            totals[key] += value

    def within(self, marked):
        return sum(c for centre, _, c in self.cells if tile_of(centre) in marked)

    def assign(self, boxes):
        """Each cell's distance to the nearest box and that box's name, nearest first."""
        self.boxes = sorted(boxes)
        self.assigned = sorted(min((distance(centre, box), name) for name, box in boxes.items()) + (farads,)
                               for centre, _, farads in self.cells)

    def assign_apart(self, boxes, others, reach):
        """As assign, over the cells that lie beyond reach of every one of others."""
        self.apart = sorted(min((distance(centre, box), name) for name, box in boxes.items()) + (farads,)
                            for centre, _, farads in self.cells
                            if min(distance(centre, box) for box in others.values()) > reach)
        self.apart_boxes = sorted(boxes)

    def beside_apart(self, reach):
        held = dict.fromkeys(self.apart_boxes, 0.0)
        for gap, name, farads in self.apart:
            if gap > reach:
                break
            held[name] += farads
        return held

    def beside(self, reach):
        held = dict.fromkeys(self.boxes, 0.0)
        for gap, name, farads in self.assigned:
            if gap > reach:
                break
            held[name] += farads
        return held


def need_rows(path):
    rows = {}
    for row in read_comment_csv(path):
        try:
            rows[(row["level"], row["group"])] = {key: float(row[key]) for key in
                                                  ("q_edge_pc", "burst_from_ns", "burst_to_ns", "intrinsic_pf", "need_pf")}
        except (KeyError, ValueError) as error:
            raise InputError("%s: unparsed row (%s): %s" % (path, error, row))
    return rows


def level_item(path, level, item, text=False):
    for row in read_comment_csv(path):
        if row.get("level") == level and row.get("item") == item:
            if text:
                return row["value"]
            try:
                return float(row["value"])
            except ValueError:
                break
    raise InputError("%s: no figure '%s' of %s" % (path, item, level))


class Need:
    """Need tables of one pair of sign-off runs, held to the layouts that they were derived from."""

    def __init__(self, folder, part, core):
        self.folder = folder
        self.rows = need_rows(os.path.join(folder, "need.csv"))
        levels = os.path.join(folder, "levels.csv")
        self.allowance_mv = level_item(levels, "both", "droop allowed within an edge")
        for layout, level in ((part, PARTITION), (core, "calo_core")):
            derived = level_item(levels, level, "layout", text=True)
            if derived != layout.digest:
                raise InputError("%s: need of %s derived from layout %s (%s), but %s is layout %s"
                                 % (folder, level, derived, level_item(levels, level, "sign-off run", text=True),
                                    layout.path, layout.digest))

    def __call__(self, level, group):
        if (level, group) not in self.rows:
            raise InputError("%s/need.csv: no row %s of %s" % (self.folder, group, level))
        return self.rows[(level, group)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--need", required=True, help="need of the partition's and the core level's runs")
    parser.add_argument("--eco-need", required=True, help="need of the runs with the ECO partition")
    parser.add_argument("--cell-corner", default="ss")
    parser.add_argument("--reach", type=float, required=True, help="reach of a core group's region, um")
    parser.add_argument("--part-reach", type=float, required=True, help="reach of the core rows given to a partition, um")
    parser.add_argument("--table-reach", type=float, required=True, help="reach of the core rows given to a table, um")
    parser.add_argument("--rail-ohm-per-um", type=float, required=True,
                        help="grid resistance of one rail per um of reach, across a partition's height")
    parser.add_argument("--reserve", type=float, required=True, help="share of free sites kept as fill in rows")
    parser.add_argument("--channel-reserve", type=float, required=True, help="share kept in soft blockages")
    parser.add_argument("--reserve-min-sites", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        failures = run(args)
    except InputError as error:
        sys.exit("decap placed: %s" % error)
    if failures:
        sys.exit("\n".join("decap placed: %s" % failure for failure in failures + ["report in " + args.report]))
    print("decap placed: every need is met, report in %s" % args.report)


def run(args):
    capacitance = {}
    for row in read_comment_csv(args.cells):
        if row["corner"] == args.cell_corner:
            capacitance[row["cell"]] = (int(row["sites"]), float(row["c_ff"]) * 1e-3)
    if len(capacitance) != 5:
        raise InputError("%s: %d cells at %s" % (args.cells, len(capacitance), args.cell_corner))

    macros, sizes = read_lef_pins([args.lef, args.sram_lef])
    if SRAM not in sizes:
        raise InputError("%s: no size of %s" % (args.sram_lef, SRAM))
    part = Layout(args.part_def, PARTITION, macros)
    eco = Layout(args.eco_def, PARTITION, macros)
    if part.die != eco.die or part.ports != eco.ports:
        raise InputError("the partition's outline or pins differ after the ECO")
    macros[PARTITION] = {pin: ["OUTPUT" if direction == "OUTPUT" else "INPUT", "SIGNAL"]
                         for pin, direction in part.ports.items()}
    core = Layout(args.core_def, "calo_core", macros)

    # each need must come from the layouts counted here
    needs = {"part": Need(args.need, part, core), "eco": Need(args.eco_need, eco, core)}
    levels = [("partition", Decap(part, capacitance, args.reserve_min_sites)),
              ("partition after the ECO", Decap(eco, capacitance, args.reserve_min_sites)),
              ("core level", Decap(core, capacitance, args.reserve_min_sites))]
    placed = dict(zip(("part", "eco", "core"), (item for _, item in levels)))
    labels = {"part": "partition", "eco": "ECO partition"}
    lines, failures = [], []

    def table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                                   for i, (v, w) in enumerate(zip(row, widths))).rstrip())
        lines.append("")

    # cells and sites of each level
    lines.append("Decoupling and fill cells (capacitance at %s). Free sites hold decap or fill, and the reserve is"
                 % args.cell_corner)
    lines.append("the fill in runs of %d sites or more, against the flow's share of %g%% in rows and %g%% in channels."
                 % (args.reserve_min_sites, 100 * args.reserve, 100 * args.channel_reserve))
    lines.append("")
    rows = []
    for label, item in levels:
        for group, totals in sorted(item.classes.items(), key=lambda entry: entry[0] != "rows"):
            free = totals["sites"] + totals["fill_sites"]
            rows.append([label, group, totals["cells"], totals["sites"], "%.1f" % totals["farads"], totals["fills"],
                         totals["fill_sites"], free, totals["reserve"], "%.1f%%" % (100.0 * totals["reserve"] / free)])
    table(["level", "class", "decap cells", "decap sites", "decap pF", "fill cells", "fill sites", "free sites",
           "reserve sites", "reserve"], rows)
    rows = []
    for label, item in levels:
        for cell in sorted(item.by_master, key=lambda c: capacitance[c][0]):
            count, total = item.by_master[cell]
            rows.append([label, cell.replace(KIT, ""), count, "%.1f" % total])
        rows.append([label, "named " + ", ".join("%s* %d" % (p, n) for p, n in sorted(item.names.items())), "", ""])
    table(["level", "cell", "count", "pF"], rows)

    # groups over need.py's regions
    def box(name):
        return block_box(core.components, name, part.die, sizes[SRAM], core.path)

    partitions = sorted(n for n, (c, _, _, _) in core.components.items() if c == PARTITION)
    tables = sorted(n for n, (c, _, _, _) in core.components.items() if c == SRAM)
    if len(partitions) != 4 or len(tables) != 6:
        raise InputError("%s: %d partitions and %d tables" % (core.path, len(partitions), len(tables)))
    groups = core_groups(core, macros)
    near = "within %g um" % args.reach

    def status(pairs):
        return "met" if all(held >= required for held, required in pairs) else "short"

    rows = []
    clock = {key: Connectivity(placed[key].layout, macros).clock_cells() for key in ("part", "eco")}
    whole = {key: needs[key](PARTITION, "whole partition")["need_pf"] for key in needs}
    rows.append(["partition", "whole partition", "%.1f" % whole["part"], "%.1f" % whole["eco"], "own rows",
                 "%.1f" % placed["part"].total_pf, "%.1f" % placed["eco"].total_pf,
                 status([(placed[key].total_pf, whole[key]) for key in needs])])
    clock_need = {key: needs[key](PARTITION, "clock tree")["need_pf"] for key in needs}
    clock_held = {key: placed[key].within(tiles_near([origin(placed[key].layout, n) for n in clock[key]], args.reach))
                  for key in clock}
    rows.append(["partition", "clock tree (%d cells)" % len(clock["part"]), "%.1f" % clock_need["part"],
                 "%.1f" % clock_need["eco"], near, "%.1f" % clock_held["part"], "%.1f" % clock_held["eco"],
                 status([(clock_held[key], clock_need[key]) for key in needs])])
    for group in CORE_GROUPS:
        names = [name for name, g in groups.items() if g == group]
        required = {key: needs[key]("calo_core", group.replace("_", " "))["need_pf"] for key in needs}
        held = placed["core"].within(tiles_near([box(n) for n in names], args.reach))
        rows.append(["core level", "%s (%d cells)" % (group.replace("_", " "), len(names)), "%.1f" % required["part"],
                     "%.1f" % required["eco"], near, "%.1f" % held, "", status([(held, r) for r in required.values()])])
    core_need = {key: needs[key]("calo_core", "core cells and tables")["need_pf"] for key in needs}
    rows.append(["core level", "core cells and tables", "%.1f" % core_need["part"], "%.1f" % core_need["eco"],
                 "own rows", "%.1f" % placed["core"].total_pf, "",
                 status([(placed["core"].total_pf, r) for r in core_need.values()])])
    whole_need = {key: needs[key]("calo_core", "whole core level")["need_pf"] for key in needs}
    whole_held = {key: placed["core"].total_pf + 4 * placed[key].total_pf for key in needs}
    rows.append(["core level", "whole core level", "%.1f" % whole_need["part"], "%.1f" % whole_need["eco"], "all rows",
                 "%.1f" % whole_held["part"], "%.1f" % whole_held["eco"],
                 status([(whole_held[key], whole_need[key]) for key in needs])])
    lines.append("Placed against the need that the sign-off runs of these layouts give (%s, %s), over the"
                 % (args.need, args.eco_need))
    lines.append("regions of the need.")
    lines.append("")
    table(["level", "group", "need pF", "ECO need pF", "region", "placed pF", "ECO pF", ""], rows)
    for key in needs:
        if whole_held[key] < whole_need[key]:
            failures.append("the whole core level with the %ss holds %.1f pF against its need of %.1f pF"
                            % (labels[key], whole_held[key], whole_need[key]))

    # partitions and the core rows beside them, each decap given to the nearest partition
    placed["core"].assign({name: box(name) for name in partitions})
    volts_per_ma_um = 2 * args.rail_ohm_per_um

    def burst_ma(key, row):
        length = row["burst_to_ns"] - row["burst_from_ns"]
        if length <= 0:
            raise InputError("%s/need.csv: burst of %.3f ns" % (needs[key].folder, length))
        return row["q_edge_pc"] / length

    def need_at(key, row, reach):
        """Extra drop across the reach and the need that it leaves."""
        allowance_mv = needs[key].allowance_mv
        cost_mv = burst_ma(key, row) * volts_per_ma_um * reach
        if cost_mv >= allowance_mv:
            return cost_mv, float("inf")
        return cost_mv, max(0.0, row["q_edge_pc"] / (allowance_mv - cost_mv) * 1e3 - row["intrinsic_pf"])

    reaches = sorted(set([args.reach * k for k in range(1, 7)] + [args.part_reach]))
    beside = {reach: placed["core"].beside(reach) for reach in range(0, 1001, 10)}
    beside.update({reach: placed["core"].beside(reach) for reach in reaches})
    lines.append("Core decap beside each partition (pF), each cell given to the nearest partition, and the extra")
    lines.append("drop of the burst current (%.1f mA in u_part0) across %.2f mohm per um of both rails."
                 % (burst_ma("part", needs["part"]("calo_core", partitions[0])), 1e3 * volts_per_ma_um))
    lines.append("")
    table(["reach"] + partitions + ["extra drop mV"],
          [["%g um" % reach] + ["%.1f" % beside[reach][name] for name in partitions] +
           ["%.1f" % need_at("part", needs["part"]("calo_core", partitions[0]), reach)[0]] for reach in reaches])

    own = {key: placed[key].total_pf for key in needs}
    lines.append("Partitions with the core decap within %g um. The need at the reach is the edge charge over the"
                 % args.part_reach)
    lines.append("allowance of %.1f mV less the extra drop, less the intrinsic share." % needs["part"].allowance_mv)
    lines.append("")
    rows = []
    for name in partitions:
        for key in needs:
            row = needs[key]("calo_core", name)
            cost_mv, required = need_at(key, row, args.part_reach)
            first = next((reach for reach in range(0, 1001, 10)
                          if own[key] + beside[reach][name] >= need_at(key, row, reach)[1]), None)
            held = own[key] + beside[args.part_reach][name]
            rows.append([name, labels[key], "%.1f" % row["need_pf"], "%.1f" % cost_mv, "%.1f" % required,
                         "%.1f" % own[key], "%.1f" % beside[args.part_reach][name], "%.1f" % held,
                         "%.1f" % (held - required), "none up to 1000 um" if first is None else "%d um" % first])
            if cost_mv > needs[key].allowance_mv / 10:
                failures.append("%s (%s): the extra drop of %.1f mV at %g um is over a tenth of the allowance"
                                % (name, labels[key], cost_mv, args.part_reach))
            if held < required:
                failures.append("%s (%s) holds %.1f pF in its own rows and %.1f pF in the core rows within %g um, "
                                "against %.1f pF" % (name, labels[key], own[key], beside[args.part_reach][name],
                                                     args.part_reach, required))
    table(["partition", "layout", "need pF", "extra drop mV", "need at reach pF", "own pF", "beside pF", "held pF",
           "margin pF", "reach that meets it"], rows)

    # grounds of the reach: its share of the allowance, the time constant of the
    # farthest decap, and what a longer reach costs against what it adds
    reach, further = args.part_reach, args.part_reach + args.reach
    beside[further] = placed["core"].beside(further)
    drops = [need_at("part", needs["part"]("calo_core", name), reach)[0] for name in partitions]
    seconds = max(volts_per_ma_um * reach * beside[reach][name] * 1e-12 for name in partitions)
    costs = [need_at("part", needs["part"]("calo_core", name), further)[1]
             - need_at("part", needs["part"]("calo_core", name), reach)[1] for name in partitions]
    gains = [beside[further][name] - beside[reach][name] for name in partitions]
    lines.append("At %g um the extra drop of %.1f to %.1f mV is at most %.1f%% of the allowance, and the farthest"
                 % (reach, min(drops), max(drops), 100 * max(drops) / needs["part"].allowance_mv))
    lines.append("core decap answers within %.2f ns. A further %g um raises the need of %s by %s pF"
                 % (seconds * 1e9, args.reach, " to ".join([partitions[0], partitions[-1]]),
                    ", ".join("%.1f" % cost for cost in costs)))
    lines.append("and adds %s pF of core decap beside them." % ", ".join("%.1f" % gain for gain in gains))
    lines.append("")

    # tables and the core rows beside them that no partition's reach holds, each
    # decap given to the nearest table; the grid across a table is scaled from
    # the partition's by their heights, since the same straps cross both
    table_ohm = volts_per_ma_um * part.die[1] / sizes[SRAM][1]
    placed["core"].assign_apart({name: box(name) for name in tables}, {name: box(name) for name in partitions},
                                args.part_reach)
    table_beside = placed["core"].beside_apart(args.table_reach)
    lines.append("Tables with the core decap within %g um that lies beyond %g um of every partition, each cell given"
                 % (args.table_reach, args.part_reach))
    lines.append("to the nearest table, and the extra drop of the burst current across %.2f mohm per um of both rails."
                 % (1e3 * table_ohm))
    lines.append("")
    rows = []
    for name in tables:
        for key in needs:
            row = needs[key]("calo_core", name)
            cost_mv = burst_ma(key, row) * table_ohm * args.table_reach
            required = row["q_edge_pc"] / (needs[key].allowance_mv - cost_mv) * 1e3 - row["intrinsic_pf"]
            seconds = table_ohm * args.table_reach * table_beside[name] * 1e-12
            rows.append([name, labels[key], "%.1f" % row["need_pf"], "%.1f" % cost_mv, "%.2f" % (seconds * 1e9),
                         "%.1f" % required, "%.1f" % table_beside[name], "%.1f" % (table_beside[name] - required)])
            if table_beside[name] < required:
                failures.append("%s (with the %s) holds %.1f pF in the core rows within %g um, against %.1f pF"
                                % (name, labels[key], table_beside[name], args.table_reach, required))
            if cost_mv > needs[key].allowance_mv / 10:
                failures.append("%s (with the %s): the extra drop of %.1f mV at %g um is over a tenth of the allowance"
                                % (name, labels[key], cost_mv, args.table_reach))
    table(["table", "layout", "need pF", "extra drop mV", "answers in ns", "need at reach pF", "beside pF",
           "margin pF"], rows)

    # the core level's own need, once the partitions have what they take from it
    for key in needs:
        given = sum(min(beside[args.part_reach][name],
                        max(0.0, need_at(key, needs[key]("calo_core", name), args.part_reach)[1] - own[key]))
                    for name in partitions)
        left = placed["core"].total_pf - given
        lines.append("With the %ss the core level places %.1f pF, gives %.1f pF of it to the partitions and keeps"
                     % (labels[key], placed["core"].total_pf, given))
        lines.append("%.1f pF against the %.1f pF that its own cells and tables need." % (left, core_need[key]))
        lines.append("")
        if left < core_need[key]:
            failures.append("the core cells and tables keep %.1f pF once the %ss have their share, against %.1f pF"
                            % (left, labels[key], core_need[key]))
    lines += ["short: " + failure for failure in failures] or ["every need is met"]

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    return failures


def origin(layout, name):
    _, x, y, _ = layout.components[name]
    return (x, y, x, y)


if __name__ == "__main__":
    main()
