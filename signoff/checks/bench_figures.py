#!/usr/bin/env python3
"""Throughput and latency of the testbench's workload run against the specification's goals."""

import argparse
import re
import sys
import tomllib


def goals_of(limits_path):
    with open(limits_path, "rb") as limits:
        return {goal["figure"]: goal for goal in tomllib.load(limits).get("goal", [])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--limits", required=True, help="the level's limits file, whose goals name bench_ figures")
    args = parser.parse_args()

    goals = {name: goal for name, goal in goals_of(args.limits).items() if name.startswith("bench_")}
    if not goals:
        print(f"BENCH FIGURES FAIL: {args.limits} names no bench figure")
        return 1

    # 'FIGURE cards_per_crossing 8.000' in the log is the figure bench_cards_per_crossing
    figures = {}
    with open(args.log) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                figures[f"bench_{match.group(1)}"] = float(match.group(2))
    if not any(line.startswith("BENCH PASS") for line in open(args.log)):
        print(f"BENCH FIGURES FAIL: {args.log} has no BENCH PASS")
        return 1

    misses = 0
    for name, goal in sorted(goals.items()):
        value = figures.get(name)
        bounds = []
        if "min" in goal:
            bounds.append(f"at least {goal['min']}")
        if "max" in goal:
            bounds.append(f"at most {goal['max']}")
        if value is None:
            verdict = "missing"
        elif "min" in goal and value < goal["min"] or "max" in goal and value > goal["max"]:
            verdict = "missed"
        else:
            verdict = "met"
        misses += verdict != "met"
        print(f"{name}: {'-' if value is None else f'{value:g}'}, {' and '.join(bounds)}: {verdict}")
    print(f"BENCH FIGURES {'PASS' if misses == 0 else 'FAIL'}: {len(goals) - misses} of {len(goals)} goals met")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
