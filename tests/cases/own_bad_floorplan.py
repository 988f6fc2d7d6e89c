#!/usr/bin/env python3
"""Writes damaged copies of the placed DEFs for the outline and channel targets: a
partition outline 40 sites wider than the rule gives, and partition 3 of the core
level 12 um further north, which widens the channel below it."""

import re
import sys

partition_def, core_def, folder = sys.argv[1:4]


def write(name, text, damaged):
    if damaged == text:
        raise SystemExit("case %s changed nothing" % name)
    open("%s/%s.def" % (folder, name), "w").write(damaged)


text = open(partition_def).read()
write("wide_outline", text, re.sub(r"( DO )(\d+)( BY 1 )", lambda m: m.group(1) + str(int(m.group(2)) + 40) + m.group(3), text))

text = open(core_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
write("wide_channel", text, re.sub(r"(- u_part3 ecal_part \+ (?:FIXED|FIRM|PLACED) \( -?\d+ )(-?\d+)",
                                    lambda m: m.group(1) + str(int(m.group(2)) + 12 * units), text, count=1))
