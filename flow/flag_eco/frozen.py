"""Frozen table of the core level's ECO configuration, from the stage's own
list of the cells that it removed."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database that the stage started from")
    parser.add_argument("--removed", required=True, help="removed cells with their reasons, one a line")
    parser.add_argument("--report", required=True, help="the stage's change report, named in the reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = []
    with open(args.removed) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                sys.exit(f"{args.removed}:{number}: expected a cell and its reason, got {line!r}")
            removed.append(fields)

    reasons = collections.Counter(reason for name, reason in removed)
    told = ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"
    names = ",\n".join(f'    "{name}"' for name, reason in removed)
    with open(args.out, "w") as file:
        file.write("# written by flow/flag_eco/frozen.py from the ECO stage's list of removed cells\n")
        file.write("[frozen]\n")
        file.write(f'start = "{args.start}"\n')
        file.write('keep = ["pins", "outline", "placement"]\n')
        file.write(f"except = [\n{names}\n]\n" if removed else "except = []\n")
        file.write(f'reason = "cells of the base layout that the ECO stage removed ({told}), '
                   f'each with its reason in {args.report}"\n')


if __name__ == "__main__":
    main()
