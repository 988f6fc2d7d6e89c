#!/usr/bin/env python3
"""Compare the core level's extracted load on each partition output with the
load that the partition's constraints give that output."""
import argparse
import csv
import fnmatch
import re
import sys


def sdc_loads(path):
    loads = []
    pattern = re.compile(r'^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]')
    for line in open(path):
        if not line.strip().startswith('set_load'):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f'{path}: unparsed load line: {line.strip()}')
        value = float(match.group(1)) * 1000.0
        for name in match.group(2).split():
            loads.append((name, value))
    if not loads:
        sys.exit(f'{path}: no set_load on any port')
    return loads


def budget_of(pin, loads):
    found = None
    for name, value in loads:
        if fnmatch.fnmatchcase(pin, name) or pin == name:
            found = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table', help='instance, pin and extracted loads in pF')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    loads = sdc_loads(args.sdc)
    rows = list(csv.DictReader(open(args.table), delimiter='\t'))
    if not rows:
        sys.exit(f'{args.table}: no output pins')

    worst = {}
    failures = []
    instances = set()
    for row in rows:
        pin = row['pin']
        instances.add(row['instance'])
        try:
            total = float(row['total_pf']) * 1000.0
        except ValueError:
            sys.exit(f'{args.table}: unparsed load of {row["instance"]}/{pin}')
        budget = budget_of(pin, loads)
        if budget is None:
            failures.append(f'FAIL {row["instance"]}/{pin} has no load in {args.sdc}')
            continue
        port = re.sub(r'\[\d+\]$', '', pin)
        key = (port, row['instance'])
        if key not in worst or total > worst[key][0]:
            worst[key] = (total, budget)
        if total > budget:
            failures.append(f'FAIL {row["instance"]}/{pin} drives {total:.1f} fF against its load of {budget:.1f} fF')
    if len(instances) != 4:
        failures.append(f'FAIL {len(instances)} partition instances in {args.table}, not 4')

    ports = sorted({port for port, _ in worst})
    parts = sorted(instances)
    with open(args.out, 'w') as out:
        out.write('Extracted load of the core level on each partition output, worst bit (fF),\n')
        out.write(f'against the load in {args.sdc}\n\n')
        out.write(f'{"port":15s}{"load":>8s}' + ''.join(f'{part:>10s}' for part in parts) + '\n')
        for port in ports:
            budget = next(worst[(port, part)][1] for part in parts if (port, part) in worst)
            cells = ''.join(f'{worst[(port, part)][0]:10.1f}' if (port, part) in worst else f'{"-":>10s}'
                            for part in parts)
            out.write(f'{port:15s}{budget:8.1f}{cells}\n')
        out.write('\n')
        for line in failures:
            out.write(line + '\n')
        out.write('FAIL\n' if failures else 'PASS\n')
    print(open(args.out).read())
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
