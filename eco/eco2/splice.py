#!/usr/bin/env python3
"""Copy the routing of the ECO's nets from the held-wire run into the patched DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r'^NETS \d+ ;', line):
            inside = True
        elif line.startswith('END NETS'):
            break
        elif inside and line.lstrip().startswith('- '):
            name = line.split()[1]
            start = index
            while not lines[index].rstrip().endswith(';'):
                index += 1
            entries[name] = (start, index)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = open(args.base).read().split('\n')
    routed = open(args.routed).read().split('\n')
    wanted = [name for name in open(args.nets).read().split() if name]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in wanted:
        escaped = name
        if escaped not in base_entries or escaped not in routed_entries:
            sys.exit(f'splice: net {name} is missing from the {"patched" if escaped not in base_entries else "routed"} DEF')
        start, end = routed_entries[escaped]
        entry = routed[start:end + 1]
        if not any('ROUTED' in line for line in entry) and len(entry) > 1:
            print(f'splice: net {name} has no routing', file=sys.stderr)
        replacements[base_entries[escaped][0]] = (base_entries[escaped][1], entry)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end + 1
        else:
            out.append(base[index])
            index += 1
    open(args.out, 'w').write('\n'.join(out))
    print(f'splice: {len(replacements)} nets routed into {args.out}')


if __name__ == '__main__':
    main()
