#!/usr/bin/env python3
"""Sort the failing endpoints of a sign-off timing folder into classes.

Reads MODE/CORNER/sta.tsv under the given timing folder and prints, for each
corner, the count and worst slack of each class of failing min-delay endpoint.
"""
import argparse
import collections
import pathlib
import sys


def endpoint_class(endpoint, check):
    if "/" not in endpoint:
        return "output port"
    pin = endpoint.rsplit("/", 1)[1]
    if check in ("removal", "recovery") or pin in ("RESETN", "SETN"):
        return "reset pin"
    if "u_macro" in endpoint:
        return "macro pin"
    if pin == "SI":
        return "scan input (chain hop)"
    if pin == "D":
        return "functional D pin"
    return "other pin " + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path)
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--delay", default="min", choices=("min", "max"))
    args = parser.parse_args()

    status = 0
    print("corner\tclass\tfailing\tworst_ns")
    for corner in ("SS", "TT", "FF"):
        table = args.timing / args.mode / corner / "sta.tsv"
        if not table.is_file():
            print(f"{corner}\tmissing {table}\t-\t-", file=sys.stderr)
            status = 1
            continue
        classes = collections.defaultdict(list)
        rows = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != args.delay:
                continue
            rows += 1
            if len(fields) < 6:
                print(f"unparsed line in {table}: {line}", file=sys.stderr)
                status = 1
                continue
            slack = float(fields[4])
            if slack < 0:
                classes[endpoint_class(fields[5], fields[2])].append(slack)
        if rows == 0:
            print(f"no slack rows in {table}", file=sys.stderr)
            status = 1
        for name in sorted(classes):
            print(f"{corner}\t{name}\t{len(classes[name])}\t{min(classes[name]):.4f}")
        if not classes:
            print(f"{corner}\tnone\t0\t-")
    return status


if __name__ == "__main__":
    sys.exit(main())
