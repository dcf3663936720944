#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--list', required=True, help="release 1.1's spare list")
parser.add_argument('--use', required=True, help='used spares and their functions, from the metal stage')
parser.add_argument('--output', required=True)
args = parser.parse_args()

rows = [line.rstrip('\n').split('\t') for line in open(args.list)]
use = dict(line.rstrip('\n').split('\t') for line in list(open(args.use))[1:])
listed = {row[1] for row in rows[1:]}
missing = sorted(set(use) - listed)
if missing:
    sys.exit(f'used spares not in the list: {" ".join(missing)}')

with open(args.output, 'w') as out:
    out.write('\t'.join(rows[0] + ['function']) + '\n')
    for row in rows[1:]:
        out.write('\t'.join(row + [use.get(row[1], 'unused')]) + '\n')
