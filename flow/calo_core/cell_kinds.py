#!/usr/bin/env python3
"""Cells and area of a placed layout by where each cell comes from, and against a base layout."""

import argparse
import collections
import csv
import re
import sys

KIT = "sky130_fd_sc_hd__"

KINDS = (
    ("logic", "synthesized flops and latches"),
    ("scan", "synthesized scan flops"),
    ("gate", "synthesized clock gates"),
    ("comb", "synthesized combinational"),
    ("rebuilt", "setup repair rebuilt logic"),
    ("setup", "setup repair buffers"),
    ("slew", "repair buffers, slew"),
    ("cap", "repair buffers, capacitance"),
    ("length", "repair buffers, wire length"),
    ("long", "long nets' repeaters"),
    ("hold_delay", "hold delay cells"),
    ("hold_buffer", "hold buffers"),
    ("hold_moved", "hold delay cells moved to their loads"),
    ("planned", "clock planned stages"),
    ("tree", "clock tree builder buffers"),
    ("trim", "clock trim and balance cells"),
    ("port", "port buffers"),
    ("port_delay", "port delay cells"),
    ("diode", "antenna diodes"),
    ("antenna_buffer", "antenna repeaters"),
    ("antenna_load", "antenna loads"),
    ("tie", "tie cells"),
    ("lockup", "scan lockup latches"),
    ("decap", "decap"),
    ("fill", "fill"),
    ("tap", "tap"),
    ("macro", "macros"),
)
UNPLACED_KINDS = ("decap", "fill", "tap", "macro")

# cell families of the kit by function
SCAN_FLOP = re.compile(r"^(sdf|sedf)")
FLOP = re.compile(r"^e?df|^dl(x|rt|rb)")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
BUFFER = re.compile(r"^(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$")
DELAY = re.compile(r"^(dlygate|clkdlybuf|dlymetal)")
COMBINATIONAL = re.compile(r"^(a\d+\w*|o\d+\w*|and\d\w*|or\d\w*|nand\d\w*|nor\d\w*|xor\d|xnor\d|mux2i?|mux4|maj3"
                           r"|fa|fah|fahcin|fahcon|ha|einvn|einvp|ebufn)$")
LATCH = re.compile(r"^dlx")

# names that the layout flow gives the cells it adds
PLANNED = re.compile(r"^(clk|axi)_(trunk|branch|pad)(\d*|_\w+)$")
TREE = re.compile(r"^clkbuf_")
TRIM = re.compile(r"_(clk\d*|aclk)_(balance|delay\d+)$")
INSERTED = (
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^load_slew\d+$"), "slew"),
    (re.compile(r"^max_cap\d+$"), "cap"),
    (re.compile(r"^max_length\d+$"), "length"),
    (re.compile(r"^long_repeater_\d+$"), "long"),
    (re.compile(r"_at_loads\d*$"), "hold_moved"),
    (re.compile(r"^rebuffer\d+$"), "setup"),
    (re.compile(r"^remap\d+$"), "rebuilt"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^ANTENNA_\d+$"), "diode"),
    (re.compile(r"^(antbuf\d+|antenna_buffer\w*)$"), "antenna_buffer"),
    (re.compile(r"^antload\d+$"), "antenna_load"),
    (re.compile(r"^scan_lockup_\d+$"), "lockup"),
)


class KindError(Exception):
    pass


def family(master):
    if not master.startswith(KIT):
        return None
    return re.sub(r"_\d+$", "", master[len(KIT):])


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1:2] == ["BLOCK"]:
                    blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    if len(words) != 5 or words[2] != "BY":
                        raise KindError("%s:%d: unparsed SIZE line: %s" % (path, number, line.strip()))
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words == ["END", name]:
                    name = None
    if not sizes:
        raise KindError("no MACRO with a SIZE in %s" % " ".join(paths))
    return sizes, blocks


def read_netlist(path):
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = {}
    with open(path) as file:
        for line in file:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters[found.group(2).lstrip("\\")] = found.group(1)
    if not masters:
        raise KindError("%s: no cell instances" % path)
    return masters


def read_components(path):
    component = re.compile(r"^-\s+(\S+)\s+([^\s+]\S*)(\s+\+.*)?\s*;$")
    header = re.compile(r"^COMPONENTS\s+(\d+)\s*;$")
    expected = None
    cells = {}
    statement = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if expected is None:
                found = header.match(text)
                if found:
                    expected = int(found.group(1))
                continue
            if text == "END COMPONENTS" and not statement:
                break
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            found = component.match(statement)
            if not found:
                raise KindError("%s:%d: unparsed component: %s" % (path, number, statement))
            name = found.group(1).replace("\\", "")
            if name in cells:
                raise KindError("%s:%d: component %s twice" % (path, number, name))
            cells[name] = found.group(2)
            statement = ""
        else:
            raise KindError("%s: no COMPONENTS section or no END COMPONENTS" % path)
    if len(cells) != expected:
        raise KindError("%s: COMPONENTS gives %d, the section holds %d" % (path, expected, len(cells)))
    return cells


def read_plan(path):
    with open(path) as file:
        rows = csv.DictReader(line for line in file if not line.startswith("#"))
        return {row["stage"]: row["cell"] for row in rows}


def function_kind(master):
    name = family(master)
    if name is None:
        return None
    if SCAN_FLOP.match(name):
        return "scan"
    if CLOCK_GATE.match(name):
        return "gate"
    if FLOP.match(name):
        return "logic"
    if BUFFER.match(name) or COMBINATIONAL.match(name):
        return "comb"
    return None


def classify(name, master, netlist, blocks):
    kit_family = family(master) or ""
    if master in blocks:
        return "macro"
    if kit_family.startswith("decap"):
        return "decap"
    if kit_family == "fill":
        return "fill"
    if kit_family == "tapvpwrvgnd":
        return "tap"
    if kit_family == "conb":
        return "tie"
    if name in netlist:
        return function_kind(master)
    buffer = bool(BUFFER.match(kit_family))
    if PLANNED.match(name) or TREE.match(name) or TRIM.search(name):
        kind = "planned" if PLANNED.match(name) else "tree" if TREE.match(name) else "trim"
        return kind if buffer else None
    for pattern, kind in INSERTED:
        if not pattern.match(name):
            continue
        if kind == "diode":
            return kind if kit_family == "diode" else None
        if kind == "lockup":
            return kind if LATCH.match(kit_family) else None
        if kind in ("rebuilt", "antenna_load"):
            return kind if function_kind(master) == "comb" else None
        if not buffer:
            return None
        if kind == "hold_moved":
            return kind if DELAY.match(kit_family) else None
        if kind in ("port", "hold"):
            return kind + ("_delay" if DELAY.match(kit_family) else "_buffer" if kind == "hold" else "")
        return kind
    return None


def survey(def_path, netlist, sizes, blocks, plan):
    cells = read_components(def_path)
    counts = collections.Counter()
    areas = collections.Counter()
    unknown = []
    missing = sorted({master for master in cells.values() if master not in sizes})
    if missing:
        raise KindError("%s: no LEF SIZE for %s" % (def_path, " ".join(missing)))
    for name, master in cells.items():
        kind = classify(name, master, netlist, blocks)
        if kind is None:
            unknown.append("%s (%s)" % (name, master))
            continue
        counts[kind] += 1
        areas[kind] += sizes[master]
    if unknown:
        raise KindError("%s: cannot classify %d instances:\n  %s" % (def_path, len(unknown), "\n  ".join(unknown)))

    # kept netlist cells on another master than synthesis gave, after the scan swap
    given = {}
    for name, master in cells.items():
        if name in netlist:
            given[name] = netlist[name]
            if SCAN_FLOP.match(family(master) or "") and FLOP.match(family(netlist[name]) or ""):
                given[name] = re.sub(r"__(e?df)", r"__s\1", netlist[name])
    resized = [name for name in given if cells[name] != given[name]]
    missing = sorted({given[name] for name in resized if given[name] not in sizes})
    if missing:
        raise KindError("%s: no LEF SIZE for the netlist's %s" % (def_path, " ".join(missing)))
    counts["resized"] = len(resized)
    areas["resized"] = sum(sizes[cells[name]] - sizes[given[name]] for name in resized)
    counts["kept"] = len(given)
    counts["removed"] = sum(1 for name in netlist if name not in cells)
    counts["trimmed"] = sum(1 for name, cell in plan.items() if name in cells and cells[name] != cell)
    return counts, areas


def table(columns, labels):
    two = len(columns) == 2
    head = "%-38s" % "kind" + "".join("%10s" % label for label in labels) + ("%10s" % "change" if two else "")
    head += "".join("%14s" % ("area " + label) for label in labels) + ("%14s" % "area change" if two else "")
    lines = [head + "  (um2)"]

    def row(title, kinds, area=True):
        counts = [sum(counts[kind] for kind in kinds) for counts, _ in columns]
        areas = [sum(areas[kind] for kind in kinds) for _, areas in columns]
        text = "%-38s" % title + "".join("%10d" % count for count in counts)
        text += "%+10d" % (counts[1] - counts[0]) if two else ""
        if area:
            text += "".join("%14.2f" % value for value in areas)
            text += "%+14.2f" % (areas[1] - areas[0]) if two else ""
        lines.append(text.rstrip())

    for kind, title in KINDS:
        row(title, [kind])
    lines.append("")
    placed = [kind for kind, _ in KINDS if kind not in UNPLACED_KINDS]
    row("placed cells (no decap/fill/tap/macro)", placed)
    row("all components", [kind for kind, _ in KINDS])
    lines.append("")
    row("netlist cells kept by name", ["kept"], area=False)
    row("  resized (area: growth)", ["resized"])
    row("netlist cells removed", ["removed"], area=False)
    row("planned stages trimmed from plan", ["trimmed"], area=False)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--base", help="base layout DEF to compare against")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--base-netlist", help="synthesized netlist of the base, if it differs")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-plan", help="stage table, to count planned stages on another cell")
    parser.add_argument("--labels", nargs="+", default=None)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        sizes, blocks = read_lefs(args.lef)
        plan = read_plan(args.clock_plan) if args.clock_plan else {}
        netlist = read_netlist(args.netlist)
        columns = []
        sources = []
        if args.base:
            base_netlist = read_netlist(args.base_netlist) if args.base_netlist else netlist
            columns.append(survey(args.base, base_netlist, sizes, blocks, plan))
            sources.append(args.base)
        columns.append(survey(args.layout, netlist, sizes, blocks, plan))
        sources.append(args.layout)
    except KindError as error:
        print("cell_kinds: %s" % error, file=sys.stderr)
        return 1
    except OSError as error:
        print("cell_kinds: missing input %s (%s)" % (error.filename, error.strerror), file=sys.stderr)
        return 1

    labels = args.labels or (["base", "layout"] if args.base else ["layout"])
    if len(labels) != len(columns):
        print("cell_kinds: %d labels for %d layouts" % (len(labels), len(columns)), file=sys.stderr)
        return 1
    text = "".join("%s: %s\n" % (label, source) for label, source in zip(labels, sources)) + "\n"
    text += table(columns, labels)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
