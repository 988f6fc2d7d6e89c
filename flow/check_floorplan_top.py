#!/usr/bin/env python3
"""Holds the placed core level to its floorplan: the L outline, the partition column,
the tables, the pins by edge and the scan chains; the shared rules come from
check_floorplan.py."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as shared  # noqa: E402

# DEF orientations of R0 and MX
R0, MX = "N", "FS"


def read_outline(path):
    """The die's corners in microns, in the order the DEF gives them."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"DIEAREA (.*?);", text, re.S).group(1)
    values = [int(v) / units for v in re.findall(r"-?\d+", body)]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, units, text


def read_pin_boxes(paths, macro):
    """Centre of each pin of one macro in its own frame, with the pin's layer."""
    for path in paths:
        text = open(path).read()
        match = re.search(r"^MACRO %s\b(.*?)^END\s+%s" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
        if not match:
            continue
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(1), re.S):
            shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))
            if shape:
                x0, y0, x1, y1 = map(float, shape.groups()[1:])
                pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2, shape.group(1))
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
        return pins, (float(size.group(1)), float(size.group(2)))
    raise SystemExit("no LEF gives macro %s" % macro)


def read_directions(paths, macro):
    """Pin directions of one macro, for a LEF that the shared reader does not take."""
    for path in paths:
        text = open(path).read()
        match = re.search(r"^MACRO %s\b(.*?)^END\s+%s" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
        if match:
            return {pin.group(1): re.search(r"DIRECTION\s+(\w+)", pin.group(2)).group(1)
                    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(1), re.S)}
    return {}


def box_of(comp, size):
    width, height = size
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)


def edge_of(pin, outline, tolerance=0.01):
    """The die edge a pin's centre lies on, as west, east, north, south, notch west or notch south."""
    x, y = pin["x"], pin["y"]
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if abs(ax - bx) < tolerance and min(ay, by) - 2 <= y <= max(ay, by) + 2 and abs(x - ax) <= 2:
            return ("vertical", ax, min(ay, by), max(ay, by))
        if abs(ay - by) < tolerance and min(ax, bx) - 2 <= x <= max(ax, bx) + 2 and abs(y - ay) <= 2:
            return ("horizontal", ay, min(ax, bx), max(ax, bx))
    return None


def check_outline(design, outline, args, report):
    faults = []
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    corner_x, corner_y = args.receiver_x, height / 2
    expected = {(0, 0), (width, 0), (width, round(corner_y, 3)), (corner_x, round(corner_y, 3)), (corner_x, height), (0, height)}
    if {(round(x, 3), round(y, 3)) for x, y in outline} != {(round(x, 3), round(y, 3)) for x, y in expected}:
        faults.append("the die is not the L with the receiver's corner at (%.2f, %.2f): %s" % (corner_x, corner_y, outline))
    if abs(width - 2 * corner_x) > 0.01:
        faults.append("die %.2f um wide, not twice the receiver's corner" % width)

    def inside_quarter(x, y):
        return x > corner_x + 1e-3 and y > corner_y + 1e-3

    for name, comp in design["components"].items():
        if comp["x"] is not None and inside_quarter(comp["x"], comp["y"]):
            faults.append("%s stands in the receiver's quarter" % name)
    for name, pin in design["pins"].items():
        if pin["x"] is not None and inside_quarter(pin["x"], pin["y"]):
            faults.append("pin %s lies in the receiver's quarter" % name)
    row_height = max(height for _, height in args.sites.values())
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", args.text, re.M):
        x, y, count, step = (int(v) for v in match.groups()[1:])
        x0, y0 = x / args.units, y / args.units
        if inside_quarter(x0 + count * step / args.units - 1e-3, y0 + row_height - 1e-3):
            faults.append("row %s reaches into the receiver's quarter" % match.group(1))
    for wire in re.finditer(r"(?:ROUTED|NEW) (\S+)[^(;]*((?:\( [^)]* \) ?)+)", args.text):
        points, last = [], None
        for point in re.findall(r"\( ([^)]*) \)", wire.group(2)):
            values = point.split()
            if len(values) < 2:
                continue
            x = last[0] if values[0] == "*" else int(values[0]) / args.units
            y = last[1] if values[1] == "*" else int(values[1]) / args.units
            last = (x, y)
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            if inside_quarter(max(x0, x1), max(y0, y1)) and (inside_quarter(min(x0, x1) + 1e-3, max(y0, y1))
                                                            or inside_quarter(max(x0, x1), min(y0, y1) + 1e-3)):
                faults.append("a %s wire reaches into the receiver's quarter at (%.1f, %.1f)" % (wire.group(1), x0, y0))
                break
    report.check("outline", faults, "L of %.2f x %.2f um, receiver's corner at (%.2f, %.2f)"
                 % (width, height, corner_x, corner_y))
    return width, height, corner_x, corner_y


def numbered(design, pattern):
    found = {}
    for name, comp in design["components"].items():
        match = re.fullmatch(pattern, name)
        if match and comp["x"] is not None:
            found[int(match.group(1))] = (name, comp)
    return [found[k] for k in sorted(found)]


def check_column(design, geometry, args, report):
    width, height, corner_x, corner_y = geometry
    faults = []
    parts = numbered(design, args.partition_pattern)
    boxes = [box_of(comp, args.partition_size) for _, comp in parts]
    if len(parts) != 4:
        faults.append("%d partitions, not 4" % len(parts))
    for (name, comp), box in zip(parts, boxes):
        if comp["orient"] != R0:
            faults.append("%s in %s, not R0" % (name, comp["orient"]))
        if abs(corner_x - box[2] - args.notch_margin) > args.tolerance_fine:
            faults.append("%s east edge %.2f um inside the corner, not %.1f" % (name, corner_x - box[2], args.notch_margin))
    for (below, low), (above, high) in zip(zip(parts, boxes), zip(parts[1:], boxes[1:])):
        channel = high[1] - low[3]
        if not 0 <= channel <= args.max_channel:
            faults.append("channel of %.2f um between %s and %s, over %.1f" % (channel, below[0], above[0], args.max_channel))
        if abs(high[0] - low[0]) > 1e-3:
            faults.append("%s and %s not in one column" % (below[0], above[0]))
    if boxes and (boxes[0][1] > args.max_edge_margin or height - boxes[-1][3] > args.max_edge_margin):
        faults.append("the column leaves %.2f and %.2f um to the south and north edges, over %.1f"
                      % (boxes[0][1], height - boxes[-1][3], args.max_edge_margin))
    channels = ", ".join("%.2f" % (high[1] - low[3]) for low, high in zip(boxes, boxes[1:]))
    report.check("partition column", faults, "channels %s um, east edges %.2f um inside the corner"
                 % (channels, corner_x - boxes[0][2] if boxes else 0))
    return parts, boxes


def check_tables(design, geometry, column, args, report):
    width, height, corner_x, corner_y = geometry
    parts, part_boxes = column
    faults = []
    ecal = numbered(design, args.ecal_pattern)
    hcal = numbered(design, args.hcal_pattern)
    ecal_boxes = [box_of(comp, args.sram_size) for _, comp in ecal]
    hcal_boxes = [box_of(comp, args.sram_size) for _, comp in hcal]
    if len(ecal) != 4 or len(hcal) != 2:
        faults.append("%d ECAL and %d HCAL tables, not 4 and 2" % (len(ecal), len(hcal)))
        report.check("tables", faults)
        return
    for index, ((name, comp), box) in enumerate(zip(ecal, ecal_boxes)):
        want = R0 if index in (0, 2) else MX
        if comp["orient"] != want:
            faults.append("%s in %s, not %s" % (name, comp["orient"], want))
        if box[2] > part_boxes[index][0]:
            faults.append("%s not west of %s" % (name, parts[index][0]))
    gaps = (ecal_boxes[1][1] - ecal_boxes[0][3], ecal_boxes[3][1] - ecal_boxes[2][3])
    bands = (ecal_boxes[0][1], height - ecal_boxes[3][3])
    strip = ecal_boxes[2][1] - ecal_boxes[1][3]
    for gap in gaps:
        if abs(gap - args.read_gap) > args.tolerance:
            faults.append("read gap of %.2f um, not %.1f" % (gap, args.read_gap))
    for band in bands:
        if abs(band - args.band) > args.tolerance:
            faults.append("band of %.2f um to the die edge, not %.1f" % (band, args.band))
    if not ecal_boxes[1][3] < corner_y < ecal_boxes[2][1]:
        faults.append("the control strip does not hold the middle of the die")
    for index, ((name, comp), box) in enumerate(zip(hcal, hcal_boxes)):
        want = R0 if index == 0 else MX
        if comp["orient"] != want:
            faults.append("%s in %s, not %s" % (name, comp["orient"], want))
        if box[0] < corner_x + args.corridor or box[3] > corner_y:
            faults.append("%s is not in the east part of the southeast arm" % name)
    if hcal_boxes[1][1] < hcal_boxes[0][3]:
        faults.append("the HCAL tables are not stacked")
    report.check("tables", faults, "read gaps %.2f and %.2f um, bands %.2f and %.2f um, control strip %.2f um"
                 % (gaps + bands + (strip,)))


def check_pins(design, geometry, column, args, report):
    width, height, corner_x, corner_y = geometry
    parts, part_boxes = column
    faults = []
    edges = {
        "west": lambda e: e and e[0] == "vertical" and abs(e[1]) < 0.01,
        "east": lambda e: e and e[0] == "vertical" and abs(e[1] - width) < 0.01,
        "notch west": lambda e: e and e[0] == "vertical" and abs(e[1] - corner_x) < 0.01,
        "notch south": lambda e: e and e[0] == "horizontal" and abs(e[1] - corner_y) < 0.01,
        "north": lambda e: e and e[0] == "horizontal" and abs(e[1] - height) < 0.01,
        "south": lambda e: e and e[0] == "horizontal" and abs(e[1]) < 0.01,
    }
    rules = [
        ("notch west", ["card_data_p2", "card_data_p3"]),
        ("notch south", ["card_data_p0", "card_data_p1"]),
        ("notch west", ["card_first", "card_valid"]),
        ("east", ["hcal_*"]),
        ("north", ["nbr_north_data"]),
        ("south", ["nbr_south_data"]),
        ("west", ["res_*", "s_axi_*", "clk", "rst_n", "axi_aclk", "axi_aresetn", "scan_*"]),
    ]
    outline = args.outline
    placed = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        rule = next((r for r in rules if any(fnmatch.fnmatchcase(base, p) for p in r[1])), None)
        if rule is None:
            faults.append("%s has no edge in the rules" % name)
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        edge = edge_of(pin, outline)
        if not edges[rule[0]](edge):
            faults.append("%s not on the %s edge" % (name, rule[0]))
            continue
        horizontal = edge[0] == "horizontal"
        if pin["layer"] not in (args.vertical_layers if horizontal else args.horizontal_layers):
            faults.append("%s on %s" % (name, pin["layer"]))
        placed[name] = (pin["x"] if horizontal else pin["y"], pin["layer"], edge[1])
        along = pin["x"] if horizontal else pin["y"]
        if along < edge[2] + args.pin_corner_keepout - 0.5 or along > edge[3] - args.pin_corner_keepout + 0.5:
            faults.append("%s within %.1f um of a corner" % (name, args.pin_corner_keepout))

    # no two pins on one track of one edge
    seen = {}
    for name, (along, layer, edge) in placed.items():
        key = (round(edge, 3), layer, round(along, 3))
        if key in seen:
            faults.append("%s and %s share a track" % (name, seen[key]))
        seen[key] = name

    # partitions 2 and 3 straight across the east margin, the board neighbors in line
    part_pins, _ = read_pin_boxes(args.lef, args.partition_master)
    for index in (2, 3):
        if index >= len(parts):
            continue
        for bit in range(384):
            name = "card_data_p%d[%d]" % (index, bit)
            want = part_boxes[index][1] + part_pins["card_data[%d]" % bit][1]
            if name in placed and abs(placed[name][0] - want) > 1e-3:
                faults.append("%s at y %.3f, not across from its partition pin at %.3f" % (name, placed[name][0], want))
    sources = ["top_row_out[%d]" % i for i in range(96)] + ["right_col_out[%d]" % (36 + i) for i in range(12)]
    sinks = ["row_below_in[%d]" % i for i in range(96)] + ["corner_in[%d]" % i for i in range(12)]
    for bit in range(108):
        for port, index, pin_name in (("nbr_north_data", 3, sources[bit]), ("nbr_south_data", 0, sinks[bit])):
            name = "%s[%d]" % (port, bit)
            if index >= len(parts) or name not in placed:
                continue
            want = part_boxes[index][0] + part_pins[pin_name][0]
            if abs(placed[name][0] - want) > 1e-3:
                faults.append("%s at x %.3f, not in line with %s of its partition at %.3f"
                              % (name, placed[name][0], pin_name, want))

    # cards of partitions 0 and 1 over the whole south notch edge, partition 1 nearest the corner
    first = [placed[n][0] for n in placed if n.startswith("card_data_p1[")]
    second = [placed[n][0] for n in placed if n.startswith("card_data_p0[")]
    if first and second:
        if max(first) >= min(second):
            faults.append("the card pins of partitions 1 and 0 overlap; partition 1 must be nearest the corner")
        used = (max(second) - min(first)) / (width - corner_x)
        if used < args.min_notch_use:
            faults.append("the card pins of partitions 0 and 1 use %.0f%% of the south notch edge" % (100 * used))
    for name in ("card_first", "card_valid"):
        if name in placed and abs(placed[name][0] - corner_y) > args.elbow_reach:
            faults.append("%s %.1f um from the elbow, over %.1f" % (name, abs(placed[name][0] - corner_y), args.elbow_reach))
    report.check("pins by edge", faults, "%d pins" % len(placed))


def check_keepouts(design, cells, args, report):
    """No standard cell inside a macro's halo."""
    faults = []
    macros = []
    for name, comp in design["components"].items():
        master = cells.get(comp["master"])
        if master and master["class"] == "BLOCK" and comp["x"] is not None:
            size = args.partition_size if comp["master"] == args.partition_master else args.sram_size
            macros.append((name, box_of(comp, size)))
    halo = args.halo - 1e-3
    for name, comp in design["components"].items():
        master = cells.get(comp["master"])
        if not master or master["class"] == "BLOCK" or comp["x"] is None:
            continue
        for macro, (x0, y0, x1, y1) in macros:
            if x0 - halo < comp["x"] < x1 + halo and y0 - halo < comp["y"] < y1 + halo:
                faults.append("%s inside the halo of %s" % (name, macro))
                break
    report.check("macro halos", faults, "%d macros, halo %.1f um" % (len(macros), args.halo))


def check_utilization(design, cells, args, report):
    """Standard cells, taps included, over the rows that the macros leave."""
    rows = sum(count * args.sites[site][0] * args.sites[site][1] for site, count in design["rows"])
    placed = sum(cells[c["master"]]["area"] for c in design["components"].values()
                 if c["master"] in cells and cells[c["master"]]["class"] != "BLOCK"
                 and not cells[c["master"]]["class"].startswith("CORE SPACER"))
    faults = []
    if 100 * placed / rows > args.max_utilization:
        faults.append("cells fill %.1f%% of the rows, over %.1f%%" % (100 * placed / rows, args.max_utilization))
    report.check("utilization", faults, "cells fill %.1f%% of the rows" % (100 * placed / rows))


def check_supplies(design, args, report):
    faults = [("no supply straps on %s" % layer) for layer in args.supply_layers if layer not in design["special_layers"]]
    report.check("grid layers", faults, "straps on %s" % " and ".join(args.supply_layers))


def check_chain_clocks(design, cells, args, report):
    """Each chain changes clock only at a lockup latch on the clock before it, ends no segment
    on a synchronizer's first stage, and all chains are of equal length."""
    components, nets = design["components"], design["nets"]
    outputs, readers = {}, {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            direction = cells.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                outputs[(inst, pin)] = net_name
            else:
                readers.setdefault(net_name, []).append((inst, pin))
    driver = {net: key for key, net in outputs.items()}
    net_of = {pin: name for name, net in nets.items() for pin in net["pins"]}
    port_nets = {pin["net"]: name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}
    repeater = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate\w*|dlymetal\w*)_\d+$")

    def port_behind(net, through):
        """The input port that drives a net through repeaters (and clock cells, with through = CLK)."""
        for _ in range(64):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net]
            source = driver.get(net)
            if source is None:
                return None
            net = net_of.get((source[0], through)) if through else None
            if net is None and repeater.search(components[source[0]]["master"]):
                net = net_of.get((source[0], "A"))
        return None

    def clock_of(inst, pin="CLK"):
        return port_behind(net_of.get((inst, pin)), "CLK")

    def first_stage(inst):
        return port_behind(net_of.get((inst, "D")), None) is not None

    def next_cell(net):
        todo, seen = [net], set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            for inst, pin in readers.get(name, []):
                master = components[inst]["master"]
                if pin == "SCD":
                    return inst
                if pin == "D" and master == args.lockup_cell:
                    return inst
                if pin == "A" and repeater.search(master):
                    following = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                    if following:
                        todo.append(following)
        return None

    faults, lengths, notes = [], [], []
    for chain in range(args.chains):
        start = "%s[%d]" % (args.scan_in, chain)
        if start not in design["pins"]:
            continue
        segments, length, latch, previous = [], 0, None, None
        inst = next_cell(design["pins"][start]["net"])
        while inst is not None and length <= len(components):
            if components[inst]["master"] == args.lockup_cell:
                if previous is None or latch is not None:
                    faults.append("chain %d has a lockup latch %s out of place" % (chain, inst))
                    break
                latch = inst
                inst = next_cell(outputs.get((inst, "Q")))
                continue
            clock = clock_of(inst)
            if not segments or segments[-1][0] != clock:
                if segments and latch is None:
                    faults.append("chain %d turns from %s to %s at %s without a lockup latch" % (chain, segments[-1][0], clock, inst))
                if segments and first_stage(previous):
                    faults.append("chain %d leaves %s on the synchronizer stage %s" % (chain, segments[-1][0], previous))
                if latch is not None and clock_of(latch, "GATE_N") != segments[-1][0]:
                    faults.append("chain %d: lockup latch %s not on %s" % (chain, latch, segments[-1][0]))
                segments.append([clock, 0])
            elif latch is not None:
                faults.append("chain %d has a lockup latch %s inside one clock" % (chain, latch))
            latch = None
            segments[-1][1] += 1
            length += 1
            previous = inst
            output = outputs.get((inst, "Q")) or outputs.get((inst, "Q_N"))
            inst = next_cell(output) if output else None
        if previous is not None and first_stage(previous):
            faults.append("chain %d ends on the synchronizer stage %s" % (chain, previous))
        lengths.append(length)
        notes.append("+".join("%s %d" % (clock, count) for clock, count in segments))
    if lengths and max(lengths) - min(lengths) > args.chain_spread:
        faults.append("chain lengths %s differ by more than %d" % (lengths, args.chain_spread))
    report.check("chain clocks", faults, "; ".join(notes))


def as_repeaters(design, cells, lockup_cell):
    """A copy of the design in which each lockup latch reads as a buffer, for the shared chain check."""
    name = "lockup__buf_1"
    cells = dict(cells)
    cells[name] = {"area": cells.get(lockup_cell, {}).get("area", 0.0), "class": "CORE",
                   "pins": {"A": "INPUT", "X": "OUTPUT", "GATE_N": "INPUT"}}
    latches = {inst for inst, comp in design["components"].items() if comp["master"] == lockup_cell}
    components = {inst: (dict(comp, master=name) if inst in latches else comp)
                  for inst, comp in design["components"].items()}
    renamed = {"D": "A", "Q": "X"}
    nets = {net_name: dict(net, pins=[(inst, renamed.get(pin, pin) if inst in latches else pin)
                                       for inst, pin in net["pins"]])
            for net_name, net in design["nets"].items()}
    return dict(design, components=components, nets=nets), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--receiver-x", type=float, required=True)
    parser.add_argument("--notch-margin", type=float, required=True)
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--max-edge-margin", type=float, required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--read-gap", type=float, required=True)
    parser.add_argument("--corridor", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=10.0, help="for the bands and gaps, um")
    parser.add_argument("--tolerance-fine", type=float, default=1.0, help="for the column's east edges, um")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--pin-corner-keepout", type=float, default=0.0)
    parser.add_argument("--horizontal-layers", nargs="+", default=["met3"], help="layers of pins on vertical edges")
    parser.add_argument("--vertical-layers", nargs="+", default=["met2"], help="layers of pins on horizontal edges")
    parser.add_argument("--min-notch-use", type=float, default=0.9)
    parser.add_argument("--elbow-reach", type=float, default=40.0)
    parser.add_argument("--partition-master", default="ecal_part")
    parser.add_argument("--partition-pattern", default=r"u_part(\d)")
    parser.add_argument("--sram-master", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--ecal-pattern", default=r"u_ecal_table(\d)\.u_macro")
    parser.add_argument("--hcal-pattern", default=r"u_hcal_table(\d)\.u_macro")
    parser.add_argument("--max-utilization", type=float, default=70.0)
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-spread", type=int, required=True)
    parser.add_argument("--max-enable-fanout", type=int, default=64)
    parser.add_argument("--lockup-cell", default="sky130_fd_sc_hd__dlxtn_1")
    args = parser.parse_args()

    cells, args.layer_order, args.sites = shared.read_lef(args.lef)
    args.outline, args.units, args.text = read_outline(args.def_file)
    design = shared.read_def(args.def_file)
    xs = [x for x, _ in args.outline]
    ys = [y for _, y in args.outline]
    design["die"] = [min(xs), min(ys), max(xs), max(ys)]
    _, args.partition_size = read_pin_boxes(args.lef, args.partition_master)
    _, args.sram_size = read_pin_boxes(args.lef, args.sram_master)
    if args.sram_master not in cells:
        cells[args.sram_master] = {"area": args.sram_size[0] * args.sram_size[1], "class": "BLOCK",
                                   "pins": read_directions(args.lef, args.sram_master)}

    report = shared.Report()
    geometry = check_outline(design, args.outline, args, report)
    column = check_column(design, geometry, args, report)
    check_tables(design, geometry, column, args, report)
    check_pins(design, geometry, column, args, report)
    check_keepouts(design, cells, args, report)
    check_utilization(design, cells, args, report)
    args.supply_layer = args.supply_layers[-1]
    shared.check_layers(design, args, report)
    check_supplies(design, args, report)
    args.scan_in, args.scan_out, args.scan_enable = "scan_in", "scan_out", "scan_en"
    check_chain_clocks(design, cells, args, report)
    shared.check_chains(*as_repeaters(design, cells, args.lockup_cell), args, report)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
