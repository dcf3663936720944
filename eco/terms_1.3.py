#!/usr/bin/env python3
"""Evaluate the D logic of read-data bits of a routed netlist on reads of one word."""
import argparse
import gzip
import random
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'L', 'H', 'CON', 'SN', 'GCLK'}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open if path.endswith('.gz') else open)(path, 'rt').read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?'
                                   r'function\s*:\s*"([^"]*)"', body, re.S):
                expression = pin.group(2).replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), 'eval')
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\((.*?)\)\s*(?:,|$)', body.strip(), re.S)}
        cells[name.lstrip('\\')] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--bit', type=int, required=True)
    parser.add_argument('--word', type=int, required=True)
    parser.add_argument('--read', required=True, help='the net that is high on a read access')
    parser.add_argument('--samples', type=int, default=4096)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    cells = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    flop = next((name for name in cells if name.startswith(f'u_register_file.access_rdata[{args.bit}]$')), None)
    if flop is None:
        sys.exit(f'no access_rdata[{args.bit}] register in {args.netlist}')
    words = {}
    for name, (master, pins) in cells.items():
        match = re.match(r'u_register_port\.access_word\[(\d)\]\$', name)
        if match:
            words[pins['QN']] = int(match.group(1))
    if len(words) != 6:
        sys.exit('the six access_word registers were not found')

    # The registers keep their RTL value and give it inverted on QN.
    def evaluate(net, leaves, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        if net in words:
            value = not (args.word >> words[net]) & 1
        elif net not in driver or re.search(r'DFF|SDF|ICG|fake', cells[driver[net][0]][0]):
            value = leaves.setdefault(net, random.random() < 0.5)
        else:
            name, pin = driver[net]
            master, pins = cells[name]
            if master not in functions or pin not in functions[master]:
                sys.exit(f'no Liberty function for {master}/{pin}')
            inputs = {key: evaluate(value, leaves, memo) for key, value in pins.items() if key not in OUTPUTS}
            value = bool(eval(functions[master][pin], {}, inputs))
        memo[net] = value
        return value

    random.seed(1)
    reads = 0
    ones = 0
    for _ in range(args.samples):
        leaves = {}
        memo = {}
        if not evaluate(args.read, leaves, memo):
            continue
        reads += 1
        ones += evaluate(cells[flop][1]['D'], leaves, memo)
    passed = reads > 0 and ones == 0
    print(f'access_rdata[{args.bit}] on a read of word {args.word}: {reads} of {args.samples} random samples read, '
          f'D high in {ones}  {"PASS" if passed else "FAIL"}')
    sys.exit(0 if passed else 1)


main()
