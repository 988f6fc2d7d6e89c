#!/usr/bin/env python3
"""Late and early budget of each port of the partition, from its constraints, as a
table for the core level's routed stage (written to the build folder)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "checks"))
import port_budgets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--lef", required=True, help="the partition's abstract, for its pins and their directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = port_budgets.read_budgets(args.sdc)
    pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (INPUT|OUTPUT|INOUT) ;", open(args.lef).read(), re.M)
    if not pins:
        raise SystemExit("%s: no pins found" % args.lef)
    lines = ["period %.4f" % budgets["period"], "setup %.4f" % budgets["setup"], "hold %.4f" % budgets["hold"],
             "clock %s" % budgets["clock"]]
    missing = []
    for name, direction in pins:
        if name == budgets["clock"] or direction == "INOUT":
            continue
        kind = direction.lower()
        late = port_budgets.budget_of(name, kind, "max", budgets)
        early = port_budgets.budget_of(name, kind, "min", budgets)
        if late is None or early is None:
            missing.append(name)
            continue
        lines.append("port %s %s %.4f %.4f" % (name, kind, late, early))
    if missing:
        raise SystemExit("no budget in %s for %s" % (args.sdc, " ".join(missing[:10])))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
