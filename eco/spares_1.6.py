#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--list', required=True, help="release 1.3's spare list, with the function of each spare")
parser.add_argument('--use', required=True, help='spares used by this release and their functions, from the metal stage')
parser.add_argument('--output', required=True)
args = parser.parse_args()

rows = [line.rstrip('\n').split('\t') for line in open(args.list)]
if rows[0][-1] != 'function':
    sys.exit(f'{args.list} has no function column')
use = dict(line.rstrip('\n').split('\t') for line in list(open(args.use))[1:])
listed = {row[1]: row for row in rows[1:]}
missing = sorted(set(use) - set(listed))
if missing:
    sys.exit(f'used spares not in the list: {" ".join(missing)}')
taken = sorted(name for name in use if listed[name][-1] != 'unused')
if taken:
    sys.exit(f'spares already used by an earlier release: {" ".join(taken)}')

with open(args.output, 'w') as out:
    out.write('\t'.join(rows[0]) + '\n')
    for row in rows[1:]:
        out.write('\t'.join(row[:-1] + [use.get(row[1], row[-1])]) + '\n')
