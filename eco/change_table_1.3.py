#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--folder', required=True)
parser.add_argument('--output', required=True)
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

lines = ['path\tthrough\tmode\tcheck\tcorner\trelease 1.1 (ps)\trelease 1.3 (ps)\tendpoint in release 1.3']
for key in order:
    kind, through, mode, corner, check = key
    before = slacks.get(('base',) + key, {}).get('slack_ps', 'none')
    after = slacks.get(('release',) + key, {})
    lines.append('\t'.join([kind, through, mode, check, corner, before, after.get('slack_ps', 'none'),
                            after.get('endpoint', '')]))
with open(args.output, 'w') as out:
    out.write('\n'.join(lines) + '\n')
