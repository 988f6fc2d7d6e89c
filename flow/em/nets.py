#!/usr/bin/env python3
"""Electromigration of the routed signal and clock nets of one layout: the
average and RMS current of every wire piece and via from the charge downstream
of it at the fast corner, against the technology LEF's limits."""

import argparse
import bisect
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import InputError, need_file, place_rect, read_config, read_def, read_lef, unescape  # noqa: E402
from limits import Limits, limit_lines  # noqa: E402

KINDS = ("clock trunk and branch", "leaf clock", "signal")
# a load pin's node may sit on the edge of its shape
PIN_MARGIN = 0.005
BIN = 5.0


def read_drivers(path):
    nets = collections.defaultdict(lambda: {"drivers": [], "loads": []})
    bare = []
    with open(need_file(path)) as text:
        header = True
        for number, line in enumerate(text, 1):
            if number == 1 and line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header:
                header = False
                if fields != ["kind", "net", "pin", "cell", "value"]:
                    raise InputError("%s:1: unparsed header" % path)
                continue
            try:
                kind, net, pin, cell, value = fields
                if kind == "driver":
                    slews = [float(v) for v in value.split(",")]
                    if len(slews) != 4:
                        raise ValueError
                    nets[net]["drivers"].append((pin, cell, slews))
                elif kind == "load":
                    nets[net]["loads"].append((pin, cell, float(value)))
                elif kind == "bare":
                    bare.append((net, pin))
                else:
                    raise ValueError
            except ValueError:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if not nets:
        raise InputError("%s: no nets" % path)
    return nets, bare


def read_spef(path):
    """Total capacitance of every net in pF, and whether the totals hold the pin capacitance."""
    names = {}
    totals = {}
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    scale = None
    pin_cap = None
    in_map = False
    with open(need_file(path)) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                name = names.get(fields[1], fields[1])
                totals[unescape(name)] = float(fields[2]) * scale
                in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in units:
                    raise InputError("%s:%d: unparsed capacitance unit" % (path, number))
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith("*DESIGN_FLOW"):
                found = re.search(r'"PIN_CAP\s+(\w+)"', line)
                pin_cap = found.group(1) if found else None
    if not totals:
        raise InputError("%s: no *D_NET" % path)
    return totals, pin_cap


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set\s+"?::\w+::activity\((.*)\)"?\s+\{(\S+)\s+(\S+)\}\s*$')
    with open(need_file(path)) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            # the table ends where the loop that applies it to the timer begins
            if line.startswith("foreach ") and rates:
                break
            found = pattern.match(line.strip())
            if not found:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:100]))
            rates[unescape(found.group(1))] = float(found.group(2))
    if not rates:
        raise InputError("%s: no activity" % path)
    return rates


def read_thresholds(path):
    values = {}
    with open(need_file(path)) as text:
        for line in text:
            found = re.match(r"\s*slew_(lower|upper)_threshold_pct_(rise|fall)\s*:\s*([\d.]+)", line)
            if found:
                values[(found.group(1), found.group(2))] = float(found.group(3))
            if "cell" in line and "(" in line and values:
                break
    if len(values) != 4:
        raise InputError("%s: no slew thresholds" % path)
    return values


class Tree:
    """Wire pieces and vias of one net as a graph on (layer, x, y) nodes in nm."""

    def __init__(self):
        self.edges = []
        self.nodes = {}
        self.adjacent = collections.defaultdict(list)

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
        return self.nodes[key]

    def connect(self, edge):
        index = len(self.edges)
        self.edges.append(edge)
        self.adjacent[edge["a"]].append(index)
        self.adjacent[edge["b"]].append(index)


def nm(value):
    return int(round(value * 1000))


def build_tree(net, layout, tech):
    tree = Tree()
    lines = collections.defaultdict(list)
    for name, cut, count, bottom, top, point in net["vias"]:
        for layer in (bottom, top):
            lines[(layer, "point")].append((nm(point[0]), nm(point[1])))
    for layer, start, end, taper in net["wires"]:
        lines[(layer, "point")].append((nm(start[0]), nm(start[1])))
        lines[(layer, "point")].append((nm(end[0]), nm(end[1])))
    # points on each horizontal and vertical line, to split pieces at T joints
    rows = collections.defaultdict(list)
    columns = collections.defaultdict(list)
    for (layer, _), points in lines.items():
        for x, y in set(points):
            rows[(layer, y)].append(x)
            columns[(layer, x)].append(y)
    for values in list(rows.values()) + list(columns.values()):
        values.sort()
    rule = layout.rules.get(net["rule"]) if net["rule"] else None
    if net["rule"] and rule is None:
        raise InputError("%s: net uses rule %s, which NONDEFAULTRULES lacks" % (layout.path, net["rule"]))
    for layer, start, end, taper in net["wires"]:
        width = tech.layers[layer]["width"]
        if rule and not taper and layer in rule:
            width = rule[layer]
        (x1, y1), (x2, y2) = (nm(start[0]), nm(start[1])), (nm(end[0]), nm(end[1]))
        if y1 == y2:
            values = rows[(layer, y1)]
            low, high = min(x1, x2), max(x1, x2)
            cuts = values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]
            points = [(x, y1) for x in cuts]
        elif x1 == x2:
            values = columns[(layer, x1)]
            low, high = min(y1, y2), max(y1, y2)
            cuts = values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]
            points = [(x1, y) for y in cuts]
        else:
            raise InputError("%s: diagonal wire on %s" % (layout.path, layer))
        for first, second in zip(points, points[1:]):
            length = (abs(second[0] - first[0]) + abs(second[1] - first[1])) / 1000.0
            tree.connect({"kind": "wire", "layer": layer, "width": width, "length": length,
                          "a": tree.node((layer,) + first), "b": tree.node((layer,) + second),
                          "where": (first[0] / 1000.0, first[1] / 1000.0, second[0] / 1000.0, second[1] / 1000.0)})
    for name, cut, count, bottom, top, point in net["vias"]:
        key = (nm(point[0]), nm(point[1]))
        tree.connect({"kind": "via", "layer": cut, "cuts": count, "name": name,
                      "a": tree.node((bottom,) + key), "b": tree.node((top,) + key),
                      "where": (point[0], point[1])})
    return tree


def pin_shapes(connection, layout, tech):
    instance, pin = connection
    if instance == "PIN":
        port = layout.pins.get(pin)
        if port is None:
            raise InputError("%s: no pin %s" % (layout.path, pin))
        return [(layer, tuple(rect)) for layer, *rect in port["shapes"]]
    component = layout.components.get(instance)
    if component is None:
        raise InputError("%s: no component %s" % (layout.path, instance))
    master, place = component
    macro = tech.macros.get(master)
    if macro is None:
        raise InputError("no LEF macro %s of %s" % (master, instance))
    if pin not in macro["pins"]:
        raise InputError("LEF macro %s has no pin %s" % (master, pin))
    if place is None:
        raise InputError("%s: component %s is not placed" % (layout.path, instance))
    return [(layer, place_rect(rect, place[:2], place[2], macro["size"])) for layer, *rect in macro["pins"][pin]["shapes"]]


def pin_nodes(tree, shapes):
    found = set()
    for (layer, x, y), index in tree.nodes.items():
        for shape_layer, rect in shapes:
            if layer == shape_layer and rect[0] - PIN_MARGIN <= x / 1000.0 <= rect[2] + PIN_MARGIN \
                    and rect[1] - PIN_MARGIN <= y / 1000.0 <= rect[3] + PIN_MARGIN:
                found.add(index)
                break
    return found


def downstream(tree, roots, pin_caps, wire_scale, tech):
    """Capacitance beyond every edge, seen from the roots, or None where the graph leaves loads unreached."""
    count = len(tree.nodes)
    parent_edge = [None] * count
    seen = [False] * count
    order = []
    queue = collections.deque()
    for root in roots:
        seen[root] = True
        queue.append(root)
    while queue:
        node = queue.popleft()
        order.append(node)
        for index in tree.adjacent[node]:
            edge = tree.edges[index]
            other = edge["b"] if edge["a"] == node else edge["a"]
            if not seen[other]:
                seen[other] = True
                parent_edge[other] = index
                queue.append(other)
    if any(not seen[node] for node in pin_caps) or len(order) != count:
        return None, len(tree.edges) - (count - 1)
    own = [0.0] * len(tree.edges)
    for index, edge in enumerate(tree.edges):
        if edge["kind"] == "wire":
            own[index] = edge["length"] * tech.unit_capacitance(edge["layer"], edge["width"]) * wire_scale
    below = [pin_caps.get(node, 0.0) for node in range(count)]
    for node in reversed(order):
        index = parent_edge[node]
        if index is not None:
            edge = tree.edges[index]
            up = edge["a"] if edge["b"] == node else edge["b"]
            below[up] += below[node] + own[index]
    charge = [0.0] * len(tree.edges)
    for node in range(count):
        index = parent_edge[node]
        if index is not None:
            charge[index] = below[node] + own[index]
    # a wire that closes a loop carries at most what lies beyond either of its ends
    loops = 0
    for index, edge in enumerate(tree.edges):
        if parent_edge[edge["a"]] != index and parent_edge[edge["b"]] != index:
            charge[index] = max(below[edge["a"]], below[edge["b"]]) + own[index]
            loops += 1
    return charge, loops


def net_kind(name, net, driver_instance, clock_drivers):
    if net["use"] == "CLOCK" or clock_drivers.search(driver_instance or ""):
        return KINDS[0] if clock_drivers.search(driver_instance or "") else KINDS[1]
    return KINDS[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration of the layout")
    parser.add_argument("--def", dest="def_file", help="a layout other than the configuration's")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--drivers", required=True, help="the timer's table of drivers, slews and loads")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty of the corner, for the slew thresholds")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--clock-drivers", required=True, help="regular expression of the planned clock drivers")
    parser.add_argument("--derate", type=float, default=1.0, help="factor on every limit of the LEF")
    parser.add_argument("--temperature", type=float, default=90.0, help="junction temperature of the derated limits, C")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return run(args)
    except InputError as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1


def run(args):
    def_file, macro_lefs = read_config(args.config)
    def_file = args.def_file or def_file
    tech = read_lef(args.lef + macro_lefs)
    limits = Limits(tech, args.derate, args.temperature)
    layout = read_def(def_file, tech)
    timer, bare = read_drivers(args.drivers)
    totals, pin_cap_mode = read_spef(args.spef)
    if pin_cap_mode not in ("NONE", "INCLUDED", None):
        raise InputError("%s: unparsed PIN_CAP %s" % (args.spef, pin_cap_mode))
    rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    thresholds = read_thresholds(args.liberty)
    clock_drivers = re.compile(args.clock_drivers)
    bare_nets = {net for net, pin in bare}

    excluded = collections.defaultdict(list)
    faults = []
    bounded = []
    loops_total = 0
    worst_layer = {}
    worst_kind = {}
    net_rows = []
    li1_wires = 0
    pieces = 0
    quiet = 0

    if not layout.nets:
        raise InputError("%s: no routed nets" % def_file)
    missing = [name for name, data in timer.items()
               if data["drivers"] and data["loads"] and name not in layout.nets and name not in layout.special]
    for name in missing[:20]:
        faults.append("net %s of the timer's netlist is not in the layout" % name)

    for name, net in layout.nets.items():
        data = timer.get(name)
        li1 = sum(1 for wire in net["wires"] if wire[0] == "li1")
        li1_wires += li1
        if li1:
            faults.append("net %s has %d wire pieces on li1" % (name, li1))
        if data is None:
            if len(net["pins"]) <= 1:
                excluded["one pin and no timer net"].append(name)
                continue
            raise InputError("net %s of the layout is not in the timer's netlist" % name)
        if not data["loads"]:
            excluded["no loads"].append(name)
            continue
        if len(data["drivers"]) != 1:
            faults.append("net %s has %d drivers" % (name, len(data["drivers"])))
            continue
        driver_pin, driver_cell, slews = data["drivers"][0]
        if name in bare_nets or name not in totals:
            faults.append("net %s has no parasitics" % name)
            continue
        if not net["wires"] and not net["vias"]:
            faults.append("net %s has no routed wire" % name)
            continue

        # rate of the driver pin, or of the input port
        if driver_cell == "port":
            driver_instance, key = None, driver_pin
        else:
            driver_instance, port = driver_pin.rsplit("/", 1)
            key = driver_instance + "." + port
        if key not in rates:
            faults.append("net %s: no activity for driver %s" % (name, key))
            continue
        rate = rates[key]
        kind = net_kind(name, net, driver_instance, clock_drivers)

        # fastest edge of the driver, stretched from the library's thresholds to 10-90%
        # A net that the workload holds constant (scan enables in the functional mode) carries no
        # current, and the timer gives its driver no slew there.
        fastest = min(slews)
        if rate == 0:
            quiet += 1
            fastest = fastest if fastest > 0 else 1.0
        elif fastest <= 0:
            faults.append("net %s: driver %s has no slew" % (name, driver_pin))
            continue
        span = min(thresholds[("upper", edge)] - thresholds[("lower", edge)] for edge in ("rise", "fall"))
        ramp = fastest * 80.0 / span * 1e-9

        pin_load = sum(load[2] for load in data["loads"])
        wire = totals[name] - (pin_load if pin_cap_mode == "INCLUDED" else 0.0)
        if wire < 0:
            faults.append("net %s: the parasitics' total is below its pins' load" % name)
            continue

        tree = build_tree(net, layout, tech)
        estimate = sum(edge["length"] * tech.unit_capacitance(edge["layer"], edge["width"])
                       for edge in tree.edges if edge["kind"] == "wire")
        scale = wire / estimate if estimate > 0 else 0.0

        # nodes of the driver and of the loads
        pin_caps = collections.defaultdict(float)
        roots = set()
        loads_by_pin = {load[0]: load[2] for load in data["loads"]}
        connected = {pin if instance == "PIN" else instance + "/" + pin for instance, pin in net["pins"]}
        tree_ok = driver_pin in connected and all(pin in connected for pin in loads_by_pin)
        for connection in net["pins"] if tree_ok else ():
            pin_name = connection[1] if connection[0] == "PIN" else connection[0] + "/" + connection[1]
            if pin_name != driver_pin and pin_name not in loads_by_pin:
                continue
            nodes = pin_nodes(tree, pin_shapes(connection, layout, tech))
            if not nodes:
                tree_ok = False
                break
            if pin_name == driver_pin:
                roots |= nodes
            else:
                pin_caps[min(nodes)] += loads_by_pin[pin_name]
        charge = None
        if tree_ok and roots:
            charge, loops = downstream(tree, roots, pin_caps, scale, tech)
            loops_total += loops if charge is not None else 0
        if charge is None:
            bounded.append(name)
            charge = [wire + pin_load] * len(tree.edges)

        worst = None
        for index, edge in enumerate(tree.edges):
            coulombs = charge[index] * 1e-12 * args.volts
            average = coulombs * rate / 2 * 1000.0
            checks = []
            if edge["kind"] == "wire":
                checks.append(("average", average, limits.average(edge["layer"], width=edge["width"])))
                rms = coulombs * math.sqrt(4 * rate / (3 * ramp)) * 1000.0
                checks.append(("rms", rms, limits.rms(edge["layer"], edge["width"])))
                where = "%s %.2f um wide (%.3f %.3f)-(%.3f %.3f)" % ((edge["layer"], edge["width"]) + edge["where"])
            else:
                checks.append(("average", average, limits.average(edge["layer"], cuts=edge["cuts"])))
                where = "%s %s %d cut%s at (%.3f %.3f)" % ((edge["layer"], edge["name"], edge["cuts"],
                                                          "" if edge["cuts"] == 1 else "s") + edge["where"])
            pieces += 1
            for limit_kind, current, limit in checks:
                if limit is None:
                    if limit_kind == "average" or edge["kind"] == "wire" and edge["layer"] != "li1":
                        faults.append("net %s: %s has no %s limit" % (name, where, limit_kind))
                    continue
                item = (current / limit, current, limit, limit_kind, name, where)
                if item[0] > 1.0:
                    faults.append("net %s over its %s limit: %.4f mA against %.4f mA (%.3f) at %s"
                                  % (name, limit_kind, current, limit, item[0], where))
                layer_key = (edge["layer"], limit_kind)
                if layer_key not in worst_layer or item[0] > worst_layer[layer_key][0]:
                    worst_layer[layer_key] = item
                if kind not in worst_kind or item[0] > worst_kind[kind][0]:
                    worst_kind[kind] = item
                if worst is None or item[0] > worst[0]:
                    worst = item
        if worst:
            net_rows.append((worst, name, kind, driver_cell, len(data["loads"]), wire + pin_load, ramp * 1e9, rate,
                             name in bounded))

    excluded_text = ["nets that the workload holds constant (no current, slew not needed): %d" % quiet]
    write_report(args, tech, limits, layout, def_file, worst_layer, worst_kind, net_rows, excluded, bounded,
                 loops_total, li1_wires, pieces, faults, excluded_text)
    return 1 if faults else 0


def write_report(args, tech, limits, layout, def_file, worst_layer, worst_kind, net_rows, excluded, bounded,
                 loops_total, li1_wires, pieces, faults, notes):
    lines = ["routed net electromigration of %s at %g C (limits times %.3f), written by flow/em/nets.py"
             % (args.name, limits.temperature, limits.derate),
             "layout %s, parasitics %s at %.3g V, activity of %s" % (def_file, args.spef, args.volts, args.run)]
    lines += limit_lines(limits)
    lines.append("")
    lines.append("nets checked: %d, pieces and vias: %d, nets whose tree could not be built (whole charge on every piece): %d,"
                 " loops closed: %d" % (len(net_rows), pieces, len(bounded), loops_total))
    if bounded:
        lines.append("  whole-charge nets: %s%s" % (" ".join(bounded[:10]), " ..." if len(bounded) > 10 else ""))
    for reason, names in sorted(excluded.items()):
        lines.append("excluded (%s): %d, %s%s" % (reason, len(names), " ".join(names[:8]), " ..." if len(names) > 8 else ""))
    lines.extend(notes)
    lines.append("supply nets are checked by the grid check; wire pieces on li1: %d" % li1_wires)
    lines.append("")
    lines.append("worst by layer")
    lines.append("%-6s %-8s %11s %11s %7s %11s  %s" % ("layer", "limit", "current", "limit", "ratio", "margin", "net and piece"))
    for layer in tech.order:
        for limit_kind in ("average", "rms"):
            item = worst_layer.get((layer, limit_kind))
            if item:
                lines.append("%-6s %-8s %8.4f mA %8.4f mA %7.3f %8.4f mA  %s: %s"
                             % (layer, limit_kind, item[1], item[2], item[0], item[2] - item[1], item[4], item[5]))
    lines.append("")
    lines.append("worst by kind")
    for kind in KINDS:
        item = worst_kind.get(kind)
        if item:
            lines.append("%-24s %-8s %8.4f mA %8.4f mA %7.3f %8.4f mA  %s: %s"
                         % (kind, item[3], item[1], item[2], item[0], item[2] - item[1], item[4], item[5]))
        else:
            lines.append("%-24s no nets" % kind)
    lines.append("")
    lines.append("ten worst nets")
    lines.append("%-40s %-22s %-32s %5s %9s %8s %10s %-8s %7s  %s" % (
        "net", "kind", "driver cell", "loads", "cap pF", "t ns", "rate /s", "limit", "ratio", "piece"))
    for worst, name, kind, cell, loads, cap, ramp, rate, whole in sorted(net_rows, key=lambda row: -row[0][0])[:10]:
        lines.append("%-40s %-22s %-32s %5d %9.4f %8.4f %10.4g %-8s %7.3f  %s%s" % (
            name, kind, cell, loads, cap, ramp, rate, worst[3], worst[0], worst[5], " (whole charge)" if whole else ""))
    lines.append("")
    lines.extend("FAIL %s: %s" % (args.name, fault) for fault in faults[:50])
    if len(faults) > 50:
        lines.append("FAIL %s: %d faults in all" % (args.name, len(faults)))
    lines.append("%s: routed nets %s" % (args.name, "FAIL" if faults else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".tsv", "w") as text:
        text.write("# written by flow/em/nets.py, worst piece or via of every net at %g C (limits times %.3f)\n"
                   % (limits.temperature, limits.derate))
        text.write("net\tkind\tdriver_cell\tloads\tcap_pf\tramp_ns\trate_per_s\tlimit\tcurrent_ma\tlimit_ma\tratio\t"
                   "whole_charge\tpiece\n")
        for worst, name, kind, cell, loads, cap, ramp, rate, whole in sorted(net_rows, key=lambda row: -row[0][0]):
            text.write("%s\t%s\t%s\t%d\t%.5f\t%.5f\t%.5g\t%s\t%.5f\t%.5f\t%.4f\t%d\t%s\n" % (
                name, kind, cell, loads, cap, ramp, rate, worst[3], worst[1], worst[2], worst[0], whole, worst[5]))
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
