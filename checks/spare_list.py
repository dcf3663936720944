#!/usr/bin/env python3
"""Hold the hand-off list of spare cells against the final DEF."""
import argparse
import os
import re
import sys


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_def(path, prefix):
    """The spare components and every net pin of a spare instance."""
    components = {}
    pins = {}
    standard = 0
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = component.match(line)
            if match:
                name, cell, x, y = match.groups()
                if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "fake")):
                    standard += 1
                if name.startswith(prefix):
                    components[name] = (cell, int(x), int(y))
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for instance, terminal in pin.findall(line.split("+")[0]):
                if instance.startswith(prefix):
                    pins[(instance, terminal)] = net
    return components, pins, standard


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--units", type=int, default=1000)
    options = parser.parse_args()

    report = open(os.environ["REPORT"], "w")
    failures = 0

    def item(text, passed):
        nonlocal failures
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report, flush=True)
        failures += not passed

    directions = lef_directions(options.lef)
    components, pins, standard = read_def(options.def_file, options.prefix)
    rows = [line.rstrip("\n").split("\t") for line in open(options.list)][1:]
    listed = {row[1]: row for row in rows}

    wrong = []
    for name, (group, instance, cell, near, x, y) in listed.items():
        placed = components.get(name)
        if placed is None:
            wrong.append(f"{name} missing")
        elif placed[0] != cell:
            wrong.append(f"{name} is {placed[0]}, listed {cell}")
        elif max(abs(placed[1] - float(x) * options.units), abs(placed[2] - float(y) * options.units)) > 0.5:
            wrong.append(f"{name} at {placed[1] / options.units:.2f} {placed[2] / options.units:.2f}, listed {x} {y}")
    item(f"{len(listed)} listed spares placed as listed" + (f" ({len(wrong)} not: {'; '.join(wrong[:4])})" if wrong else ""),
         not wrong and bool(listed))

    unlisted = sorted(set(components) - set(listed))
    item("every spare in the layout listed" + (f" ({len(unlisted)} not: {' '.join(unlisted[:4])})" if unlisted else ""),
         not unlisted)

    ties = {}
    for name, (cell, x, y) in components.items():
        if cell.startswith("TIELO"):
            ties[listed.get(name, [None])[0]] = pins.get((name, "L"))
    loose = []
    driven = []
    for name, (cell, x, y) in components.items():
        if cell.startswith("TIE"):
            continue
        group = listed.get(name, [None])[0]
        for terminal, direction in directions.get(cell, {}).items():
            net = pins.get((name, terminal))
            if direction == "INPUT" and (net is None or net != ties.get(group)):
                loose.append(f"{name}/{terminal}")
            if direction == "OUTPUT" and net is not None:
                driven.append(f"{name}/{terminal} on {net}")
    item("every spare input, clocks included, on its group's tie" + (f" ({len(loose)} not: {' '.join(loose[:4])})" if loose else ""),
         not loose)
    item("every spare output open" + (f" ({len(driven)} not: {'; '.join(driven[:4])})" if driven else ""), not driven)

    spares = sum(1 for cell, x, y in components.values() if not cell.startswith("TIE"))
    groups = len({row[0] for row in rows})
    others = standard - len(components)
    print(f"{spares} spare cells and {len(components) - spares} ties in {groups} groups, "
          f"{100.0 * spares / max(others, 1):.2f}% of the {others} other standard cells", file=report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
