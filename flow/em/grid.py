#!/usr/bin/env python3
"""Electromigration of the supply grid of one layout: the current of every piece
and via that the IR-drop solver reports, against the technology LEF's limits."""

import argparse
import bisect
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import InputError, need_file, place_rect, read_config, read_def, read_lef  # noqa: E402
from limits import Limits, limit_lines  # noqa: E402

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
# a via row's nodes may sit off the via by up to half a strap width
VIA_REACH = 1.0
# The solver feeds a source at the end of the strap that holds it, up to 4 um away, so a
# feed takes the grid nodes within 5 um of its source point.
FEED_REACH = 5.0
FEED_BIN = 20.0


def read_currents(path):
    rows = []
    with open(need_file(path)) as text:
        for number, line in enumerate(text, 1):
            fields = [field.strip() for field in line.rstrip("\n").split(",")]
            if number == 1:
                if fields != HEADER:
                    raise InputError("%s:1: unparsed header: %s" % (path, line.strip()))
                continue
            if not line.strip():
                continue
            try:
                if len(fields) != 7:
                    raise ValueError
                row = (fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]),
                       float(fields[6]))
            except ValueError:
                raise InputError("%s:%d: unparsed row: %s" % (path, number, line.strip()))
            rows.append((number,) + row)
    if not rows:
        raise InputError("%s: no current rows" % path)
    return rows


def read_total_power(path):
    power = volts = None
    with open(need_file(path)) as text:
        for line in text:
            found = re.match(r"\s*Total power\s*:\s*(\S+)\s*W", line)
            if found:
                power = float(found.group(1))
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                volts = float(found.group(1))
    if power is None or volts is None:
        raise InputError("%s: no total power or supply voltage" % path)
    return power, volts


class Shapes:
    """Straight pieces of one net by layer, direction and centre line."""

    def __init__(self):
        self.lines = collections.defaultdict(list)

    def add(self, layer, start, end, width, kind):
        if start[1] == end[1]:
            key, low, high = (layer, "H", round(start[1], 3)), min(start[0], end[0]), max(start[0], end[0])
        elif start[0] == end[0]:
            key, low, high = (layer, "V", round(start[0], 3)), min(start[1], end[1]), max(start[1], end[1])
        else:
            raise InputError("diagonal supply piece on %s" % layer)
        self.lines[key].append((low, high, width, kind))

    def add_rect(self, layer, rect, kind):
        x1, y1, x2, y2 = rect
        if x2 - x1 <= y2 - y1:
            centre = (x1 + x2) / 2
            self.add(layer, (centre, y1), (centre, y2), x2 - x1, kind)
        else:
            centre = (y1 + y2) / 2
            self.add(layer, (x1, centre), (x2, centre), y2 - y1, kind)

    def find(self, layer, start, end):
        """Narrowest piece whose centre line holds both nodes."""
        if start[1] == end[1]:
            key, low, high = (layer, "H", round(start[1], 3)), min(start[0], end[0]), max(start[0], end[0])
        elif start[0] == end[0]:
            key, low, high = (layer, "V", round(start[0], 3)), min(start[1], end[1]), max(start[1], end[1])
        else:
            return None
        best = None
        for piece in self.lines.get(key, ()):
            if piece[0] - 1e-6 <= low and high <= piece[1] + 1e-6 and (best is None or piece[2] < best[2]):
                best = piece
        return best

    def find_slanted(self, layer, start, end):
        """Narrowest piece that holds both nodes of a slanted row within its width. The solver
        joins a via clipped at a pin's end, which stands off its strap's centre line, to the
        nearest node of a wider piece on that line in one slanted row."""
        direction = "H" if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else "V"
        along, across = (0, 1) if direction == "H" else (1, 0)
        low, high = min(start[along], end[along]), max(start[along], end[along])
        best = None
        for (piece_layer, piece_direction, centre), pieces in self.lines.items():
            if piece_layer != layer or piece_direction != direction:
                continue
            for piece in pieces:
                if any(abs(node[across] - centre) > piece[2] / 2 + 1e-6 for node in (start, end)):
                    continue
                if piece[0] - 1e-6 <= low and high <= piece[1] + 1e-6 and (best is None or piece[2] < best[2]):
                    best = piece
        return best


class Vias:
    def __init__(self):
        self.exact = {}
        self.columns = collections.defaultdict(list)

    def add(self, via):
        name, cut, count, bottom, top, point = via
        key = (cut, round(point[0], 3), round(point[1], 3))
        self.exact[key] = via
        self.columns[(cut, round(point[0], 3))].append((point[1], via))

    def finish(self):
        for column in self.columns.values():
            column.sort(key=lambda item: item[0])

    def find(self, cut, point):
        via = self.exact.get((cut, round(point[0], 3), round(point[1], 3)))
        if via:
            return via, False
        column = self.columns.get((cut, round(point[0], 3)), [])
        index = bisect.bisect_left(column, point[1], key=lambda item: item[0])
        near = [column[i] for i in (index - 1, index) if 0 <= i < len(column)]
        near = [item for item in near if abs(item[0] - point[1]) <= VIA_REACH]
        if near:
            return min(near, key=lambda item: abs(item[0] - point[1]))[1], True
        return None, False


def via_point(tech, nodes, where):
    """The solver puts a via's nodes on the nearest grid nodes of each layer, so the via sits on
    the vertical layer's node column and the horizontal layer's node row."""
    vertical = [layer for layer in nodes if tech.layers[layer]["direction"] == "VERTICAL"]
    horizontal = [layer for layer in nodes if tech.layers[layer]["direction"] == "HORIZONTAL"]
    if len(vertical) != 1 or len(horizontal) != 1:
        raise InputError("%s: via between layers of one direction" % where)
    return (nodes[vertical[0]][0], nodes[horizontal[0]][1])


def macro_supply_shapes(layout, tech, net_name, special):
    """Supply pin shapes of the macro instances on a net: {instance: [(layer, rect)]}."""
    pins_by_instance = collections.defaultdict(set)
    for instance, pin in special["connections"]:
        if instance != "PIN":
            pins_by_instance[instance].add(pin)
    shapes = {}
    for instance, (master, place) in layout.components.items():
        macro = tech.macros.get(master)
        if macro is None or place is None:
            continue
        wanted = pins_by_instance.get(instance, set()) | pins_by_instance.get("*", set())
        found = []
        for pin_name, pin in macro["pins"].items():
            if pin_name in wanted and pin["use"] in ("POWER", "GROUND"):
                for layer, *rect in pin["shapes"]:
                    found.append((layer, place_rect(rect, place[:2], place[2], macro["size"])))
        if found:
            shapes[instance] = found
    return shapes


def inside(point, rect, margin=1e-6):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def source_shapes(config_path, net_name, layout):
    """Sources of a net: the [power] sources of the sign-off configuration as points, or else the
    net's own pins in the layout."""
    with open(need_file(config_path), "rb") as text:
        config = tomllib.load(text)
    sources = config.get("power", {}).get("sources", {}).get(net_name)
    if sources:
        return ([(layer, (x - FEED_REACH, y - FEED_REACH, x + FEED_REACH, y + FEED_REACH)) for layer, x, y in sources],
                "sources of %s" % config_path)
    shapes = []
    for pin in layout.pins.values():
        if pin["net"] == net_name:
            shapes.extend((layer, tuple(rect)) for layer, *rect in pin["shapes"])
    if not shapes:
        raise InputError("%s: net %s has neither [power] sources nor pins" % (config_path, net_name))
    return shapes, "pins of net %s in the layout" % net_name


def check_net(args, tech, limits, layout, net_name, report, faults):
    special = layout.special.get(net_name)
    if special is None:
        raise InputError("%s: no special net %s" % (args.def_file, net_name))
    rows = read_currents(os.path.join(args.ir, "%s.current.csv" % net_name))

    shapes = Shapes()
    for layer, width, kind, start, end in special["wires"]:
        shapes.add(layer, start, end, width, kind or "")
    macros = macro_supply_shapes(layout, tech, net_name, special)
    for instance, found in macros.items():
        for layer, rect in found:
            shapes.add_rect(layer, rect, "pin of " + instance)
    vias = Vias()
    for via in special["vias"]:
        vias.add(via)
    vias.finish()
    sources, source_origin = source_shapes(args.config, net_name, layout)
    source_bins = collections.defaultdict(list)
    for index, (layer, rect) in enumerate(sources):
        for row in range(int(rect[1] // FEED_BIN), int(rect[3] // FEED_BIN) + 1):
            source_bins[(layer, row)].append((index, rect))

    def source_at(layer, point):
        for index, rect in source_bins.get((layer, int(point[1] // FEED_BIN)), ()):
            if inside(point, rect):
                return index
        return None

    worst_piece = {}
    worst_via = {}
    over = []
    unmatched = []
    no_limit = collections.Counter()
    near_vias = 0
    slanted = 0
    via_uses = collections.Counter()
    macro_feed = collections.defaultdict(lambda: [0, 0.0, None])
    source_feed = collections.defaultdict(float)
    counted = collections.Counter()

    for number, layer0, x0, y0, layer1, x1, y1, amps in rows:
        current = amps * 1000.0
        judged = current * args.scale
        start, end = (x0, y0), (x1, y1)
        if layer0 not in tech.layers or layer1 not in tech.layers:
            raise InputError("%s.current.csv:%d: unknown layer" % (net_name, number))
        in0 = source_at(layer0, start)
        in1 = source_at(layer1, end)
        if (in0 is None) != (in1 is None):
            source_feed[in0 if in1 is None else in1] += current
        if layer0 == layer1:
            piece = shapes.find(layer0, start, end)
            if piece is None and x0 != x1 and y0 != y1:
                piece = shapes.find_slanted(layer0, start, end)
                slanted += piece is not None
            if piece is None:
                unmatched.append("%s.current.csv:%d: %s piece (%.3f %.3f)-(%.3f %.3f) matches no supply shape"
                                 % (net_name, number, layer0, x0, y0, x1, y1))
                continue
            limit = limits.average(layer0, width=piece[2])
            if limit is None:
                no_limit[layer0] += 1
                continue
            item = (judged / limit, judged, limit, "%s %.3f um (%s) (%.3f %.3f)-(%.3f %.3f)"
                    % (layer0, piece[2], piece[3], x0, y0, x1, y1))
            key = layer0
            counted[layer0] += 1
            if key not in worst_piece or item[0] > worst_piece[key][0]:
                worst_piece[key] = item
        else:
            try:
                cut = tech.cut_between(layer0, layer1)
            except (ValueError, InputError):
                raise InputError("%s.current.csv:%d: unparsed row, no cut between %s and %s"
                                 % (net_name, number, layer0, layer1))
            nodes = {layer0: start, layer1: end}
            point = via_point(tech, nodes, "%s.current.csv:%d" % (net_name, number))
            via, near = vias.find(cut, point)
            if via is None:
                unmatched.append("%s.current.csv:%d: %s via at (%.3f %.3f) matches no via of the layout"
                                 % (net_name, number, cut, point[0], point[1]))
                continue
            near_vias += near
            via_uses[id(via)] += 1
            limit = limits.average(cut, cuts=via[2])
            item = None
            if limit is not None:
                counted[cut] += 1
                item = (judged / limit, judged, limit, "%s %s, %d cut%s, at (%.3f %.3f)"
                        % (cut, via[0], via[2], "" if via[2] == 1 else "s", via[5][0], via[5][1]))
                if cut not in worst_via or item[0] > worst_via[cut][0]:
                    worst_via[cut] = item
            for instance, found in macros.items():
                if any(layer in nodes and inside(nodes[layer], rect) for layer, rect in found):
                    feed = macro_feed[instance]
                    feed[0] += 1
                    feed[1] += current
                    if item and (feed[2] is None or item[0] > feed[2][0]):
                        feed[2] = item
                    break
            if item is None:
                no_limit[cut] += 1
                continue
        if item[0] > 1.0:
            over.append(item)

    reused = sum(1 for uses in via_uses.values() if uses > 1)
    lines = ["", "net %s: %d rows of %s" % (net_name, len(rows), os.path.join(args.ir, net_name + ".current.csv")),
             "vias matched by location: %d exactly at their centre, %d within %.1f um; vias matched by two rows: %d"
             % (sum(via_uses.values()) - near_vias, near_vias, VIA_REACH, reused),
             "slanted pieces matched to the narrowest shape that holds both nodes within its width: %d" % slanted]
    lines.append("%-6s %8s %10s %10s %8s %10s  %s" % ("layer", "rows", "current", "limit", "ratio", "margin", "worst piece or via"))
    for layer in tech.order:
        item = worst_piece.get(layer) or worst_via.get(layer)
        if item:
            lines.append("%-6s %8d %7.4f mA %7.4f mA %8.3f %7.4f mA  %s"
                         % (layer, counted[layer], item[1], item[2], item[0], item[2] - item[1], item[3]))
    if macros:
        lines.append("supply pins of the macros: vias, current drawn, worst via")
        for instance in sorted(macros):
            count, total, worst = macro_feed.get(instance, [0, 0.0, None])
            lines.append("  %-24s %4d vias %8.3f mA  %s" % (
                instance, count, total, "-" if worst is None else "%.4f mA of %.4f mA (%.3f) %s"
                % (worst[1], worst[2], worst[0], worst[3])))
            if count == 0:
                faults.append("%s: macro %s has no supply via on net %s" % (args.name, instance, net_name))
    fed = sum(source_feed.values())
    power, volts = read_total_power(os.path.join(args.ir, "%s.log" % net_name))
    # the ground net's report gives its own rail voltage, 0 V, so the supply comes from the other nets
    volts = max([volts] + [read_total_power(os.path.join(args.ir, "%s.log" % other))[1]
                           for other in args.nets.split(",")])
    if volts <= 0:
        raise InputError("%s: no supply voltage above 0 V" % args.ir)
    expected = power / volts * 1000.0
    largest = max(source_feed, key=source_feed.get, default=None)
    lines.append("feeds (%s): %d of %d carry current, %.3f mA in all, largest %.4f mA at %s"
                 % (source_origin, sum(1 for value in source_feed.values() if value > 0), len(sources), fed,
                    source_feed.get(largest, 0.0), "-" if largest is None else "%s (%.2f %.2f)-(%.2f %.2f)"
                    % ((sources[largest][0],) + tuple(sources[largest][1]))))
    lines.append("power report: %.4g W at %.3g V, %.3f mA; the feeds carry %.1f%% of it"
                 % (power, volts, expected, 100.0 * fed / expected if expected else 0.0))
    report.extend(lines)

    if abs(fed - expected) > args.feed_tolerance * expected:
        faults.append("%s: net %s feeds %.3f mA at its sources, but its power report %.3f mA (over %.0f%% apart)"
                      % (args.name, net_name, fed, expected, 100 * args.feed_tolerance))
    for layer, count in sorted(no_limit.items()):
        faults.append("%s: net %s has %d rows on %s, which has no limit" % (args.name, net_name, count, layer))
    if unmatched:
        faults.append("%s: net %s has %d rows that match no shape of the layout, first: %s"
                      % (args.name, net_name, len(unmatched), unmatched[0]))
    for item in sorted(over, reverse=True)[:20]:
        faults.append("%s: net %s over its limit: %.4f mA against %.4f mA (%.3f) at %s"
                      % (args.name, net_name, item[1], item[2], item[0], item[3]))
    if len(over) > 20:
        faults.append("%s: net %s has %d pieces and vias over their limit in all" % (args.name, net_name, len(over)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", help="a layout other than the configuration's")
    parser.add_argument("--lef", action="append", required=True, help="the technology LEF")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the layout")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--derate", type=float, default=1.0, help="factor on every limit of the LEF")
    parser.add_argument("--temperature", type=float, default=90.0, help="junction temperature of the derated limits, C")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor from the analysed supply currents to those judged")
    parser.add_argument("--feed-tolerance", type=float, default=0.05)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        def_file, macro_lefs = read_config(args.config)
        args.def_file = args.def_file or def_file
        tech = read_lef(args.lef + macro_lefs)
        limits = Limits(tech, args.derate, args.temperature)
        layout = read_def(args.def_file, tech, routing=False)
        report = ["supply grid electromigration of %s at %g C (limits times %.3f), written by flow/em/grid.py"
                  % (args.name, limits.temperature, limits.derate),
                  "layout %s" % args.def_file,
                  "supply currents judged at %.4g times those of the analysis" % args.scale] + limit_lines(limits)
        for net_name in args.nets.split(","):
            check_net(args, tech, limits, layout, net_name, report, faults)
    except InputError as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1
    report.append("")
    report.extend("FAIL " + fault for fault in faults)
    report.append("%s: supply grid %s" % (args.name, "FAIL" if faults else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as text:
        text.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
