#!/usr/bin/env python3
"""The partition's utilization by the outline rule and the channels between the
partitions, judged by the floorplan rules checks' own functions with every other
rule of theirs opened wide."""

import argparse
import contextlib
import io
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as shared  # noqa: E402
import check_floorplan_top as top  # noqa: E402

OPEN = 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--netlist", required=True, help="the partition's synthesized netlist")
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells, args.layer_order, args.sites = shared.read_lef(args.lef)
    report = shared.Report()
    printed = io.StringIO()

    # partition: synthesis and taps over the core rows; the placed fill is left to the flow's rules
    rule = argparse.Namespace(sites=args.sites, netlist=args.netlist, utilization=args.utilization,
                              utilization_tolerance=args.utilization_tolerance, max_utilization=OPEN)
    with contextlib.redirect_stdout(printed):
        shared.check_utilization(shared.read_def(args.partition_def), cells, rule, report)

    # core level: the channels of the partition column; its margins are left to the flow's rules
    outline, _, _ = top.read_outline(args.core_def)
    design = shared.read_def(args.core_def)
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    geometry = (width, height, width / 2, height / 2)
    _, size = top.read_pin_boxes(args.lef, "ecal_part")
    rule = argparse.Namespace(partition_pattern=r"u_part(\d)", partition_size=size, notch_margin=0,
                              tolerance_fine=OPEN, max_channel=args.max_channel, max_edge_margin=OPEN)
    with contextlib.redirect_stdout(printed):
        top.check_column(design, geometry, rule, report)

    lines = ["Partition outline and channel targets", "",
             "partition %s, synthesized netlist %s" % (args.partition_def, args.netlist),
             "core level %s" % args.core_def, ""]
    lines += printed.getvalue().splitlines()
    lines += ["", "FAIL %d of 2 targets" % report.failed if report.failed else "PASS outline and channels"]
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
