"""Reads what the flat timing sessions wrote, one folder a mode and corner."""

import csv
import math
import os


def read_sources(folder):
    """Keys of sources.txt: where the netlists and parasitics came from, the clocks, the sessions."""
    path = os.path.join(folder, "sources.txt")
    if not os.path.exists(path):
        raise SystemExit("%s is missing: run the flat timing first" % path)
    sources = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        if key:
            sources[key] = value
    sources["sessions"] = sources["sessions"].split()
    return sources


def table(folder, session, name):
    path = os.path.join(folder, session, name)
    if not os.path.exists(path):
        raise SystemExit("%s is missing: the flat timing of %s did not finish" % (path, session))
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def summary(folder, session):
    path = os.path.join(folder, session, "summary.tsv")
    if not os.path.exists(path):
        raise SystemExit("%s is missing: the flat timing of %s did not finish" % (path, session))
    return dict(line.rstrip("\n").split("\t", 1) for line in open(path) if "\t" in line)


def number(text):
    """A time in ns, or None where the timer found no path."""
    if text in ("", "-", None):
        return None
    value = float(text.replace("INF", "inf"))
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def latencies(folder, session):
    """Each register clock pin's clock and latency, midway between early and late."""
    return {row["pin"]: (row["clock"], (float(row["early"]) + float(row["late"])) / 2)
            for row in table(folder, session, "latency.tsv")}


def split_session(session):
    mode, corner = session.rsplit("_", 1)
    return mode, corner
