#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

OFFSET_COLUMNS = ["group", "instance", "pin", "intended_offset_ps", "reason"]


class Unreadable(Exception):
    pass


def read_sinks(path):
    source = ""
    sinks = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    if lines[0].startswith("#"):
        source = lines.pop(0)[1:].strip()
    if not lines or lines[0].split("\t") != ["instance", "pin", "master", "kind", "clock", "arrival_ps"]:
        raise Unreadable(f"{path} has no sink header")
    for number, line in enumerate(lines[1:], start=3):
        fields = line.split("\t")
        if len(fields) != 6 or fields[3] not in ("flop", "macro"):
            raise Unreadable(f"{path} line {number} cannot be read: {line!r}")
        instance, pin, master, kind, clock, arrival = fields
        try:
            arrival = None if arrival == "-" else float(arrival)
        except ValueError:
            raise Unreadable(f"{path} line {number} has no arrival: {line!r}")
        sinks.append({"instance": instance.replace("\\", ""), "pin": pin, "master": master,
                      "kind": kind, "clock": clock, "arrival": arrival})
    if not sinks:
        raise Unreadable(f"{path} lists no sinks")
    return source, sinks


# Only * and ? are wildcards, because the instance names hold literal brackets.
def pattern_to_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def read_offsets(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or [column.strip() for column in header] != OFFSET_COLUMNS:
        raise Unreadable(f"{path} does not start with the header {','.join(OFFSET_COLUMNS)}")
    rows = []
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(OFFSET_COLUMNS):
            raise Unreadable(f"{path} row {number} has {len(fields)} fields: {fields}")
        group, instance, pin, offset, reason = (field.strip() for field in fields)
        try:
            offset = float(offset)
        except ValueError:
            raise Unreadable(f"{path} row {number} has no offset in ps: {fields}")
        rows.append({"group": group, "instance": instance, "pin": pin, "offset": offset,
                     "reason": reason, "regex": pattern_to_regex(instance), "sinks": []})
    if not rows:
        raise Unreadable(f"{path} has no offset rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--insertion-clock", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--offset-limit", type=float, required=True)
    parser.add_argument("--arrival-tolerance", type=float, required=True)
    parser.add_argument("--table-rst", required=True)
    parser.add_argument("--table-csv", required=True)
    arguments = parser.parse_args()

    report = open(os.environ["REPORT"], "w") if "REPORT" in os.environ else sys.stdout
    failures = 0

    def item(text, passed):
        nonlocal failures
        failures += not passed
        line = f"{text}  {'PASS' if passed else 'FAIL'}"
        print(line, file=report)
        if report is not sys.stdout:
            print(line)

    try:
        source, sinks = read_sinks(arguments.sinks)
        rows = read_offsets(arguments.offsets)
    except (OSError, Unreadable) as error:
        print(f"cannot read the inputs: {error}  FAIL", file=report)
        return 2
    print(f"read {arguments.sinks} ({source}) and {arguments.offsets}", file=report)

    # SINKS WITHOUT ONE CLOCK
    unclocked = [s for s in sinks if s["arrival"] is None or "+" in s["clock"]]
    item(f"sinks without exactly one clock: {len(unclocked)}"
         + "".join(f", {s['instance']}/{s['pin']} ({s['clock']})" for s in unclocked[:5]), not unclocked)
    sinks = [s for s in sinks if s not in unclocked]

    # NOMINAL ARRIVALS
    nominal = {}
    flops = {}
    for clock in arguments.clocks:
        flops[clock] = [s for s in sinks if s["kind"] == "flop" and s["clock"] == clock]
        if flops[clock]:
            nominal[clock] = statistics.fmean(s["arrival"] for s in flops[clock])
        item(f"flops on {clock}: {len(flops[clock])}"
             + (f", mean arrival {nominal[clock]:.1f} ps" if flops[clock] else ""), bool(flops[clock]))
    strays = sorted({s["clock"] for s in sinks} - set(arguments.clocks))
    item(f"sinks on other clocks: {', '.join(strays) or 'none'}", not strays)

    # OFFSET TABLE AGAINST THE MACRO PINS
    macros = [s for s in sinks if s["kind"] == "macro"]
    for sink in macros:
        matches = [row for row in rows if row["pin"] == sink["pin"] and row["regex"].match(sink["instance"])]
        for row in matches:
            row["sinks"].append(sink)
        sink["rows"] = matches
        if len(matches) != 1:
            item(f"offset rows for {sink['instance']}/{sink['pin']}: {len(matches)}, exactly one needed", False)

    # INSERTION DELAY
    clock = arguments.insertion_clock
    limit = arguments.insertion_limit
    if flops.get(clock):
        worst = max(flops[clock], key=lambda s: s["arrival"])
        over = sum(s["arrival"] > limit for s in flops[clock])
        item(f"insertion {clock} flops: worst {worst['arrival']:.1f} ps at {worst['instance']}/{worst['pin']}, "
             f"{over} of {len(flops[clock])} over {limit:.0f} ps", over == 0)
    for sink in macros:
        if sink["clock"] == clock:
            item(f"insertion {clock} {sink['instance']}/{sink['pin']}: {sink['arrival']:.1f} ps "
                 f"(limit {limit:.0f} ps)", sink["arrival"] <= limit)

    # SKEW WITHIN EACH SINK GROUP
    groups = {f"{clock} flops": members for clock, members in flops.items() if members}
    for row in rows:
        groups.setdefault(row["group"], [])
        groups[row["group"]] += [s for s in row["sinks"] if s not in groups[row["group"]]]
    for name, members in groups.items():
        if not members:
            item(f"skew {name}: no sinks found", False)
            continue
        early = min(s["arrival"] for s in members)
        late = max(s["arrival"] for s in members)
        item(f"skew {name}: {late - early:.1f} ps over {len(members)} sinks, {early:.1f} to {late:.1f} ps "
             f"(limit {arguments.skew_limit:.0f} ps)", late - early <= arguments.skew_limit)

    # SCHEDULED OFFSETS AND ACHIEVED ARRIVALS
    table = []
    for row in rows:
        label = f"{row['group']} {row['instance']}/{row['pin']}"
        item(f"offset {label}: scheduled {row['offset']:+.0f} ps (limit {arguments.offset_limit:.0f} ps from nominal)",
             abs(row["offset"]) <= arguments.offset_limit)
        if not row["sinks"]:
            item(f"offset {label}: matches no macro clock pin", False)
        for sink in row["sinks"]:
            if sink["clock"] not in nominal:
                item(f"arrival {sink['instance']}/{sink['pin']}: no nominal arrival on {sink['clock']}", False)
                continue
            intent = nominal[sink["clock"]] + row["offset"]
            deviation = sink["arrival"] - intent
            passed = abs(deviation) <= arguments.arrival_tolerance
            item(f"arrival {sink['instance']}/{sink['pin']}: {sink['arrival']:.1f} ps, intent {intent:.1f} ps "
                 f"({sink['clock']} nominal {nominal[sink['clock']]:.1f} {row['offset']:+.0f}), "
                 f"off by {deviation:+.1f} ps (limit {arguments.arrival_tolerance:.0f} ps)", passed)
            table.append([row["group"], sink["instance"], sink["pin"], sink["clock"], f"{row['offset']:+.0f}", f"{intent:.1f}",
                          f"{sink['arrival']:.1f}", f"{deviation:+.1f}", "pass" if passed else "fail", row["reason"]])

    # GENERATED OFFSET TABLE
    note = f"Generated by checks/clock_targets.py from {source}. Do not edit."
    with open(arguments.table_csv, "w", newline="") as handle:
        handle.write(f"# {note}\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "instance", "pin", "clock", "intended_offset_ps", "intent_ps", "achieved_ps",
                         "deviation_ps", "result", "reason"])
        writer.writerows(table)
    with open(arguments.table_rst, "w") as handle:
        handle.write(f".. {note}\n\n")
        handle.write(".. list-table:: Achieved clock arrivals at SS\n   :header-rows: 1\n\n")
        header = ["group", "instance", "pin", "clock", "intended offset (ps)", "intent (ps)", "achieved (ps)",
                  "deviation (ps)", "result"]
        for cells in [header] + [[entry[0], f"``{entry[1]}``"] + entry[2:9] for entry in table]:
            handle.write(f"   * - {cells[0]}\n")
            for cell in cells[1:]:
                handle.write(f"     - {cell}\n")
    print(f"offset table written to {arguments.table_rst} and {arguments.table_csv}", file=report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
