#!/usr/bin/env python3
"""Writes damaged copies of the placed core level's DEF, one fault each, for the floorplan rules check."""

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def write(name, damaged):
    if damaged == text:
        raise SystemExit("case %s changed nothing" % name)
    open("%s/%s.def" % (folder, name), "w").write(damaged)


# ECAL table 1 in R0, so its read data faces the control strip
write("table_orientation", re.sub(r"(- u_ecal_table1\.u_macro \S+ .*?\( -?\d+ -?\d+ \)) FS", r"\1 N", text, count=1, flags=re.S))

# partition 2 ten microns west of the column
def shift_west(match):
    return "%s ( %d %s )" % (match.group(1), int(match.group(2)) - 10 * units, match.group(3))
write("partition_off_column", re.sub(r"(- u_part2 ecal_part .*?\+ (?:FIXED|FIRM|PLACED)) \( (-?\d+) (-?\d+) \)", shift_west, text, count=1, flags=re.S))

# a card pin of partition 2 on the west edge
write("card_pin_west", re.sub(r"(- card_data_p2\[5\] .*?\+ (?:FIXED|PLACED)) \( -?\d+ (-?\d+) \)", r"\1 ( 500 \2 )", text, count=1, flags=re.S))

# a buffer placed in the receiver's quarter
write("cell_in_receiver", re.sub(r"(- input\d+ sky130_fd_sc_hd__buf_2 .*?\+ PLACED) \( -?\d+ -?\d+ \)", r"\1 ( %d %d )" % (1500 * units, 1600 * units), text, count=1, flags=re.S))

# the lockup latch of the mixed chain on the core clock, which the segment after it runs on
latch_pin = "( %s GATE_N )" % re.search(r"^\s*- (\S+) sky130_fd_sc_hd__dlxtn_1\b", text, re.M).group(1)
moved = text.replace(" " + latch_pin, "", 1)
write("lockup_on_next_clock", re.sub(r"^(\s*- clk \( PIN clk \))", r"\1 " + latch_pin, moved, count=1, flags=re.M))
