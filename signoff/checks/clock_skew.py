#!/usr/bin/env python3
"""Clock latency to every register of both levels, each level's insertion delay and
skew, and the skew between the registers at the two ends of every path across a
partition's edge, from flat timing. Fails where a boundary path's skew is over the
limit, and where the clocks are ideal."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_data  # noqa: E402


def level_of(pin, parts):
    return next((part for part in parts if pin.startswith(part + "/")), "core")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the flat timing sessions")
    parser.add_argument("--limit", type=float, required=True, help="largest skew of a boundary path, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    sources = flat_data.read_sources(args.folder)
    lines = ["Clock latency and skew across both levels, from flat timing", "",
             "sources   %s" % sources["described"], "clocks    %s" % sources["clocks"],
             "limit     %.3f ns between the registers at the two ends of a path across a partition's edge" % args.limit]
    faults = []
    if sources["propagated"] != "1":
        faults.append("the clocks are ideal in these sources, so no latency or skew is measured")

    for session in sources["sessions"] if not faults else []:
        mode, corner = flat_data.split_session(session)
        latency = flat_data.latencies(args.folder, session)
        paths = flat_data.table(args.folder, session, "paths.tsv")
        parts = sorted({row["instance"] for row in flat_data.table(args.folder, session, "ports.tsv")})

        # insertion delay and skew of each clock, by level
        lines += ["", "%s at %s: latency from the clock's source (ns, midway between early and late)" % (mode, corner),
                  "%-9s %-8s %8s %8s %8s %8s %8s" % ("clock", "level", "registers", "least", "mean", "most", "skew")]
        for clock in sorted({clock for clock, _ in latency.values()}):
            for level in ["all"] + ["core"] + parts:
                times = [t for pin, (c, t) in latency.items()
                         if c == clock and (level == "all" or level_of(pin, parts) == level)]
                if times:
                    lines.append("%-9s %-8s %8d %8.3f %8.3f %8.3f %8.3f" % (
                        clock, level, len(times), min(times), sum(times) / len(times), max(times), max(times) - min(times)))

        # boundary paths with a register at each end
        pairs = []
        for path in paths:
            launch, capture = path["launch_clock_pin"], path["capture_clock_pin"]
            if launch in latency and capture in latency:
                skew = latency[capture][1] - latency[launch][1]
                pairs.append((skew, path["check"], launch, capture))
        if not pairs:
            faults.append("no register-to-register path across a partition's edge in %s at %s" % (mode, corner))
            continue
        over = [pair for pair in pairs if abs(pair[0]) > args.limit]
        lines.append("boundary paths: %d, capture less launch from %+.3f to %+.3f ns, %d over the limit"
                     % (len(pairs), min(p[0] for p in pairs), max(p[0] for p in pairs), len(over)))
        shown = sorted({(skew, launch, capture) for skew, _, launch, capture in pairs}, key=lambda p: -abs(p[0]))
        for skew, launch, capture in shown[:args.paths]:
            lines.append("  %+.3f %s -> %s" % (skew, launch, capture))
        if over:
            worst = max(over, key=lambda p: abs(p[0]))
            faults.append("%d boundary paths over %.3f ns in %s at %s, worst %+.3f from %s to %s"
                          % (len(over), args.limit, mode, corner, worst[0], worst[2], worst[3]))

    lines.append("")
    lines.append("latency of every register: %s" % os.path.join(args.folder, "SESSION", "latency.tsv"))
    lines += ["FAIL %s" % fault for fault in faults] or ["PASS every boundary path within the limit"]
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
