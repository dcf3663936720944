#!/usr/bin/env python3
"""Sort setup endpoints of an ideal-clock timing run into the speed grade's classes.

Reads the setup_paths.tsv that flow/ideal_timing.tcl writes and classes every endpoint
whose slack, or projected slack, is below the threshold. With --base-placed and
--base-routed, each endpoint's slack is projected by the change that the same endpoint
saw in release 1.0 from its placed database to its routed one. Paths from or to a port
keep their own slack, since the routed table counts their budgets from another clock
reference than the placed one. An unparsed line, an
unknown column or an endpoint that no class takes fails the run.
"""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ["endpoint", "slack_ps", "group", "startpoint", "start_kind", "end_kind", "launch_latency_ps",
           "launch_ps", "cells", "cell_ps", "wires", "wire_ps", "wire_um", "capture_latency_ps", "setup_ps",
           "uncertainty_ps", "period_ps", "start_x", "start_y", "end_x", "end_y", "instances"]
CLASSES = ["bank loop", "walk loop", "memory port input", "memory port output", "across the L", "fclk", "other"]
GROUPS = ["mclk", "fclk", "rclk", "path delay", "asynchronous"]
PORTS = re.compile(r"(mem_|fab_|reg_|scan_)\w*(\[\d+\])?|[mfr]rst_n")


class Unparsed(Exception):
    pass


def unit(name):
    """Top-level unit of a pin or port: g_bank[b], g_pair[p], u_NAME, or the port itself."""
    if "/" not in name and "." not in name:
        return "port"
    return name.split("/")[0].split(".")[0]


def endpoint_class(row):
    """The row's class, or None where no rule takes it."""
    start = row["startpoint"]
    end = row["endpoint"]
    if row["group"] not in GROUPS:
        return None
    for name, kind in ((start, row["start_kind"]), (end, row["end_kind"])):
        if kind == "port" and not PORTS.fullmatch(name):
            return None
    if row["group"] == "fclk":
        return "fclk"
    if row["start_kind"] == "port" and start.startswith("mem_"):
        return "memory port input"
    if row["end_kind"] == "port" and end.startswith("mem_"):
        return "memory port output"
    if row["group"] != "mclk":
        return "other"
    start_unit, end_unit = unit(start), unit(end)
    bank = re.fullmatch(r"g_bank\[(\d)\]", start_unit)
    end_bank = re.fullmatch(r"g_bank\[(\d)\]", end_unit)
    # The bank loop ends at its own table, and at the waiter memory of its pair,
    # whose grant and free entry come back into the bank.
    if bank and end_unit == start_unit:
        return "bank loop"
    if bank and end_unit == f"g_pair[{int(bank.group(1)) // 2}]" and ".u_waiter_store." in end:
        return "bank loop"
    if end_bank and start_unit == f"g_pair[{int(end_bank.group(1)) // 2}]" and ".u_waiter_store." in start:
        return "bank loop"
    if start_unit.startswith("g_pair[") and end_unit == start_unit:
        return "walk loop"
    if "port" in (start_unit, end_unit) or start_unit == end_unit:
        return "other"
    return "across the L"


def read_paths(path):
    rows = []
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unparsed(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Unparsed(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in COLUMNS[6:21]:
                    float(row[key])
                row["slack"] = float(row["slack_ps"])
            except ValueError as error:
                raise Unparsed(f"{path}:{number}: {error}")
            rows.append(row)
    return rows


def read_slacks(path, column):
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if "endpoint" not in (reader.fieldnames or []) or column not in reader.fieldnames:
            raise Unparsed(f"{path}: no endpoint or {column} column")
        for row in reader:
            try:
                slacks[row["endpoint"]] = float(row[column])
            except (TypeError, ValueError):
                raise Unparsed(f"{path}: unparsed slack for {row.get('endpoint')}")
    return slacks


def hold_picture(path, offsets):
    """Hold endpoints within the run's bound, by memory port and by offset group."""
    groups = []
    with open(offsets, newline="") as handle:
        for row in csv.DictReader(handle):
            pattern = re.escape(row["instance"]).replace(r"\*", ".*") + "/" + row["pin"]
            groups.append((row["group"], re.compile(pattern)))
    picture = collections.defaultdict(list)
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps", "group", "startpoint", "capture_pin"]:
            raise Unparsed(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unparsed(f"{path}:{number}: {len(fields)} fields, not 5")
            endpoint, slack, _, startpoint, capture = fields
            try:
                slack = float(slack)
            except ValueError as error:
                raise Unparsed(f"{path}:{number}: {error}")
            if startpoint.startswith("mem_"):
                picture["memory port input"].append(slack)
            elif endpoint.startswith("mem_"):
                picture["memory port output"].append(slack)
            elif ".u_macro/" in endpoint:
                names = [name for name, pattern in groups if pattern.fullmatch(capture)]
                if len(names) != 1:
                    raise Unparsed(f"{path}:{number}: {capture} is in {len(names)} offset groups")
                picture[f"offset group {names[0]}"].append(slack)
            else:
                picture["registers"].append(slack)
    return picture


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="setup_paths.tsv of the run")
    parser.add_argument("--below", type=float, default=0.0, help="class endpoints below this slack (ps)")
    parser.add_argument("--base-placed", help="setup_paths.tsv of release 1.0's placed database")
    parser.add_argument("--base-routed", help="worst-path table of release 1.0's routed database")
    parser.add_argument("--list", help="write every classed endpoint to this file")
    parser.add_argument("--hold", help="hold_paths.tsv of the run, summarised by port and offset group")
    parser.add_argument("--offsets", default="flow/clock_offsets.csv", help="the offset table")
    args = parser.parse_args()

    if args.hold:
        try:
            picture = hold_picture(args.hold, args.offsets)
        except (OSError, Unparsed) as error:
            print(f"FAIL  {error}", file=sys.stderr)
            return 1
        print("hold\tendpoints\tfailing\tworst_ps")
        for name in sorted(picture):
            slacks = picture[name]
            print(f"{name}\t{len(slacks)}\t{sum(1 for slack in slacks if slack < 0)}\t{min(slacks):.1f}")

    try:
        rows = read_paths(args.paths)
        loss = {}
        if args.base_placed or args.base_routed:
            if not (args.base_placed and args.base_routed):
                raise Unparsed("--base-placed and --base-routed go together")
            placed = {row["endpoint"]: row for row in read_paths(args.base_placed)}
            routed = read_slacks(args.base_routed, "slack_ps")
            loss = {name: routed[name] - row["slack"] for name, row in placed.items()
                    if name in routed and "port" not in (row["start_kind"], row["end_kind"])}
    except (OSError, Unparsed) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"FAIL  {args.paths} lists no endpoint", file=sys.stderr)
        return 1

    # Endpoints with no pair in release 1.0 take the 5th percentile of its changes.
    default_loss = 0.0
    if loss:
        changes = sorted(loss.values())
        default_loss = changes[int(0.05 * (len(changes) - 1))]

    classes = collections.defaultdict(list)
    for row in rows:
        row["projected"] = row["slack"]
        if loss and "port" not in (row["start_kind"], row["end_kind"]):
            row["projected"] += loss.get(row["endpoint"], default_loss)
        if row["projected"] >= args.below:
            continue
        name = endpoint_class(row)
        if name is None:
            print(f"FAIL  no class for {row['endpoint']}", file=sys.stderr)
            return 1
        classes[name].append(row)

    if loss:
        print(f"projection: {len(loss)} endpoints paired with release 1.0, the rest at {default_loss:+.1f} ps")
    print("class\tendpoints\tworst_ps\tworst_endpoint\tstartpoint\tlaunch_ps\tcells\tcell_ps\twire_ps\twire_um\tsetup_ps")
    for name in CLASSES:
        members = sorted(classes.get(name, []), key=lambda row: row["projected"])
        if not members:
            print(f"{name}\t0\t-")
            continue
        worst = members[0]
        print("\t".join([name, str(len(members)), f"{worst['projected']:.1f}", worst["endpoint"], worst["startpoint"],
                         worst["launch_ps"], worst["cells"], worst["cell_ps"], worst["wire_ps"], worst["wire_um"],
                         worst["setup_ps"]]))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("class\tslack_ps\tprojected_ps\tendpoint\tstartpoint\n")
            for name in CLASSES:
                for row in sorted(classes.get(name, []), key=lambda row: row["projected"]):
                    handle.write(f"{name}\t{row['slack']:.1f}\t{row['projected']:.1f}\t{row['endpoint']}\t"
                                 f"{row['startpoint']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
