#!/usr/bin/env python3
"""Hold a layout's die, rows, pins and memory places to those of a reference DEF."""
import re
import sys


def floorplan(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA [^;]*;", text, re.M)
    if not die or "\nPINS" not in text or "\nCOMPONENTS" not in text:
        sys.exit(f"FAIL  {path} has no DIEAREA, PINS or COMPONENTS section")
    rows = sorted(re.findall(r"^ROW \S+ (.*);", text, re.M))
    pins_section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", pins_section, re.M | re.S):
        body = re.sub(r"\+ USE \w+", "", match.group(2))
        pins[match.group(1)] = " ".join(body.split())
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    memories = {match.group(1): " ".join(match.group(2).split())
                for match in re.finditer(r"^\s*- (\S+) fake\S+\s+(.*?);", components, re.M | re.S)}
    return die.group(0), rows, pins, memories


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_floorplan.py REFERENCE.def LAYOUT.def")
    reference, layout = (floorplan(path) for path in sys.argv[1:3])
    faults = []
    if reference[0] != layout[0]:
        faults.append(f"die {layout[0]} differs from {reference[0]}")
    if reference[1] != layout[1]:
        faults.append(f"{len(layout[1])} rows differ from the reference's {len(reference[1])}")
    for kind, index in (("pin", 2), ("memory", 3)):
        names = sorted(set(reference[index]) | set(layout[index]))
        moved = [name for name in names if reference[index].get(name) != layout[index].get(name)]
        if not reference[index]:
            faults.append(f"the reference has no {kind}")
        for name in moved:
            faults.append(f"{kind} {name} is not as in the reference")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{'FAIL' if faults else 'PASS'}  die, {len(layout[1])} rows, {len(layout[2])} pins and "
          f"{len(layout[3])} memories against {sys.argv[1]}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
