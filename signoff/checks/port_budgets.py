#!/usr/bin/env python3
"""The partition's port budgets against what each placement uses of them in flat
timing. The outside share of an input is its arrival at the partition's cells,
counted from the mean clock arrival at that placement's registers; that of an
output is what the period leaves after the required time at its driver."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_data  # noqa: E402

TOLERANCE = 0.001
PORTS = r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]"


def pattern(text):
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in text) + "$")


def read_text(path):
    """The SDC with the project's files that it sources spliced in."""
    text = open(path).read().replace("\\\n", " ")
    return re.sub(r"^source (\S+)$", lambda m: read_text(m.group(1)) if not os.path.isabs(m.group(1)) else "",
                  text, flags=re.M)


def read_budgets(path):
    """Period, uncertainties and the delay of each port pattern, from the partition's SDC; later lines win."""
    text = read_text(path)
    groups = {name: (braced or bare).split() for name, braced, bare in re.findall(r"^set (\w+) " + PORTS, text, re.M)}
    clock = re.search(r"^create_clock .*?-period ([\d.]+) " + PORTS, text, re.M)
    found = {"period": float(clock.group(1)), "clock": (clock.group(2) or clock.group(3)).strip(), "delays": []}
    found["setup"] = float(re.search(r"^set_clock_uncertainty -setup ([\d.]+)", text, re.M).group(1))
    found["hold"] = float(re.search(r"^set_clock_uncertainty -hold ([\d.]+)", text, re.M).group(1))
    for kind, side, value, variable, braced, bare in re.findall(
            r"^set_(input|output)_delay .*?-(max|min) (-?[\d.]+) (?:\$(\w+)|" + PORTS + ")", text, re.M):
        for name in groups[variable] if variable else (braced or bare).split():
            found["delays"].insert(0, (pattern(name), kind, side, float(value)))
    return found


def budget_of(port, direction, side, budgets):
    base = port.split("[")[0]
    for regex, kind, which, value in budgets["delays"]:
        if kind == direction and which == side and (regex.match(port) or regex.match(base)):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the flat timing sessions")
    parser.add_argument("--sdc", required=True, help="the partition's SDC of each mode, with MODE in its name")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="least share of each budget, in ns, that every port must keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = flat_data.read_sources(args.folder)
    lines = ["Partition port budgets in each placement, from flat timing", "",
             "sources   %s" % sources["described"], "clocks    %s" % sources["clocks"], "",
             "Outside share used by the worst bit of each port against its budget (ns); "
             "late shares must stay within the budget, early ones at or above it"]
    faults = []
    unbudgeted = set()
    least = None
    for session in sources["sessions"]:
        mode, corner = flat_data.split_session(session)
        budgets = read_budgets(args.sdc.replace("MODE", mode))
        latency = flat_data.latencies(args.folder, session)
        rows = flat_data.table(args.folder, session, "ports.tsv")
        parts = sorted({row["instance"] for row in rows})
        means = {}
        for part in parts:
            times = [t for pin, (clock, t) in latency.items() if pin.startswith(part + "/") and clock == budgets["clock"]]
            if not times:
                raise SystemExit("no register of %s on %s in %s" % (part, budgets["clock"], session))
            means[part] = sum(times) / len(times)

        # worst bit of each port and placement, late and early
        worst = {}
        for row in rows:
            port, part, direction = row["port"], row["instance"], row["direction"]
            if port == budgets["clock"]:
                continue
            if "clocks" not in row or row["clocks"] is None:
                raise SystemExit("%s/%s/ports.tsv has no clocks column" % (args.folder, session))
            others = [clock for clock in row["clocks"].split(",") if clock and clock != budgets["clock"]]
            if others:
                faults.append("%s/%s has a time of %s, not of %s, in %s at %s"
                              % (part, port, " ".join(others), budgets["clock"], mode, corner))
                continue
            mean = means[part]
            if direction == "input":
                late = flat_data.number(row["arrival_max"])
                early = flat_data.number(row["arrival_min"])
                late = None if late is None else late - mean
                early = None if early is None else early - mean
            else:
                required_late = flat_data.number(row["required_max"])
                required_early = flat_data.number(row["required_min"])
                late = None if required_late is None else budgets["period"] + mean - budgets["setup"] - required_late
                early = None if required_early is None else mean + budgets["hold"] - required_early
            for side, used in (("max", late), ("min", early)):
                budget = budget_of(port, direction, side, budgets)
                key = (port.split("[")[0], direction, side, part)
                if budget is None:
                    unbudgeted.add("%s %s" % (key[0], direction))
                elif used is not None and (key not in worst or (used > worst[key][0] if side == "max" else used < worst[key][0])):
                    worst[key] = (used, budget)
        for (name, direction, side, part), (used, budget) in sorted(worst.items()):
            kept = budget - used if side == "max" else used - budget
            if least is None or kept < least[0]:
                least = (kept, "%s/%s %s in %s at %s" % (part, name, "late" if side == "max" else "early", mode, corner))
            if used > budget + TOLERANCE if side == "max" else used < budget - TOLERANCE:
                faults.append("%s/%s uses %.3f ns against its %s budget of %.3f in %s at %s"
                              % (part, name, used, "late" if side == "max" else "early", budget, mode, corner))
            elif kept < args.margin - TOLERANCE:
                faults.append("%s/%s keeps %.3f ns of its %s budget of %.3f in %s at %s, under the margin of %.3f"
                              % (part, name, kept, "late" if side == "max" else "early", budget, mode, corner,
                                 args.margin))

        lines += ["", "%s at %s, registers' mean clock arrival %s ns" % (
            mode, corner, " ".join("%s %.3f" % (part, means[part]) for part in parts))]
        lines.append("%-14s %-4s %-5s %7s " % ("port", "dir", "share", "budget") + " ".join("%9s" % p for p in parts))
        for name, direction, side in sorted({key[:3] for key in worst}, key=lambda k: (k[1], k[0], k[2])):
            budget = next(worst[k][1] for k in worst if k[:3] == (name, direction, side))
            cells = ["%9s" % ("%.3f" % worst[(name, direction, side, part)][0]
                              if (name, direction, side, part) in worst else "-") for part in parts]
            lines.append("%-14s %-4s %-5s %7.3f " % (name, direction[:3], "late" if side == "max" else "early", budget)
                         + " ".join(cells))

    faults += ["%s has no budget in the partition's constraints" % name for name in sorted(unbudgeted)]
    if least is None:
        faults.append("no port timed against a budget")
    else:
        lines += ["", "least share kept: %.3f ns (%s); margin asked %.3f ns" % (least[0], least[1], args.margin)]
    lines.append("")
    lines += ["FAIL %s" % fault for fault in faults] or ["PASS every placement keeps every port budget"]
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
