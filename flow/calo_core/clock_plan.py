#!/usr/bin/env python3
"""Stage delays of the core level's planned clk trunk and branches.

Reads the stage table (clock_plan.csv), times each stage from the kit's
Liberty at ss, tt and ff with the platform's wire figures, adds the leaf
trees and the partition's own tree, and prints the plan's tables.
"""

import argparse
import csv
import math
import re
import sys

CORNERS = ("ss", "tt", "ff")


class PlanError(Exception):
    pass


def read_table(text, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\(([^;]+)\);', text)
    if not match:
        raise PlanError("no table %s" % name)
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    rows = re.findall(r'"([^"]+)"', match.group(3))
    values = [[float(v) for v in row.split(",")] for row in rows]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        raise PlanError("table %s has the wrong shape" % name)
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
    x0, x1 = index_1[i], index_1[i + 1]
    y0, y1 = index_2[j], index_2[j + 1]
    u = (slew - x0) / (x1 - x0)
    v = (load - y0) / (y1 - y0)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


class Library:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        start = self.text.find('cell ("%s")' % name)
        if start < 0:
            raise PlanError("no cell %s" % name)
        end = self.text.find('\n    cell (', start + 1)
        body = self.text[start:end if end > 0 else len(self.text)]
        pins = {}
        for pin in ("A", "CLK"):
            at = body.find('pin ("%s")' % pin)
            found = re.search(r"\bcapacitance : ([0-9.]+)", body[at:at + 1000]) if at >= 0 else None
            if found:
                pins[pin] = found.group(1)
        arc = re.search(r'pin \("(X|GCLK)"\).*?timing \(\)\s*\{(.*?)timing_type', body, re.S)
        if not arc:
            raise PlanError("no output arc in %s" % name)
        timing = arc.group(2)
        result = {
            "input": float(pins.get("A", pins.get("CLK", "nan"))),
            "delay": read_table(timing, "cell_rise"),
            "slew": read_table(timing, "rise_transition"),
        }
        if math.isnan(result["input"]):
            raise PlanError("no input capacitance of %s" % name)
        self.cells[name] = result
        return result


def far_slew(cell, length, slew, wire_r, wire_c):
    """slew at the far end of LENGTH um driven by CELL into a cell like itself"""
    load = length * wire_c + cell["input"]
    elmore = length * wire_r * (length * wire_c / 2 + cell["input"]) * 1e-3
    return math.hypot(lookup(cell["slew"], slew, load), 2.2 * elmore)


def reach(cell, target, wire_r, wire_c):
    """longest wire whose far end stays within TARGET when driven at TARGET, to the micron"""
    if far_slew(cell, 0, target, wire_r, wire_c) > target:
        return 0
    low, high = 0, 1
    while far_slew(cell, high, target, wire_r, wire_c) <= target:
        low, high = high, high * 2
        if high > 100000:
            raise PlanError("no end to the reach")
    while high - low > 1:
        middle = (low + high) // 2
        if far_slew(cell, middle, target, wire_r, wire_c) <= target:
            low = middle
        else:
            high = middle
    return low


def block_latency(path, pin, slew):
    """clock tree delay behind a hardened block's pin, midway between min and max"""
    with open(path) as handle:
        text = handle.read()
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise PlanError("%s: no pin %s" % (path, pin))
    body = text[start:text.find("    pin(", start + 1)]
    times = []
    for side in ("min", "max"):
        match = re.search(r'timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)' % side, body)
        if not match:
            raise PlanError("%s: no %s_clock_tree_path of %s" % (path, side, pin))
        template = re.search(r'lu_table_template\(%s\) \{[^}]*?index_1\("([^"]+)"\)' % match.group(1), text)
        if not template:
            raise PlanError("%s: no template %s" % (path, match.group(1)))
        index = [float(v) for v in template.group(1).split(",")]
        values = [float(v) for v in match.group(2).split(",")]
        i = max(0, min(len(index) - 2, next((k for k in range(len(index) - 1) if slew <= index[k + 1]), len(index) - 2)))
        times.append(values[i] + (values[i + 1] - values[i]) * (slew - index[i]) / (index[i + 1] - index[i]))
    return sum(times) / 2, body.count("clock_tree_path")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--block-lib", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--block-pin", default="clk")
    parser.add_argument("--wire-c", type=float, required=True, help="clock wire capacitance, pF/um")
    parser.add_argument("--wire-r", type=float, required=True, help="clock wire resistance, ohm/um")
    parser.add_argument("--level", nargs=3, type=float, required=True, metavar=("SS", "TT", "FF"),
                        help="delay of one leaf tree level, ns")
    parser.add_argument("--pin-slew", type=float, default=0.05, help="slew at the clock pin, ns")
    parser.add_argument("--brief", action="store_true", help="one line a stage")
    parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_4", help="clock gate of a gated branch")
    parser.add_argument("--gate-load", type=float, default=0.035, help="load of a clock gate's output, pF")
    parser.add_argument("--max-slew", type=float, default=0.75, help="slew limit at every clock pin, ns")
    parser.add_argument("--reach-margin", type=float, required=True,
                        help="share of the slew limit that a planned net keeps in hand, percent")
    args = parser.parse_args()

    libraries = dict(zip(CORNERS, [Library(path) for path in args.lib]))
    with open(args.plan) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    if not rows:
        raise PlanError("%s: no stages" % args.plan)
    stages = {row["stage"]: row for row in rows}
    loads = {}
    for row in rows:
        if not row["from"].startswith("pin:") and row["from"] not in stages:
            raise PlanError("%s drives from unknown %s" % (row["stage"], row["from"]))
        loads.setdefault(row["from"], []).append(row["stage"])

    def root_of(name):
        while not stages[name]["from"].startswith("pin:"):
            name = stages[name]["from"]
        return name

    # arrival at each stage's input and its own output
    timing = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        library = libraries[corner]
        done = timing[corner]

        def visit(name, arrival, slew):
            row = stages[name]
            cell = library.cell(row["cell"])
            children = loads.get(name, [])
            wire = float(row["wire"])
            pin_load = sum(library.cell(stages[c]["cell"])["input"] for c in children)
            end_load = float(row["sink_c"] or 0)
            load = wire * args.wire_c + pin_load + end_load
            delay = lookup(cell["delay"], slew, load)
            out_slew = lookup(cell["slew"], slew, load)
            elmore = wire * args.wire_r * (wire * args.wire_c / 2 + pin_load + end_load) * 1e-3
            done[name] = {"in": arrival, "delay": delay + 0.69 * elmore, "load": load, "wire": wire,
                          "slew": math.hypot(out_slew, 2.2 * elmore)}
            if done[name]["slew"] > args.max_slew:
                raise PlanError("%s: slew %.3f ns at %s over the limit of %.3f" % (name, done[name]["slew"], corner, args.max_slew))
            out = arrival + done[name]["delay"]
            for child in children:
                visit(child, out, done[name]["slew"])

        for source in loads:
            if source.startswith("pin:"):
                for root in loads[source]:
                    visit(root, 0.0, args.pin_slew)

    # every planned net within its cell's reach at ss
    reach_slew = args.max_slew * (1 - args.reach_margin / 100)
    reaches = {}
    for row in rows:
        name = row["cell"]
        if name not in reaches:
            reaches[name] = reach(libraries["ss"].cell(name), reach_slew, args.wire_r, args.wire_c)
        if float(row["wire"]) > reaches[name]:
            raise PlanError("%s: %s um of wire is beyond the reach of %s (%d um within %.3f ns)" % (
                row["stage"], row["wire"], name.replace("sky130_fd_sc_hd__", ""), reaches[name], reach_slew))

    if args.brief:
        for row in rows:
            name = row["stage"]
            print("%-28s %-16s load %.3f  ss %.3f +%.3f  tt %.3f  ff %.3f  slew %.3f" % (
                name, row["cell"].replace("sky130_fd_sc_hd__", ""), timing["ss"][name]["load"],
                timing["ss"][name]["in"], timing["ss"][name]["delay"],
                timing["tt"][name]["in"] + timing["tt"][name]["delay"],
                timing["ff"][name]["in"] + timing["ff"][name]["delay"], timing["ss"][name]["slew"]))

    print(".. generated by flow/calo_core/clock_plan.py from %s and the kit's Liberty; do not edit" % args.plan)
    print()

    # stage table
    print(".. list-table:: Trunk and branch stages of ``clk`` and ``axi_aclk`` (generated by flow/calo_core/clock_plan.py)")
    print("   :header-rows: 1")
    print()
    for title in ("stage", "cell", "at (um)", "fed from", "wire (um)", "load (pF)", "delay ss / tt / ff (ns)",
                  "output at ss / tt / ff (ns)"):
        print("   * - " + title if title == "stage" else "     - " + title)
    for row in rows:
        name = row["stage"]
        cells = [name, row["cell"].replace("sky130_fd_sc_hd__", ""), "(%s, %s)" % (row["x"], row["y"]),
                 row["from"], "%.0f" % timing["ss"][name]["wire"], "%.3f" % timing["ss"][name]["load"],
                 " / ".join("%.3f" % timing[c][name]["delay"] for c in CORNERS),
                 " / ".join("%.3f" % (timing[c][name]["in"] + timing[c][name]["delay"]) for c in CORNERS)]
        print("   * - ``%s``" % cells[0])
        for value in cells[1:]:
            print("     - %s" % value)
    print()

    # reach of each planned cell
    print(".. list-table:: Reach of the planned cells at ss within %.3f ns (the %.2f ns limit less %g%%), "
          "driven at that slew into a cell of their own kind (generated by flow/calo_core/clock_plan.py)" % (
              reach_slew, args.max_slew, args.reach_margin))
    print("   :header-rows: 1")
    print()
    for title in ("cell", "input (fF)", "reach (um)", "longest planned net (um)", "stage"):
        print("   * - " + title if title == "cell" else "     - " + title)
    for name in sorted(reaches, key=lambda cell: -reaches[cell]):
        longest = max((row for row in rows if row["cell"] == name), key=lambda row: float(row["wire"]))
        print("   * - %s" % name.replace("sky130_fd_sc_hd__", ""))
        print("     - %.2f" % (libraries["ss"].cell(name)["input"] * 1000))
        print("     - %d" % reaches[name])
        print("     - %.0f" % float(longest["wire"]))
        print("     - ``%s``" % longest["stage"])
    print()

    # branch ends: arrival at the registers
    ends = [row for row in rows if row["levels"] != ""]
    print(".. list-table:: Clock arrival at each branch's registers (generated by flow/calo_core/clock_plan.py)")
    print("   :header-rows: 1")
    print()
    for title in ("branch end", "registers", "below the end", "end at ss / tt / ff (ns)",
                  "leaf tree within ss / tt / ff (ns)", "registers at ss / tt / ff (ns)"):
        print("   * - " + title if title == "branch end" else "     - " + title)
    arrivals = {c: [] for c in CORNERS}
    for row in ends:
        name = row["stage"]
        out = {c: timing[c][name]["in"] + timing[c][name]["delay"] for c in CORNERS}
        below = {}
        if row["levels"] == "block":
            for index, corner in enumerate(CORNERS):
                latency, found = block_latency(args.block_lib[index], args.block_pin, timing[corner][name]["slew"])
                if found < 2:
                    raise PlanError("no clock tree path in %s" % args.block_lib[index])
                below[corner] = latency
            what = "partition's own tree"
        elif row["levels"].startswith("gate+"):
            levels = int(row["levels"][len("gate+"):])
            for index, corner in enumerate(CORNERS):
                gate = libraries[corner].cell(args.gate_cell)
                slew = timing[corner][name]["slew"]
                below[corner] = lookup(gate["delay"], slew, args.gate_load) + levels * args.level[index]
            what = "gate and %d level%s" % (levels, "" if levels == 1 else "s")
        else:
            levels = float(row["levels"])
            for index, corner in enumerate(CORNERS):
                below[corner] = levels * args.level[index]
            what = "%g levels" % levels if levels != 1 else "1 level"
        registers = int(row["registers"])
        clock = stages[root_of(name)]["from"][len("pin:"):]
        for corner in CORNERS:
            arrivals[corner].append((clock, row["levels"] == "block", out[corner] + below[corner], registers))
        if args.brief:
            print("END %-26s %-22s regs %5d  ss %.3f  tt %.3f  ff %.3f" % (name, what, registers,
                  out["ss"] + below["ss"], out["tt"] + below["tt"], out["ff"] + below["ff"]))
        print("   * - ``%s``" % name)
        print("     - %d" % registers)
        print("     - %s" % what)
        print("     - " + " / ".join("%.3f" % out[c] for c in CORNERS))
        print("     - " + " / ".join("%.3f" % below[c] for c in CORNERS))
        print("     - " + " / ".join("%.3f" % (out[c] + below[c]) for c in CORNERS))
    print()
    print(".. list-table:: Mean clock arrival at the core level's registers, estimate (generated by flow/calo_core/clock_plan.py)")
    print("   :header-rows: 1")
    print()
    print("   * - clock")
    print("     - registers")
    for corner in CORNERS:
        print("     - %s (ns)" % corner)
    print("     - branch ends apart at ss (ns)")
    for clock in sorted({entry[0] for entry in arrivals["ss"]}):
        means = []
        for corner in CORNERS:
            core = [(t, n) for c, block, t, n in arrivals[corner] if c == clock and not block]
            total = sum(n for t, n in core)
            if total == 0:
                raise PlanError("no registers on %s" % clock)
            means.append(sum(t * n for t, n in core) / total)
            if corner == "ss":
                spread = max(t for t, n in core) - min(t for t, n in core)
        print("   * - ``%s``" % clock)
        print("     - %d" % total)
        for mean in means:
            print("     - %.3f" % mean)
        print("     - %.3f" % spread)
        if args.brief:
            print("MEAN %s %s" % (clock, " ".join("%.3f" % m for m in means)))

if __name__ == "__main__":
    try:
        main()
    except (PlanError, OSError, ValueError, KeyError) as error:
        sys.exit("clock_plan: %s" % error)
