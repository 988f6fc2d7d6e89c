#!/usr/bin/env python3
"""Reach of repeater cells on the core level's long nets, from the kit's Liberty at ss."""

import argparse
import math
import re
import sys

KIT = "sky130_fd_sc_hd__"


class RuleError(Exception):
    pass


def read_table(text, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\(([^;]+)\);', text)
    if not match:
        raise RuleError("no table %s" % name)
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        raise RuleError("table %s has the wrong shape" % name)
    return index_1, index_2, values


def lookup(table, slew, load):
    index_1, index_2, values = table

    def bracket(index, value):
        for i in range(len(index) - 2):
            if value <= index[i + 1]:
                return i
        return len(index) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


class Buffer:
    def __init__(self, text, name):
        start = text.find('cell ("%s")' % name)
        if start < 0:
            raise RuleError("no cell %s in the Liberty" % name)
        end = text.find('\n    cell (', start + 1)
        body = text[start:end if end > 0 else len(text)]
        area = re.search(r"\barea : ([0-9.]+)", body)
        pin = body.find('pin ("A")')
        capacitance = re.search(r"\bcapacitance : ([0-9.]+)", body[pin:pin + 1000]) if pin >= 0 else None
        arc = re.search(r'pin \("X"\).*?function : "\(A\)".*?timing \(\)\s*\{(.*?)timing_type', body, re.S)
        if not (area and capacitance and arc):
            raise RuleError("%s is no buffer with an input A and output X" % name)
        self.name = name
        self.area = float(area.group(1))
        self.input = float(capacitance.group(1))
        timing = arc.group(1)
        self.delays = [read_table(timing, "cell_rise"), read_table(timing, "cell_fall")]
        self.slews = [read_table(timing, "rise_transition"), read_table(timing, "fall_transition")]

    def stage(self, length, slew_in, wire_r, wire_c):
        """far-end slew and delay of one repeater driving LENGTH um of wire into the next one"""
        load = length * wire_c + self.input
        elmore = length * wire_r * (length * wire_c / 2 + self.input) * 1e-3
        drive = max(lookup(table, slew_in, load) for table in self.slews)
        delay = max(lookup(table, slew_in, load) for table in self.delays)
        return math.hypot(drive, math.log(9) * elmore), delay + 0.69 * elmore

    def reach(self, target, slew_in, wire_r, wire_c):
        """longest wire whose far end stays within TARGET, to the micron"""
        if self.stage(0, slew_in, wire_r, wire_c)[0] > target:
            return 0
        low, high = 0, 1
        while self.stage(high, slew_in, wire_r, wire_c)[0] <= target:
            low, high = high, high * 2
            if high > 100000:
                raise RuleError("%s: no end to the reach" % self.name)
        while high - low > 1:
            middle = (low + high) // 2
            if self.stage(middle, slew_in, wire_r, wire_c)[0] <= target:
                low = middle
            else:
                high = middle
        return low

    def chain(self, length, wire_r, wire_c):
        """slew and delay of a long chain of equal stages, each LENGTH um"""
        slew = 0.1
        for _ in range(50):
            slew, delay = self.stage(length, slew, wire_r, wire_c)
            if slew > 10:
                break
        return slew, delay


def read_rc(path, layers):
    """largest resistance (ohm/um) and capacitance (pF/um) of the layers, each on its own"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuleError("missing wire figures %s (%s)" % (path, error.strerror))
    figures = {}
    for layer, capacitance, resistance in re.findall(
            r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text):
        figures[layer] = (float(resistance) * 1000, float(capacitance))
    missing = [layer for layer in layers if layer not in figures]
    if missing:
        raise RuleError("%s: no figures for %s" % (path, " ".join(missing)))
    return max(figures[layer][0] for layer in layers), max(figures[layer][1] for layer in layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the kit's Liberty at ss")
    parser.add_argument("--cells", nargs="+", required=True, help="repeater cells to compare")
    parser.add_argument("--cell", required=True, help="repeater of the rule")
    parser.add_argument("--spacing", type=float, required=True, help="repeater spacing of the rule, um")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--layers", nargs="+", required=True, help="signal layers of long nets")
    parser.add_argument("--limit", type=float, default=0.75, help="data slew limit, ns")
    parser.add_argument("--margin", type=float, required=True, help="share of the limit kept in hand, percent")
    args = parser.parse_args()

    try:
        with open(args.lib) as handle:
            text = handle.read()
    except OSError as error:
        raise RuleError("missing Liberty %s (%s)" % (args.lib, error.strerror))
    wire_r, wire_c = read_rc(args.rc, args.layers)
    target = args.limit * (1 - args.margin / 100)
    names = [KIT + name if not name.startswith(KIT) else name for name in args.cells]
    chosen = KIT + args.cell if not args.cell.startswith(KIT) else args.cell
    if chosen not in names:
        names.append(chosen)

    rows = []
    for name in names:
        cell = Buffer(text, name)
        reach = cell.reach(target, args.limit, wire_r, wire_c)
        row = {"cell": cell, "reach": reach}
        if reach > 0:
            row["slew"], row["delay"] = cell.chain(reach, wire_r, wire_c)
        rows.append(row)
        print("%-16s reach %5d um" % (name.replace(KIT, ""), reach), file=sys.stderr)

    rule = next(row for row in rows if row["cell"].name == chosen)
    if rule["reach"] < 1:
        raise RuleError("%s cannot reach any length within %.3f ns" % (args.cell, target))
    if args.spacing > rule["reach"]:
        raise RuleError("spacing %.0f um is beyond the reach of %s (%d um within %.3f ns)"
                        % (args.spacing, args.cell, rule["reach"], target))
    slew, delay = rule["cell"].chain(args.spacing, wire_r, wire_c)

    print(".. generated by flow/calo_core/long_nets.py from the kit's Liberty at ss; do not edit")
    print()
    print(".. list-table:: Repeater reach at ss within %.3f ns (the %.2f ns limit less %g%%), wire of %.4g ohm/um "
          "and %.4g fF/um, the largest of %s in the platform's figures" % (
              target, args.limit, args.margin, wire_r, wire_c * 1000, ", ".join(args.layers)))
    print("   :header-rows: 1")
    print()
    for index, title in enumerate(("cell", "area (um2)", "input (fF)", "reach (um)", "stage delay (ns)",
                                   "delay (ns/mm)", "area (um2/mm)")):
        print(("   * - " if index == 0 else "     - ") + title)
    for row in rows:
        cell = row["cell"]
        values = [cell.name.replace(KIT, ""), "%.2f" % cell.area, "%.2f" % (cell.input * 1000)]
        if row["reach"] > 0:
            values += ["%d" % row["reach"], "%.3f" % row["delay"], "%.3f" % (row["delay"] * 1000 / row["reach"]),
                       "%.1f" % (cell.area * 1000 / row["reach"])]
        else:
            values += ["none", "", "", ""]
        for index, value in enumerate(values):
            print(("   * - " if index == 0 else "     - ") + value)
    print()
    print(".. list-table:: Repeater rule of the core level's long nets")
    print("   :header-rows: 1")
    print()
    for index, title in enumerate(("cell", "spacing (um)", "far-end slew (ns)", "stage delay (ns)", "delay (ns/mm)",
                                   "area (um2/mm)")):
        print(("   * - " if index == 0 else "     - ") + title)
    values = [args.cell.replace(KIT, ""), "%.0f" % args.spacing, "%.3f" % slew, "%.3f" % delay,
              "%.3f" % (delay * 1000 / args.spacing), "%.1f" % (rule["cell"].area * 1000 / args.spacing)]
    for index, value in enumerate(values):
        print(("   * - " if index == 0 else "     - ") + value)
    print("long nets: %s every %.0f um, reach %d um, far-end slew %.3f ns"
          % (args.cell.replace(KIT, ""), args.spacing, rule["reach"], slew), file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except RuleError as error:
        print("long_nets: %s" % error, file=sys.stderr)
        sys.exit(1)
