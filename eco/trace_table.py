#!/usr/bin/env python3
"""Print the throughput trace's counts of several runs side by side, a column per run."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("counts", nargs="+", help="NAME=FILE, a run's counts.txt under a column name")
args = parser.parse_args()

ROWS = ("kind", "bank", "walker")
keys = []
table = {}
names = []
for entry in args.counts:
    name, _, path = entry.partition("=")
    if not path:
        sys.exit(f"not NAME=FILE: {entry}")
    names.append(name)
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ROWS and words[0] not in header:
                header[words[0]] = words[1:]
                continue
            if words[0] in ROWS:
                if len(words) != len(header[words[0]]) + 2:
                    sys.exit(f"{path}:{number}: {len(words)} fields, the header gives {len(header[words[0]]) + 2}")
                items = [(f"{words[0]} {words[1]} {column}", value) for column, value in zip(header[words[0]], words[2:])]
            elif len(words) == 2:
                items = [(words[0], words[1])]
            elif len(words) == 4:
                items = [(words[0], words[1]), (words[2], words[3])]
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            for key, value in items:
                if key not in keys:
                    keys.append(key)
                table[key, name] = value

width = max(len(key) for key in keys) + 2
print(f"{'figure':<{width}}" + "".join(f"{name:>14}" for name in names))
for key in keys:
    print(f"{key:<{width}}" + "".join(f"{table.get((key, name), '-'):>14}" for name in names))
