#!/usr/bin/env python3
"""Print the [frozen] except list of the release configuration from the patch report.

The placement check counts the gates that the patch removes, and the clock tree check
counts the spare flops, whose clocks are tied low, as added sinks.
"""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--patch-report", required=True)
parser.add_argument("--spares", required=True)
args = parser.parse_args()

removed = []
with open(args.patch_report) as report:
    for line in report:
        words = line.split()
        if len(words) == 3 and words[0] == "removed":
            removed.append(words[1].replace("\\", ""))
flops = []
with open(args.spares) as spares:
    next(spares)
    for line in spares:
        group, instance, cell = line.split("\t")[:3]
        if cell.startswith("DFF"):
            flops.append(instance)


def rows(names):
    line = "  "
    out = []
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > 96:
            out.append(line.rstrip())
            line = "  "
        line += item
    out.append(line.rstrip().rstrip(","))
    return out


print("# written by eco/frozen_except.py from the patch report and the spare list")
print("except = [")
print("\n".join(rows(removed)) + ",")
print("\n".join(rows(flops)))
print("]")
