#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r'^\s*- (\S+)')


def net_entries(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            sys.exit(f'unparsed line {i + 1} in the NETS section: {lines[i][:80]}')
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
        entries[match.group(1)] = (first, i + 1)
        i += 1
    return start, end, entries


def split_entry(text):
    head, plus, rest = text.partition('+ ')
    connections = re.findall(r'\( \S+ \S+ \)', head)
    routing = ''
    match = re.search(r'\+ ROUTED .*', text, re.S)
    if match:
        routing = match.group(0).rstrip().rstrip(';').rstrip()
    return connections, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--connections', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    start_lines = open(args.start).read().split('\n')
    scratch_lines = open(args.scratch).read().split('\n')
    _, end, start_nets = net_entries(start_lines)
    _, _, scratch_nets = net_entries(scratch_lines)

    def text(lines, span):
        return '\n'.join(lines[span[0]:span[1]])

    replaced = {}
    added = []
    report = []
    for row in open(args.connections):
        name, kind, pins = row.rstrip('\n').split('\t')
        escaped = re.sub(r'([\[\]])', r'\\\1', name)
        if kind == 'routed':
            entry = text(scratch_lines, scratch_nets[escaped])
            if escaped in start_nets:
                replaced[escaped] = entry
                report.append(f'{name}\trouted again\t{len(pins.split())} pins')
            else:
                added.append(entry)
                report.append(f'{name}\tnew\t{len(pins.split())} pins')
            continue

        # The net keeps its wiring, and the stub's wiring from its driver is added.
        start_entry = text(start_lines, start_nets[escaped])
        stub_entry = text(scratch_lines, scratch_nets[escaped + '__stub'])
        connections, routing = split_entry(start_entry)
        stub_connections, stub_routing = split_entry(stub_entry)
        if not routing or not stub_routing:
            sys.exit(f'{name} or its stub has no wiring')
        driver = [pin for pin in stub_connections if pin in connections]
        if len(driver) != 1:
            sys.exit(f'the stub of {name} does not start at one of its pins')
        new_pins = [pin for pin in stub_connections if pin not in connections]
        # A stub may start with the very via that the net already has on its driver's pin.
        # Two cuts in one place are a short to the rule checker, so the copy is left out.
        kept = set(re.findall(r'(?:ROUTED|NEW) ([^\n]*?)\s*(?=NEW|$)', routing))
        stub_paths = re.findall(r'(?:ROUTED|NEW) ([^\n]*?)\s*(?=NEW|$)', stub_routing)
        unique = [path for path in stub_paths if path not in kept]
        if not unique:
            sys.exit(f'the stub of {name} adds no wiring')
        stub_routing = '\n      '.join('NEW ' + path for path in unique)
        head = start_entry[:start_entry.index('+ ')].rstrip()
        tail = start_entry[start_entry.index('+ '):].rstrip().rstrip(';').rstrip()
        tail = tail[:tail.index('+ ROUTED')] if '+ ROUTED' in tail else tail
        entry = head + ' ' + ' '.join(new_pins) + ' ' + tail.rstrip() + '\n      ' + routing + '\n      ' + stub_routing + ' ;'
        replaced[escaped] = entry
        report.append(f'{name}\tstub added\t{len(new_pins)} new pins, wiring kept, '
                      f'{len(stub_paths) - len(unique)} of the stub\'s {len(stub_paths)} paths already there')

    output = []
    skip_until = -1
    starts = {span[0]: (name, span[1]) for name, span in start_nets.items()}
    for i, line in enumerate(start_lines):
        if i < skip_until:
            continue
        if i in starts and starts[i][0] in replaced:
            output.append(replaced[starts[i][0]])
            skip_until = starts[i][1]
            continue
        if i == end:
            output.extend(added)
        if line.startswith('NETS '):
            line = f'NETS {len(start_nets) + len(added)} ;'
        output.append(line)
    open(args.output, 'w').write('\n'.join(output))
    with open(args.report, 'w') as out:
        out.write('net\tchange\tpins\n' + '\n'.join(report) + '\n')


main()
