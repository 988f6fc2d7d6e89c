#!/usr/bin/env python3
"""Slew at every pin of the clock networks of each level, mode and corner, against
the limit that the timer applies to that pin."""

import argparse
import csv
import os
import sys

KINDS = ["port", "buffer", "clock_gate", "other", "register", "memory", "block"]
CHECKS = {
    "registers_off_network": "register clock pins on no clock network",
    "clock_without_pins": "clocks whose network has no pins",
    "network_not_reached": "network pins that the fanout of their clock's source misses",
    "reached_off_network": "pins in the fanout of a clock's source but off its network",
    "net_pin_off_network": "pins of a clock net that are off the network",
    "bare_clock_net": "clock net drivers without parasitics",
}
TOLERANCE = 0.0005


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_session(folder):
    summary_path = os.path.join(folder, "summary.tsv")
    pins_path = os.path.join(folder, "pins.tsv")
    for path in (summary_path, pins_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return None, None, "missing %s" % path
    summary = list(csv.DictReader(open(summary_path), delimiter="\t"))
    pins = list(csv.DictReader(open(pins_path), delimiter="\t"))
    return summary, pins, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sessions, one LEVEL_MODE_CORNER folder each")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, as in the session folders")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    kinds = []
    faults = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                session = "%s_%s_%s" % (level, mode, corner)
                summary, pins, missing = read_session(os.path.join(args.folder, session))
                if missing:
                    faults.append("%s: %s" % (session, missing))
                    continue
                items = {row["item"]: row for row in summary}
                corner_name = items["corner"]["example"] if "corner" in items else corner

                # the pin set
                clocks = [(row["example"], int(row["count"])) for row in summary if row["item"] == "clock"]
                if not clocks:
                    faults.append("%s: no clock" % session)
                if not pins:
                    faults.append("%s: no pin on any clock network" % session)
                for check, text in CHECKS.items():
                    if check not in items or number(items[check]["count"]) is None:
                        faults.append("%s: no count of %s" % (session, text))
                    elif int(items[check]["count"]) > 0:
                        faults.append("%s: %s %s, such as %s" % (session, items[check]["count"], text,
                                                                  items[check]["example"]))
                registers = int(items["register_clock_pins"]["count"]) if "register_clock_pins" in items else 0
                on_network = sum(1 for pin in pins if pin["kind"] in ("register", "memory", "block"))
                if registers == 0 or on_network != registers:
                    faults.append("%s: %d register and macro clock pins on the networks, against %d registers"
                                  % (session, on_network, registers))

                # slew of each pin against its limit
                worst = None
                over = []
                for pin in pins:
                    rise, fall = number(pin["slew_rise"]), number(pin["slew_fall"])
                    limit, checked = number(pin["limit"]), number(pin["checked_slew"])
                    if rise is None or fall is None or min(rise, fall) <= 0:
                        faults.append("%s: %s has no slew" % (session, pin["pin"]))
                        continue
                    if limit is None:
                        faults.append("%s: %s has no slew limit" % (session, pin["pin"]))
                        continue
                    slew = max(rise, fall)
                    if checked is None or abs(checked - slew) > TOLERANCE:
                        faults.append("%s: %s has a slew of %.4f, but the slew check read %s"
                                      % (session, pin["pin"], slew, pin["checked_slew"] or "none"))
                    if worst is None or limit - slew < worst[2] - worst[1]:
                        worst = (pin["pin"], slew, limit)
                    if slew > limit:
                        over.append((slew - limit, pin["pin"], slew, limit))
                if over:
                    excess, name, slew, limit = max(over)
                    faults.append("%s: %d pins over their slew limit, worst %s at %.3f ns against %.3f ns"
                                  % (session, len(over), name, slew, limit))
                rows.append((level, mode, corner_name, len(pins), ", ".join("%s %d" % clock for clock in clocks),
                             worst, len(over)))
                kinds.append((level, mode, corner_name, [sum(1 for pin in pins if pin["kind"] == kind) for kind in KINDS]))

    lines = ["Slew at every pin of the clock networks, against the limit that the timer applies to each pin (ns)", ""]
    lines.append("%-10s %-6s %-13s %6s  %-24s %-40s %7s %7s %5s" % (
        "level", "mode", "corner", "pins", "clocks (pins)", "worst pin", "slew", "limit", "over"))
    for level, mode, corner, count, clocks, worst, over in rows:
        name, slew, limit = worst if worst else ("-", float("nan"), float("nan"))
        lines.append("%-10s %-6s %-13s %6d  %-24s %-40s %7.3f %7.3f %5d" % (
            level, mode, corner, count, clocks, name, slew, limit, over))
    lines += ["", "Pins by kind", "%-10s %-6s %-13s" % ("level", "mode", "corner") +
              "".join("%11s" % kind for kind in KINDS)]
    for level, mode, corner, counts in kinds:
        lines.append("%-10s %-6s %-13s" % (level, mode, corner) + "".join("%11d" % count for count in counts))
    lines += ["", "every pin: %s" % os.path.join(args.folder, "SESSION", "pins.tsv")]
    lines += ["FAIL %s" % fault for fault in faults[:50]]
    if len(faults) > 50:
        lines.append("FAIL and %d more" % (len(faults) - 50))
    if not faults:
        lines.append("PASS every clock pin within its slew limit")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
