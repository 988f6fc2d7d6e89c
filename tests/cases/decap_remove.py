#!/usr/bin/env python3
"""Copy of a DEF without the instances whose names start with a prefix. With
--keep-count the COMPONENTS header keeps its old count, which a reader must refuse."""

import re
import sys

source, target, prefix = sys.argv[1:4]
text = open(source).read()
found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not found:
    sys.exit("%s: no components" % source)
kept, removed = re.subn(r"^\s*- %s\d+ [^;]*;\n" % re.escape(prefix), "", found.group(2), flags=re.M)
if not removed:
    sys.exit("%s: no instance named %s<n>" % (source, prefix))
count = found.group(1) if "--keep-count" in sys.argv[4:] else str(int(found.group(1)) - removed)
with open(target, "w") as out:
    out.write(text[:found.start()] + "COMPONENTS %s ;\n" % count + kept + text[found.end(2):])
