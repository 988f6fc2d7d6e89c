#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan rules of its level's flow settings."""

import argparse
import fnmatch
import re
import sys

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")


def read_lef(paths):
    """Cell sizes, classes and pin directions, and the routing layers in order."""
    cells, layers, sites = {}, [], {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"\bPIN (\S+)(.*?)\bEND\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return cells, layers, sites


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(m.group(1), int(m.group(2))) for m in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY 1", text, re.M)]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "layers": re.findall(r"\+ LAYER (\S+)", body),
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        nets[match.group(1)] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", body)),
        }
    special_layers = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.S | re.M):
        special_layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def read_netlist_area(path, cells):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if match.group(1) in cells:
            area += cells[match.group(1)]["area"]
    return area


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, note=""):
        if faults:
            self.failed += 1
            print("FAIL %s: %s" % (name, "; ".join(faults[:10]) + (" (%d in all)" % len(faults) if len(faults) > 10 else "")))
        else:
            self.passed += 1
            print("PASS %s%s" % (name, ": " + note if note else ""))


def side_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def check_utilization(design, cells, args, report):
    core = sum(count * args.sites[site][0] * args.sites[site][1] for site, count in design["rows"])
    taps = sum(cells[c["master"]]["area"] for c in design["components"].values()
               if cells.get(c["master"], {}).get("class") == "CORE WELLTAP")
    placed = sum(cells[c["master"]]["area"] for c in design["components"].values()
                 if c["master"] in cells and not cells[c["master"]]["class"].startswith("CORE SPACER"))
    synthesized = read_netlist_area(args.netlist, cells) if args.netlist else None
    faults = []
    note = "placed %.1f%%" % (100 * placed / core)
    if synthesized is not None:
        planned = 100 * (synthesized + taps) / core
        note = "synthesis and taps %.2f%% of the core, %s" % (planned, note)
        if abs(planned - args.utilization) > args.utilization_tolerance:
            faults.append("synthesis and taps fill %.2f%% of the core, not %.1f%% within %.1f"
                          % (planned, args.utilization, args.utilization_tolerance))
    if 100 * placed / core > args.max_utilization:
        faults.append("placed cells fill %.1f%% of the core, over %.1f%%" % (100 * placed / core, args.max_utilization))
    report.check("utilization", faults, note)


def check_keepouts(design, cells, args, report):
    faults = []
    for box in args.keepout:
        x0, y0, x1, y1 = box
        for name, comp in design["components"].items():
            if comp["x"] is None or comp["master"] not in cells:
                continue
            if cells[comp["master"]]["class"] == "BLOCK":
                continue
            if x0 <= comp["x"] < x1 and y0 <= comp["y"] < y1:
                faults.append("%s inside keep-out %s" % (name, box))
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        along = pin["y"] if side_of(pin, design["die"]) in ("east", "west") else pin["x"]
        length = (y1 - y0) if side_of(pin, design["die"]) in ("east", "west") else (x1 - x0)
        if along < args.pin_corner_keepout or along > length - args.pin_corner_keepout:
            faults.append("pin %s within %.1f um of a corner" % (name, args.pin_corner_keepout))
    report.check("keep-outs", faults, "%d cell keep-outs, pins %.1f um clear of the corners"
                 % (len(args.keepout), args.pin_corner_keepout))


def check_pins(design, args, report):
    faults = []
    rules = []
    for rule in args.side:
        side, layer, patterns = rule.split(":", 2)
        rules.append((side, layer, patterns.split()))
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        rule = next((r for r in rules if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in r[2])), None)
        if rule is None:
            faults.append("%s has no side in the settings" % name)
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        if side_of(pin, design["die"]) != rule[0]:
            faults.append("%s on the %s side, not %s" % (name, side_of(pin, design["die"]), rule[0]))
        if pin["layer"] != rule[1]:
            faults.append("%s on %s, not %s" % (name, pin["layer"], rule[1]))
    for rule in args.aligned:
        port, other = rule.split("=")
        other, _, offset = other.partition("+")
        for name, pin in design["pins"].items():
            match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
            if not match:
                continue
            partner = "%s[%d]" % (other, int(match.group(1)) + int(offset or 0))
            if partner not in design["pins"] or abs(design["pins"][partner]["x"] - pin["x"]) > 1e-3:
                faults.append("%s not in line with %s" % (name, partner))
    report.check("pin sides", faults, "%d pins" % sum(1 for p in design["pins"].values() if p["use"] == "SIGNAL"))


def check_macros(design, cells, args, report):
    faults = []
    allowed = {}
    for rule in args.macro_orient:
        pattern, orients = rule.split("=")
        allowed[pattern] = orients.split(",")
    count = 0
    for name, comp in design["components"].items():
        if cells.get(comp["master"], {}).get("class") != "BLOCK":
            continue
        count += 1
        rule = next((o for p, o in allowed.items() if fnmatch.fnmatchcase(name, p)), None)
        if rule is None:
            faults.append("%s has no orientation in the settings" % name)
        elif comp["orient"] not in rule:
            faults.append("%s in %s, not %s" % (name, comp["orient"], "/".join(rule)))
        if comp["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s not fixed" % name)
    report.check("macro orientation", faults, "%d macros" % count)


def check_layers(design, args, report):
    faults = []
    layers = args.layer_order
    top = layers.index(args.max_routing_layer)
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer in layers and layers.index(layer) > top:
                faults.append("pin %s on %s" % (name, layer))
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in layers and layers.index(layer) > top:
                faults.append("net %s routed on %s" % (name, layer))
    for layer in design["special_layers"]:
        if layer in layers and layers.index(layer) > layers.index(args.supply_layer):
            faults.append("supply wires on %s" % layer)
    if args.supply_layer not in design["special_layers"]:
        faults.append("no supply straps on %s" % args.supply_layer)
    report.check("routing layers", faults, "signals up to %s, straps on %s" % (args.max_routing_layer, args.supply_layer))


def check_chains(design, cells, args, report):
    components, nets = design["components"], design["nets"]
    outputs, readers, net_of = {}, {}, {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net_name
            direction = cells.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                outputs[(inst, pin)] = net_name
            else:
                readers.setdefault(net_name, []).append((inst, pin))
    driver = {net: key for key, net in outputs.items()}
    port_of = {}
    for name, pin in design["pins"].items():
        port_of.setdefault(pin["net"], []).append(name)
    scan_cells = {name for name, comp in components.items()
                  if "SCD" in cells.get(comp["master"], {}).get("pins", {})}

    def repeater(inst):
        """1 for a buffer, -1 for an inverter, 0 for anything else."""
        master = components[inst]["master"]
        return 1 if BUFFER.search(master) else -1 if INVERTER.search(master) else 0

    def next_stops(net_name):
        """Scan inputs and output ports reached from a net through repeaters, with their polarity."""
        stops, todo, seen = [], [(net_name, 1)], set()
        while todo:
            name, sign = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            for inst, pin in readers.get(name, []):
                if inst in scan_cells and pin == "SCD":
                    stops.append(("cell", inst, sign))
                elif repeater(inst) and pin == "A":
                    following = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                    if following:
                        todo.append((following, sign * repeater(inst)))
            for port in port_of.get(name, []):
                if design["pins"][port]["direction"] == "OUTPUT" and port.startswith(args.scan_out + "["):
                    stops.append(("port", port, sign))
        return stops

    faults, lengths, covered = [], [], set()
    for chain in range(args.chains):
        start = "%s[%d]" % (args.scan_in, chain)
        end = "%s[%d]" % (args.scan_out, chain)
        if start not in design["pins"] or end not in design["pins"]:
            faults.append("chain %d has no ports" % chain)
            continue
        net, length, finished = design["pins"][start]["net"], 0, False
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append("chain %d forks or breaks after %d cells (%s)" % (chain, length, stops[:3]))
                break
            kind, name, sign = stops[0]
            if sign < 0:
                faults.append("chain %d inverts before %s" % (chain, name))
            if kind == "port":
                if name != end:
                    faults.append("chain %d ends on %s" % (chain, name))
                finished = True
                break
            if name in covered:
                faults.append("chain %d meets %s twice" % (chain, name))
                break
            covered.add(name)
            length += 1
            net = outputs.get((name, "Q")) or outputs.get((name, "Q_N"))
            if net is None:
                faults.append("chain %d stops at %s" % (chain, name))
                break
        if finished:
            lengths.append(length)
    missing = scan_cells - covered
    if missing:
        faults.append("%d scan cells in no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    if lengths and max(lengths) - min(lengths) > args.chain_spread:
        faults.append("chain lengths %s differ by more than %d" % (lengths, args.chain_spread))
    plain = [n for n, c in components.items()
             if re.search(r"__e?df", c["master"]) and "SCD" not in cells.get(c["master"], {}).get("pins", {})]
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), plain[:3]))

    # every test enable from the enable port, through repeaters and without inversion
    enable_net = design["pins"][args.scan_enable]["net"] if args.scan_enable in design["pins"] else None
    for name in sorted(scan_cells):
        net, sign = net_of.get((name, "SCE")), 1
        while net is not None and net != enable_net:
            source = driver.get(net)
            if source is None or not repeater(source[0]):
                net = None
                break
            sign *= repeater(source[0])
            net = net_of.get((source[0], "A"))
        if net != enable_net or sign < 0:
            faults.append("%s/SCE not driven from %s" % (name, args.scan_enable))
    widest = max((sum(1 for inst, pin in pins if pin == "SCE") for pins in readers.values()), default=0)
    if widest > args.max_enable_fanout:
        faults.append("a net of the enable tree drives %d scan cells, over %d" % (widest, args.max_enable_fanout))
    report.check("scan chains", faults, "%d chains of %s, enable tree fanout %d"
                 % (len(lengths), "/".join(map(str, lengths)), widest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization that fixed the outline")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--max-utilization", type=float, default=70.0)
    parser.add_argument("--keepout", action="append", default=[], type=lambda s: tuple(map(float, s.split(","))))
    parser.add_argument("--pin-corner-keepout", type=float, default=0.0)
    parser.add_argument("--side", action="append", default=[], help="SIDE:LAYER:PATTERNS")
    parser.add_argument("--aligned", action="append", default=[],
                        help="PORT=OTHER or PORT=OTHER+OFFSET: bit i of PORT at the x of bit i+OFFSET of OTHER")
    parser.add_argument("--macro-orient", action="append", default=[], help="INSTANCE_PATTERN=ORIENT,ORIENT")
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-spread", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-enable-fanout", type=int, default=64)
    args = parser.parse_args()

    cells, args.layer_order, args.sites = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    check_utilization(design, cells, args, report)
    check_keepouts(design, cells, args, report)
    check_pins(design, args, report)
    check_macros(design, cells, args, report)
    check_layers(design, args, report)
    check_chains(design, cells, args, report)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
