#!/usr/bin/env python3
"""Hold release 1.3's spare list, with the function of each used spare, against the final DEF."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'checks'))
from spare_list import lef_directions, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--list', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--units', type=int, default=1000)
    options = parser.parse_args()

    report = open(os.environ['REPORT'], 'w')
    failures = 0

    def item(text, passed):
        nonlocal failures
        print(f'{text}  {"PASS" if passed else "FAIL"}', file=report, flush=True)
        failures += not passed

    directions = lef_directions(options.lef)
    components, pins, _standard = read_def(options.def_file, 'spare_')
    lines = [line.rstrip('\n').split('\t') for line in open(options.list)]
    if lines[0] != ['group', 'instance', 'cell', 'near', 'x_um', 'y_um', 'function']:
        item(f'{options.list} starts with the header of release 1.3', False)
        return 1
    listed = {row[1]: dict(zip(lines[0], row)) for row in lines[1:]}

    wrong = []
    for name, row in listed.items():
        placed = components.get(name)
        if placed is None:
            wrong.append(f'{name} missing')
        elif placed[0] != row['cell']:
            wrong.append(f'{name} is {placed[0]}, listed {row["cell"]}')
        elif max(abs(placed[1] - float(row['x_um']) * options.units),
                 abs(placed[2] - float(row['y_um']) * options.units)) > 0.5:
            wrong.append(f'{name} at {placed[1] / options.units:.2f} {placed[2] / options.units:.2f}')
    item(f'{len(listed)} listed spares placed as listed' + (f' ({len(wrong)} not: {"; ".join(wrong[:4])})' if wrong else ''),
         not wrong and bool(listed))
    unlisted = sorted(set(components) - set(listed))
    item('every spare in the layout listed' + (f' ({len(unlisted)} not: {" ".join(unlisted[:4])})' if unlisted else ''),
         not unlisted)

    ties = {row['group']: pins.get((name, 'L')) for name, row in listed.items() if row['cell'].startswith('TIELO')}
    loaded = {}
    for (instance, terminal), net in pins.items():
        loaded.setdefault(net, []).append((instance, terminal))
    unused_wrong = []
    used_wrong = []
    used = 0
    for name, row in listed.items():
        if row['cell'].startswith('TIE') or name not in components:
            continue
        tie = ties.get(row['group'])
        for terminal, direction in directions.get(row['cell'], {}).items():
            net = pins.get((name, terminal))
            if row['function'] == 'unused':
                if direction == 'INPUT' and (net is None or net != tie):
                    unused_wrong.append(f'{name}/{terminal} off its tie')
                if direction == 'OUTPUT' and net is not None:
                    unused_wrong.append(f'{name}/{terminal} on {net}')
            else:
                if direction == 'INPUT' and (net is None or net in ties.values()):
                    used_wrong.append(f'{name}/{terminal} on {net or "no net"}')
                if direction == 'OUTPUT' and net is None:
                    used_wrong.append(f'{name}/{terminal} open')
        used += row['function'] != 'unused'
    item('every unused spare on its tie, with its outputs open'
         + (f' ({len(unused_wrong)} not: {"; ".join(unused_wrong[:4])})' if unused_wrong else ''), not unused_wrong)
    item(f'every used spare ({used}) off the ties, with its outputs driving a net'
         + (f' ({len(used_wrong)} not: {"; ".join(used_wrong[:4])})' if used_wrong else ''), not used_wrong and used > 0)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
