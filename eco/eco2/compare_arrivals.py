#!/usr/bin/env python3
"""Clock arrival of the ECO partition against its base, by register group and corner."""
import argparse
import sys


def read(path):
    table = {}
    for line in open(path):
        group, name, late, early = line.split()
        table[name] = (group, float(late), float(early))
    return table


parser = argparse.ArgumentParser()
parser.add_argument('--dir', required=True)
parser.add_argument('--tolerance', type=float, default=0.010)
args = parser.parse_args()

failed = False
print(f'{"corner":6} {"group":12} {"registers":>9} {"late max (ns)":>14} {"early max (ns)":>15}')
for corner in ('slow', 'fast'):
    base = read(f'{args.dir}/base_{corner}.txt')
    eco = read(f'{args.dir}/eco2_{corner}.txt')
    if set(base) != set(eco):
        print(f'{corner}: the register lists differ', file=sys.stderr)
        failed = True
    for group in ('strip_read', 'east_launch'):
        names = [name for name in base if base[name][0] == group and name in eco]
        if not names:
            print(f'{corner}: no {group} register found', file=sys.stderr)
            failed = True
            continue
        late = max(abs(eco[name][1] - base[name][1]) for name in names)
        early = max(abs(eco[name][2] - base[name][2]) for name in names)
        print(f'{corner:6} {group:12} {len(names):9d} {late:14.4f} {early:15.4f}')
        if late > args.tolerance or early > args.tolerance:
            failed = True
sys.exit(1 if failed else 0)
