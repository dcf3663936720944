#!/usr/bin/env python3
"""Hold the constraints that a flow stage saved to a clock period and a port budget."""

import argparse
import fnmatch
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")
DELAY = re.compile(r"^set_(input|output)_delay\s+([0-9.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$")


def check(path, args):
    failures = []
    period = None
    budgets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            match = CLOCK.match(line)
            if match and match.group(1) == args.clock:
                period = float(match.group(2))
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                failures.append(f"{path}:{number}: cannot read the delay line")
                continue
            kind, value, clock, options, port = match.groups()
            if "-max" not in options.split() or not fnmatch.fnmatchcase(port, args.ports):
                continue
            budgets[(kind, port)] = (float(value), clock)

    print(f"{path}")
    if period is None:
        failures.append(f"no clock {args.clock} in {path}")
    else:
        state = "ok" if abs(period - args.period) < 0.01 else "FAIL"
        print(f"  {args.clock} period {period:.1f} ps, expected {args.period:.1f}  {state}")
        if state == "FAIL":
            failures.append(f"{args.clock} has a period of {period:.1f} ps, not {args.period:.1f}")
    if not budgets:
        failures.append(f"no maximum delay on a port matching {args.ports}")
    wrong = {key: value for key, value in budgets.items() if abs(value[0] - args.budget) >= 0.01 or value[1] != args.clock}
    for kind in ("input", "output"):
        ports = [key for key in budgets if key[0] == kind]
        bad = [key for key in ports if key in wrong]
        values = sorted({budgets[key][0] for key in ports})
        state = "ok" if ports and not bad else "FAIL"
        print(f"  {len(ports)} {kind} ports of {args.ports}, maximum delays {values} ps, expected {args.budget:.1f}  {state}")
        if ports and bad:
            failures.append(f"{len(bad)} {kind} ports of {args.ports} not at {args.budget:.1f} ps on {args.clock}, "
                            f"for example {bad[0][1]} at {budgets[bad[0]][0]:.1f} on {budgets[bad[0]][1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="constraints written by a flow stage")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--ports", required=True, help="port pattern")
    parser.add_argument("--budget", type=float, required=True, help="maximum input and output delay, ps")
    args = parser.parse_args()

    failures = []
    for path in args.sdc:
        try:
            failures += check(path, args)
        except OSError as error:
            failures.append(f"cannot read {path}: {error}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("stage constraints: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
