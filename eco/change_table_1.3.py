#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--folder', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('--names', nargs=2, default=['release 1.1', 'release 1.3'], help='the base and the release')
args = parser.parse_args()

CASES = [('func', 'SS', 'setup'), ('func', 'FF', 'hold'), ('shift', 'FF', 'hold')]
slacks = {}
order = []
for design in ('base', 'release'):
    for mode, corner, check in CASES:
        path = f'{args.folder}/change.{design}.{mode}.{corner}.tsv'
        if not os.path.exists(path):
            sys.exit(f'change_table: missing {path}')
        for row in csv.DictReader(open(path), delimiter='\t'):
            key = (row['kind'], row['through'], mode, corner, check)
            if key not in order:
                order.append(key)
            slacks[(design,) + key] = row

base_name, release_name = args.names
lines = [f'path\tthrough\tmode\tcheck\tcorner\t{base_name} (ps)\t{release_name} (ps)\tendpoint in {release_name}']
for key in order:
    kind, through, mode, corner, check = key
    before = slacks.get(('base',) + key, {}).get('slack_ps', 'none')
    after = slacks.get(('release',) + key, {})
    lines.append('\t'.join([kind, through, mode, check, corner, before, after.get('slack_ps', 'none'),
                            after.get('endpoint', '')]))
with open(args.output, 'w') as out:
    out.write('\n'.join(lines) + '\n')
