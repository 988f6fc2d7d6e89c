#!/usr/bin/env python3
"""Writes a copy of a parasitics file without the net that the clock tree's root
buffer drives, a bad input of the clock slew check."""

import re
import sys

spef, net, copy = sys.argv[1:4]
text = open(spef).read()
index = re.search(r"^\*(\d+) %s$" % re.escape(net), text, re.MULTILINE)
if not index:
    raise SystemExit("%s: no net %s in the name map" % (spef, net))
damaged = re.sub(r"^\*D_NET \*%s .*?^\*END\n" % index.group(1), "", text, count=1, flags=re.MULTILINE | re.DOTALL)
if damaged == text:
    raise SystemExit("%s: no parasitics of %s" % (spef, net))
open(copy, "w").write(damaged)
