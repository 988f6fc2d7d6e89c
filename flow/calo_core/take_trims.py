#!/usr/bin/env python3
"""Writes the cells that the route stage's trims chose back into the stage table."""

import argparse
import csv
import io
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--plan", required=True, help="the stage table, rewritten in place")
parser.add_argument("--trims", required=True, help="the route stage's trim report")
parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
parser.add_argument("--hold", nargs="*", default=[], help="stages that keep their cell in the table")
args = parser.parse_args()

lines = open(args.plan).read().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
body = [line for line in lines if not line.startswith("#")]
rows = list(csv.DictReader(io.StringIO("".join(body))))
fields = list(rows[0].keys())
by_stage = {row["stage"]: row for row in rows}
sources = [row["from"] for row in rows]


# the end and every stage in front of it that stands beside the next and feeds
# nothing else, as the tree stage trims them
def feed_stages(stage):
    stages = [stage]
    pad = by_stage[stage]["from"]
    while not pad.startswith("pin:") and sources.count(pad) == 1 and float(by_stage[pad]["wire"]) <= 50:
        stages.insert(0, pad)
        pad = by_stage[pad]["from"]
    return stages


# rows of the report: end, cells before, cells after, figures
taken = 0
changed = []
for line in open(args.trims):
    fields_of_line = line.split()
    if not fields_of_line or fields_of_line[0] not in by_stage:
        continue
    end, before, after = fields_of_line[:3]
    if not re.fullmatch(r"[\w+]+", before) or not re.fullmatch(r"[\w+]+", after):
        sys.exit("%s: unparsed row of %s" % (args.trims, end))
    stages = feed_stages(end)
    before_cells, after_cells = before.split("+"), after.split("+")
    if len(before_cells) != len(stages) or len(after_cells) != len(stages):
        sys.exit("%s: %s has %d stages in the table and %d/%d cells in the report"
                 % (args.trims, end, len(stages), len(before_cells), len(after_cells)))
    for stage, old, new in zip(stages, before_cells, after_cells):
        if by_stage[stage]["cell"] != args.prefix + old:
            sys.exit("%s: %s is %s in the table, %s in the report" % (args.trims, stage, by_stage[stage]["cell"], old))
        if old != new and stage not in args.hold:
            by_stage[stage]["cell"] = args.prefix + new
            changed.append("%s %s -> %s" % (stage, old, new))
    taken += 1
if taken == 0:
    sys.exit("%s: no trimmed end" % args.trims)
unknown = [stage for stage in args.hold if stage not in by_stage]
if unknown:
    sys.exit("held stages not in the table: %s" % " ".join(unknown))

out = io.StringIO()
writer = csv.DictWriter(out, fieldnames=fields, lineterminator="\n")
writer.writeheader()
writer.writerows(rows)
open(args.plan, "w").write("".join(comments) + out.getvalue())
print("%d ends read, %d stages changed" % (taken, len(changed)))
for line in changed:
    print(line)
