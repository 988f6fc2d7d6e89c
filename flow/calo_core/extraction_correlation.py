#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys

LENGTH_CLASSES = [("under 20 um", 0.0, 20.0), ("20 to 100 um", 20.0, 100.0), ("100 to 500 um", 100.0, 500.0),
                  ("500 um and over", 500.0, math.inf)]
NEAR_LIMIT = 0.9


class InputError(Exception):
    pass


def read_spef(path):
    """Per net: total, ground and coupling capacitance (pF) and total resistance (ohm)."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"missing input {path}: {error.strerror}")
    names = {}
    nets = {}
    section = None
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = {"header": float(fields[2]), "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                nets[name] = current
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                current = None
                section = None
                continue
            if section == "map" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
                continue
            if section == "*CAP" and len(fields) == 3:
                current["ground"] += float(fields[2])
                continue
            if section == "*CAP" and len(fields) == 4:
                current["coupling"] += float(fields[3])
                continue
            if section == "*RES" and len(fields) == 4:
                current["resistance"] += float(fields[3])
                continue
            if section in ("*CONN", "map") or (section is None and head.startswith("*")):
                continue
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        raise InputError(f"{path}: no nets")
    for name, net in nets.items():
        net["capacitance"] = net["ground"] + net["coupling"]
        if abs(net["capacitance"] - net["header"]) > 1e-4 * max(net["header"], 1e-3):
            raise InputError(f"{path}: net {name} totals {net['capacitance']:.6g} pF against its header {net['header']:.6g}")
    return nets


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"missing input {path}: {error.strerror}")
    table = {"nets": {}, "partitions": {}}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "net" and len(fields) == 8:
                name, net_kind, length, fanout, slew, cell, wire = fields[1:]
                table["nets"][name] = {"kind": net_kind, "length": float(length), "fanout": int(fanout),
                                       "slew": number_or_none(slew), "cell": number_or_none(cell),
                                       "wire": number_or_none(wire)}
            elif kind == "partition" and len(fields) == 5:
                table["partitions"][fields[1]] = {"arrival": float(fields[2]), "total": number_or_none(fields[4])}
            elif kind == "slew_limit" and len(fields) == 5:
                table["slew_limit"] = float(fields[1])
            elif kind in ("setup", "hold") and len(fields) == 3:
                table[kind] = (float(fields[1]), float(fields[2]))
            elif kind == "registers" and len(fields) == 3:
                table["registers"] = float(fields[2])
            elif kind == "unannotated" and len(fields) == 2:
                table["unannotated"] = int(fields[1])
            elif kind == "session":
                table["session"] = fields[1:]
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("session", "slew_limit", "setup", "hold", "registers", "unannotated"):
        if key not in table:
            raise InputError(f"{path}: no {key} line")
    if not table["nets"] or not table["partitions"]:
        raise InputError(f"{path}: no nets or no partition clock pins")
    return table


def number_or_none(text):
    return None if text == "-" else float(text)


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return "      -        -        -      0"
    return (f"{statistics.median(values):7.3f}  {percentile(values, 0.05):7.3f}  {percentile(values, 0.95):7.3f}  "
            f"{len(values):5d}")


def length_class(length):
    for name, low, high in LENGTH_CLASSES:
        if low <= length < high:
            return name
    return LENGTH_CLASSES[-1][0]


def ratios(pairs):
    return [flow / signoff for flow, signoff in pairs if signoff > 0 and flow > 0]


def corner_report(corner, flow_spef, signoff_spef, flow_table, signoff_table, lines):
    flow_nets = read_spef(flow_spef)
    signoff_nets = read_spef(signoff_spef)
    flow = read_table(flow_table)
    signoff = read_table(signoff_table)
    shared = sorted(set(flow_nets) & set(signoff_nets) & set(flow["nets"]))
    if not shared:
        raise InputError(f"{corner}: no net is in both extractions and the timing table")
    lines.append(f"Corner {corner}")
    lines.append(f"  flow extraction      {flow_spef} ({len(flow_nets)} nets)")
    lines.append(f"  sign-off extraction  {signoff_spef} ({len(signoff_nets)} nets)")
    lines.append(f"  nets in both and timed: {len(shared)}; only in the flow's {len(set(flow_nets) - set(signoff_nets))}, "
                 f"only in sign-off's {len(set(signoff_nets) - set(flow_nets))}")
    lines.append("")

    # per-net ratios, flow over sign-off
    lines.append("  Ratio flow / sign-off      median       p5      p95   nets")
    for quantity in ("capacitance", "ground", "coupling", "resistance"):
        for kind in ("clock", "signal"):
            values = ratios((flow_nets[name][quantity], signoff_nets[name][quantity])
                            for name in shared if flow["nets"][name]["kind"] == kind)
            lines.append(f"  {quantity:11s} {kind:6s}       {spread(values)}")
    lines.append("")
    lines.append("  By length class            median       p5      p95   nets   (signal nets)")
    for quantity in ("capacitance", "resistance"):
        for name, low, high in LENGTH_CLASSES:
            values = ratios((flow_nets[net][quantity], signoff_nets[net][quantity]) for net in shared
                            if flow["nets"][net]["kind"] == "signal" and length_class(flow["nets"][net]["length"]) == name)
            lines.append(f"  {quantity:11s} {name:15s}{spread(values)}")
    lines.append("")

    # worst nets: the largest ratio either way, among nets of 20 um and more
    for quantity in ("capacitance", "resistance"):
        ranked = []
        for name in shared:
            a, b = flow_nets[name][quantity], signoff_nets[name][quantity]
            if a > 0 and b > 0 and flow["nets"][name]["length"] >= 20.0:
                ranked.append((abs(math.log(a / b)), name, a, b))
        ranked.sort(reverse=True)
        unit = "pF" if quantity == "capacitance" else "ohm"
        lines.append(f"  Worst {quantity} ratios (nets of 20 um and more)")
        lines.append(f"    {'net':40s} {'kind':6s} {'um':>8s} {'flow ' + unit:>12s} {'sign-off ' + unit:>12s} {'ratio':>7s}")
        for _, name, a, b in ranked[:8]:
            net = flow["nets"][name]
            lines.append(f"    {name:40s} {net['kind']:6s} {net['length']:8.1f} {a:12.5g} {b:12.5g} {a / b:7.3f}")
        lines.append("")

    # timing of the same nets
    timed = [name for name in sorted(set(flow["nets"]) & set(signoff["nets"]))]
    lines.append("  Timing ratio flow / sign-off  median       p5      p95   nets")
    for quantity, label in (("slew", "slew"), ("cell", "driver delay"), ("wire", "wire delay")):
        for kind in ("clock", "signal"):
            values = [flow["nets"][name][quantity] / signoff["nets"][name][quantity] for name in timed
                      if flow["nets"][name]["kind"] == kind and flow["nets"][name][quantity]
                      and signoff["nets"][name][quantity] and signoff["nets"][name][quantity] > 1e-3]
            lines.append(f"  {label:12s} {kind:6s}              {spread(values)}")
    lines.append("")

    limit = signoff["slew_limit"]
    if flow["slew_limit"] != limit:
        raise InputError(f"{corner}: slew limits differ, {flow['slew_limit']} and {limit}")
    near = limit * NEAR_LIMIT
    flow_near = {name for name in timed if (flow["nets"][name]["slew"] or 0) >= near}
    signoff_near = {name for name in timed if (signoff["nets"][name]["slew"] or 0) >= near}
    lines.append(f"  Slew limit {limit:.3f} ns: nets at {near:.3f} ns and over, flow {len(flow_near)}, sign-off "
                 f"{len(signoff_near)}, both {len(flow_near & signoff_near)}")
    worst = sorted(flow_near | signoff_near | set(sorted(timed, key=lambda name: -(signoff["nets"][name]["slew"] or 0))[:8]),
                   key=lambda name: -(signoff["nets"][name]["slew"] or 0))
    lines.append(f"    {'net':40s} {'kind':6s} {'um':>8s} {'flow ns':>9s} {'sign-off':>9s} {'ratio':>7s}")
    for name in worst[:15]:
        a, b = flow["nets"][name]["slew"] or 0.0, signoff["nets"][name]["slew"] or 0.0
        lines.append(f"    {name:40s} {flow['nets'][name]['kind']:6s} {flow['nets'][name]['length']:8.1f} {a:9.4f} {b:9.4f} "
                     f"{(a / b if b else math.nan):7.3f}")
    lines.append("")

    lines.append(f"  {'':28s} {'flow':>10s} {'sign-off':>10s}")
    for key in ("setup", "hold"):
        lines.append(f"  {key + ' WNS / TNS (ns)':28s} {flow[key][0]:10.4f} {signoff[key][0]:10.4f}")
        lines.append(f"  {'':28s} {flow[key][1]:10.4f} {signoff[key][1]:10.4f}")
    lines.append(f"  {'drivers without parasitics':28s} {flow['unannotated']:10d} {signoff['unannotated']:10d}")
    lines.append(f"  {'core registers mean (ns)':28s} {flow['registers']:10.4f} {signoff['registers']:10.4f}")
    lines.append("")

    # partition clock pins
    lines.append("  Partition clock pins (ns): arrival at the pin, lead of the pin and of the partition's own tree's end")
    lines.append("  on the core registers' mean, flow / sign-off")
    lines.append(f"    {'pin':14s} {'arrival':>17s} {'pin lead':>17s} {'lead':>17s} {'lead change':>12s}")
    for pin in sorted(set(flow["partitions"]) | set(signoff["partitions"])):
        if pin not in flow["partitions"] or pin not in signoff["partitions"]:
            raise InputError(f"{corner}: partition clock pin {pin} is timed in one session only")
        a, b = flow["partitions"][pin], signoff["partitions"][pin]
        pin_lead = (flow["registers"] - a["arrival"], signoff["registers"] - b["arrival"])
        if a["total"] is None or b["total"] is None:
            lead = (math.nan, math.nan)
        else:
            lead = (flow["registers"] - a["total"], signoff["registers"] - b["total"])
        lines.append(f"    {pin:14s} {a['arrival']:8.4f} {b['arrival']:8.4f} {pin_lead[0]:8.4f} {pin_lead[1]:8.4f} "
                     f"{lead[0]:8.4f} {lead[1]:8.4f} {lead[0] - lead[1]:12.4f}")
    lines.append("")
    capacitance = ratios((flow_nets[name]["capacitance"], signoff_nets[name]["capacitance"]) for name in shared)
    resistance = ratios((flow_nets[name]["resistance"], signoff_nets[name]["resistance"]) for name in shared)
    return statistics.median(capacitance), statistics.median(resistance)


def main():
    parser = argparse.ArgumentParser(description="Per-net and timing correlation of two extractions of one layout")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "FLOW_SPEF", "SIGNOFF_SPEF", "FLOW_TABLE", "SIGNOFF_TABLE"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []
    summary = []
    try:
        for corner, flow_spef, signoff_spef, flow_table, signoff_table in arguments.corner:
            summary.append((corner, *corner_report(corner, flow_spef, signoff_spef, flow_table, signoff_table, lines)))
    except InputError as error:
        print(f"extraction correlation: {error}", file=sys.stderr)
        return 1
    head = ["Median per-net ratio, flow / sign-off: " +
            ", ".join(f"{corner} capacitance {c:.3f} resistance {r:.3f}" for corner, c, r in summary), ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + lines))
    print(head[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
