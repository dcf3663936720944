#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

CASES = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
PATH_TYPES = {"setup": "max", "hold": "min"}
OWN_COLUMNS = ["endpoint", "slack_ps", "startpoint", "clock", "nets"]

START = re.compile(r"^Startpoint: (\S+)(?:\s+\((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?:\s+\((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (\S+)$")
PIN = re.compile(r"\s[\^v] (\S+)(?: \(([^)]*)\))?$")
ARRIVAL = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
EXTERNAL = re.compile(r"^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(?:[\^v] )?(input|output) external delay$")
PORT_CLOCK = re.compile(r"^(input|output) port clocked by (\S+)$")
OWN_REFERENCE = re.compile(r"^port budgets of (\S+) count from (\S+)$")
TOOL_MESSAGE = re.compile(r"^\[(WARNING|INFO) ")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return digest.hexdigest()


# SIGN-OFF REPORTS
def close_path(path, report, path_type):
    where = f"{report}:{path['line']}"
    for key in ("start", "end", "group", "type", "pin"):
        if key not in path:
            raise InputError(f"{where}: unparsed path header, no {key} found")
    if path["type"] != path_type:
        raise InputError(f"{where}: path type {path['type']}, not {path_type}")
    if path["pin"] != path["end"] and not path["pin"].startswith(path["end"] + "/"):
        raise InputError(f"{where}: endpoint {path['end']} does not match the pin {path['pin']} before the arrival time")
    return path


def parse_report(report, path_type):
    """Every path of an OpenSTA report, with its start, endpoint pin, group and slack in ps."""
    paths = []
    path = None
    previous = ""
    for number, line in enumerate(read_lines(report), 1):
        if path is None:
            match = START.match(line)
            if match:
                path = {"line": number, "start": match.group(1), "start_text": match.group(2)}
                last_pin = None
            elif line.strip() and not TOOL_MESSAGE.match(line):
                raise InputError(f"{report}:{number}: unparsed line outside a path: {line.strip()[:80]}")
            continue

        if START.match(line):
            raise InputError(f"{report}:{path['line']}: path from {path['start']} has no slack before the next path")
        match = END.match(line)
        if match and "end" not in path:
            path["end"], path["end_text"] = match.group(1), match.group(2)
            continue
        match = CONTINUED.match(line)
        if match and "group" not in path:
            key = "end_text" if "end" in path else "start_text"
            if path.get(key):
                raise InputError(f"{report}:{number}: unparsed path header line: {line.strip()}")
            path[key] = match.group(1)
            continue
        match = GROUP.match(line)
        if match and "group" not in path:
            path["group"] = match.group(1).strip()
            continue
        match = TYPE.match(line)
        if match and "type" not in path:
            path["type"] = match.group(1)
            continue
        if "type" not in path:
            raise InputError(f"{report}:{number}: unparsed path header line: {line.strip()[:80]}")
        if ARRIVAL.match(line) and "pin" not in path:
            match = PIN.search(previous)
            if not match:
                raise InputError(f"{report}:{number - 1}: no endpoint pin before the arrival time")
            path["pin"], path["pin_text"] = match.group(1), match.group(2) or ""
            last_pin = None

        # A port budget counts from the last clock pin above its external delay, or from
        # the clock edge where the clock path names no pin.
        match = PIN.search(line)
        if match:
            last_pin = match.group(1)
        match = EXTERNAL.match(line)
        if match:
            path.setdefault("references", {})[match.group(1)] = last_pin
        match = SLACK.match(line)
        if match:
            path["slack_ps"] = float(match.group(1)) * 1000.0
            paths.append(close_path(path, report, path_type))
            path = None
        if line.strip():
            previous = line

    if path is not None:
        end = path.get("end", "an unparsed endpoint")
        raise InputError(f"{report}:{path['line']}: path from {path['start']} to {end} has no slack, the report ends first")
    if not paths:
        raise InputError(f"{report}: no path")
    return paths


def by_group(paths):
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path)
    return {group: sorted(listed, key=lambda path: path["slack_ps"]) for group, listed in groups.items()}


def is_port(path):
    return any(text and ("input port" in text or "output port" in text)
               for text in (path.get("start_text"), path.get("end_text")))


def port_budgets(path):
    """{input or output: (clock, reference pin or None)} of a port path."""
    budgets = {}
    for text in (path.get("start_text"), path.get("end_text")):
        match = PORT_CLOCK.match(text or "")
        if match:
            budgets[match.group(1)] = (match.group(2), path.get("references", {}).get(match.group(1)))
    return budgets


# OWN TABLES
def read_own(folder, mode, corner):
    table = os.path.join(folder, f"{mode}.{corner}.tsv")
    summary = os.path.join(folder, f"{mode}.{corner}.rpt")
    lines = read_lines(summary)
    bound = None
    references = {}
    for line in lines:
        match = re.match(r"^\d+ endpoints within (\S+) ps at " + corner + r", ", line)
        if match:
            bound = float(match.group(1))
        match = OWN_REFERENCE.match(line)
        if match:
            references.setdefault(match.group(1), set()).add(match.group(2))
    if bound is None:
        raise InputError(f"{summary}: no line with the count of endpoints, so the own timing did not finish")

    csv.field_size_limit(sys.maxsize)
    rows = {}
    try:
        with open(table, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(reader, None)
            if header != OWN_COLUMNS:
                raise InputError(f"{table}: header {header}, not {OWN_COLUMNS}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(OWN_COLUMNS):
                    raise InputError(f"{table}:{number}: {len(row)} fields, not {len(OWN_COLUMNS)}")
                try:
                    slack = float(row[1])
                except ValueError:
                    raise InputError(f"{table}:{number}: slack {row[1]!r} is not a number")
                rows.setdefault(row[0], []).append({"slack_ps": slack, "start": row[2], "clock": row[3]})
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {table}: {error}")
    return table, rows, bound, lines, references


def start_instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


# SAME DESIGN AND CONSTRAINTS
# Sign-off keeps a digest of each input it read, and each own session the digest of the DEF
# it timed, so a comparison across two databases or other constraints fails here instead
# of reading as a timing difference.
def signoff_inputs(signoff):
    record = os.path.join(signoff, "report.json")
    try:
        with open(record) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {record}: {error}")
    return record, {os.path.normpath(name): digest for name, digest in inputs.items()}


def signoff_digest(record, inputs, path):
    name = os.path.normpath(os.path.relpath(path))
    if name not in inputs:
        raise InputError(f"{record} names no input {name}")
    return inputs[name]


def own_digest(folder, mode, corner, path):
    digests = os.path.join(folder, f"{mode}.{corner}.sha256")
    for line in read_lines(digests):
        words = line.split()
        if len(words) == 2 and os.path.normpath(words[1]) == os.path.normpath(path):
            return digests, words[0]
    raise InputError(f"{digests} has no digest of {path}")


# COMPARISON
parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder")
parser.add_argument("--own", required=True, help="folder of the own endpoint tables")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--def-name", help="the DEF as sign-off's configuration names it, if the own run read it elsewhere")
parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, once for each mode")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps that own slack may read above sign-off's")
args = parser.parse_args()

failures = []
rows = []
notes = []
cases = []
sdcs = dict(item.split("=", 1) for item in args.sdc)


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


record, inputs = None, {}
try:
    record, inputs = signoff_inputs(args.signoff)
    for mode in ("func", "shift"):
        if mode not in sdcs:
            raise InputError(f"no constraints given for mode {mode}")
        if sha256(sdcs[mode]) != signoff_digest(record, inputs, sdcs[mode]):
            raise InputError(f"{sdcs[mode]} is not the file that sign-off read in {args.signoff}")
except InputError as error:
    fail(str(error))

for mode, corner, check in CASES:
    label = f"{mode} {corner} {check}"
    report = os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt")
    try:
        groups = by_group(parse_report(report, PATH_TYPES[check]))
        table, own, bound, summary, own_references = read_own(args.own, mode, corner)
        digests, timed = own_digest(args.own, mode, corner, args.def_file)
        if record and timed != signoff_digest(record, inputs, args.def_name or args.def_file):
            fail(f"{label}: the DEF in {digests} is not the one that sign-off read in {args.signoff}")
    except InputError as error:
        fail(f"{label}: {error}")
        cases.append((label, 0, None))
        continue
    for name in (args.def_file, sdcs.get(mode)):
        if name and not any(name in line for line in summary):
            fail(f"{label}: {table} was not timed on {name}")

    judged = 0
    for group, listed in sorted(groups.items()):
        chosen = [(listed[0], "")]
        if is_port(listed[0]):
            registers = [path for path in listed if not is_port(path)]
            if registers:
                chosen.append((registers[0], "worst between registers"))

        for path, note in chosen:
            row = {"mode": mode, "corner": corner, "check": check, "group": group, "endpoint": path["pin"],
                   "start": path["start"], "signoff": path["slack_ps"], "own": None, "note": note}
            rows.append(row)
            where = f"{label} {group}"

            # Port budgets
            for side, (clock, reference) in sorted(port_budgets(path).items()):
                mine = own_references.get(clock, set())
                row["note"] = f"{side} port" if not row["note"] else "port to port"
                if reference is None and mine:
                    fail(f"{where}: own timing counts {clock}'s port budgets from {', '.join(sorted(mine))}, "
                         f"sign-off's {side} path from {path['start']} from the clock edge")
                elif reference is not None and not mine:
                    fail(f"{where}: own timing counts {clock}'s port budgets from the clock edge, "
                         f"sign-off's {side} path from {path['start']} from {reference}")
                elif reference is not None and reference not in mine:
                    notes.append(f"{where}: sign-off counts the {side} budget of {clock} from {reference}, "
                                 f"own timing from {', '.join(sorted(mine))}")

            candidates = own.get(path["pin"], [])
            if not candidates:
                row["left_out"] = f"the endpoint is not in {table} (bound {bound:g} ps)"
                fail(f"{where}: endpoint {path['pin']} is not in {table} (bound {bound:g} ps)")
                continue
            same = [mine for mine in candidates if start_instance(mine["start"]) == path["start"]]
            if not same:
                # The table holds only the worst path of each group at the endpoint. Own slack of
                # sign-off's path is at least the least of those, so that one can still fail it.
                worst = min(candidates, key=lambda mine: mine["slack_ps"])
                row["own"] = worst["slack_ps"]
                difference = worst["slack_ps"] - path["slack_ps"]
                if difference > args.tolerance:
                    row["judged"] = True
                    judged += 1
                    fail(f"{where}: {path['pin']} own worst slack {worst['slack_ps']:.1f} ps, from {worst['start']}, "
                         f"reads {difference:.1f} ps above sign-off's {path['slack_ps']:.1f} ps from {path['start']} "
                         f"(tolerance {args.tolerance:g} ps)")
                else:
                    row["left_out"] = (f"own timing lists the endpoint's worst path from {worst['start']}, "
                                       f"not sign-off's from {path['start']}")
                continue
            mine = min(same, key=lambda mine: mine["slack_ps"])
            row["own"] = mine["slack_ps"]
            row["judged"] = True
            judged += 1
            difference = mine["slack_ps"] - path["slack_ps"]
            if difference > args.tolerance:
                fail(f"{where}: {path['pin']} own slack {mine['slack_ps']:.1f} ps reads {difference:.1f} ps "
                     f"above sign-off's {path['slack_ps']:.1f} ps (tolerance {args.tolerance:g} ps)")
    cases.append((label, judged, sum(1 for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check))))

# TABLE
heads = ["mode", "corner", "check", "path group", "endpoint", "sign-off ps", "own ps", "difference ps", "note"]
lines = []
for row in rows:
    own = "-" if row["own"] is None else f"{row['own']:.1f}"
    difference = "-" if row["own"] is None else f"{row['own'] - row['signoff']:+.1f}"
    note = row["note"] if row.get("judged") else ", ".join(filter(None, [row["note"], "left out"]))
    lines.append([row["mode"], row["corner"], row["check"], row["group"], row["endpoint"],
                  f"{row['signoff']:.1f}", own, difference, note])
widths = [max([len(head)] + [len(line[column]) for line in lines]) for column, head in enumerate(heads)]
right = {5, 6, 7}
print()
for line in [heads] + lines:
    cells = [cell.rjust(width) if column in right else cell.ljust(width)
             for column, (cell, width) in enumerate(zip(line, widths))]
    print("  ".join(cells).rstrip())
print()
print("difference: own slack minus sign-off's, so a positive figure is own timing reading optimistic")

for note in notes:
    print(f"note: {note}")
for row in rows:
    if not row.get("judged"):
        print(f"left out: {row['mode']} {row['corner']} {row['check']} {row['group']}, {row['start']} to {row['endpoint']}: "
              f"{row.get('left_out', 'not compared')}")
for label, judged, listed in cases:
    print(f"{label}: " + ("not compared, see the failure above" if listed is None else f"{judged} of {listed} listed paths judged"))

judged_rows = [row for row in rows if row.get("judged")]
print(f"{len(judged_rows)} of {len(rows)} listed paths judged against {args.signoff}, {len(failures)} failures")
sys.exit(1 if failures else 0)
