#!/usr/bin/env python3
"""Worst setup slack of each named path group in flow reports, side by side for two builds."""
import argparse
import re


def group_slacks(path):
    slacks = {}
    group = None
    for line in open(path):
        stripped = line.strip()
        if re.fullmatch(r'[a-z][a-z0-9_]*', stripped):
            group = stripped
        match = re.search(r'(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
        if match and group and group not in slacks:
            slacks[group] = float(match.group(1))
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True, nargs='+', help='reports of the earlier build')
parser.add_argument('--after', required=True, nargs='+', help='reports of the later build, in the same order')
parser.add_argument('--names', nargs=2, default=['before', 'after'])
parser.add_argument('--groups', nargs='+', required=True)
args = parser.parse_args()

print(f'{"report":10} {"group":18} {args.names[0]:>10} {args.names[1]:>10}')
for before, after in zip(args.before, args.after):
    old = group_slacks(before)
    new = group_slacks(after)
    stage = re.sub(r'\.rpt$', '', before.split('/')[-1])
    for group in args.groups:
        if group in old or group in new:
            print(f'{stage:10} {group:18} {old.get(group, float("nan")):10.3f} {new.get(group, float("nan")):10.3f}')
