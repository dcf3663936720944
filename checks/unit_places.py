#!/usr/bin/env python3
"""Distance from the centre of each bank's and walker's registers to the memory that they work with."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# The banks are held at their tables by regions, so only they are judged. The walkers
# are placed freely and their distances are given for comparison.
UNITS = [
    ("bank 0", "g_bank[0].u_bank_pipeline.", "g_bank[0].u_bank_pipeline.u_table.u_macro", True),
    ("bank 1", "g_bank[1].u_bank_pipeline.", "g_bank[1].u_bank_pipeline.u_table.u_macro", True),
    ("bank 2", "g_bank[2].u_bank_pipeline.", "g_bank[2].u_bank_pipeline.u_table.u_macro", True),
    ("bank 3", "g_bank[3].u_bank_pipeline.", "g_bank[3].u_bank_pipeline.u_table.u_macro", True),
    ("walker 0", "g_pair[0].u_chain_walker.", "g_pair[0].u_waiter_store.u_memory.u_macro", False),
    ("walker 1", "g_pair[1].u_chain_walker.", "g_pair[1].u_waiter_store.u_memory.u_macro", False),
]


def read_def(path):
    units = 1000
    places = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest distance, um")
    args = parser.parse_args()

    places = read_def(args.def_file)
    failures = 0
    print(f"{'unit':10} {'cells':>6} {'centre x':>9} {'centre y':>9} {'memory x':>9} {'memory y':>9} {'distance':>9}")
    for unit, prefix, memory, judged in UNITS:
        cells = [(x, y) for name, (master, x, y) in places.items()
                 if name.startswith(prefix) and not master.startswith("fake")]
        if memory not in places or not cells:
            print(f"FAIL  {unit}: no cells or no memory {memory} in {args.def_file}")
            failures += 1
            continue
        centre_x = sum(x for x, _ in cells) / len(cells)
        centre_y = sum(y for _, y in cells) / len(cells)
        _, memory_x, memory_y = places[memory]
        distance = abs(centre_x - memory_x) + abs(centre_y - memory_y)
        state = ("ok" if distance <= args.limit else "FAIL") if judged else "not judged"
        failures += state == "FAIL"
        print(f"{unit:10} {len(cells):6d} {centre_x:9.1f} {centre_y:9.1f} {memory_x:9.1f} {memory_y:9.1f} {distance:9.1f}  {state}")
    print(f"banks within {args.limit:.0f} um of their tables: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
