#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

ARCS = ("setup_rising", "hold_rising", "rising_edge")


def block_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = block_body(text, match.end())
        names = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = {names[number]: indices[number] for number in names}
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = block_body(text, match.end())
        pin = {"direction": re.search(r"direction\s*:\s*(\w+)", body).group(1), "arcs": []}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)", body, re.M)
        pin["capacitance"] = float(capacitance.group(1)) if capacitance else 0.0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block_body(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            if not kind or kind.group(1) not in ARCS:
                continue
            arc = {"type": kind.group(1), "clock": related.group(1), "early": "sdf_cond" in group, "tables": {}}
            for table in re.finditer(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
                arc["tables"][table.group(1)] = (templates.get(table.group(2), {}), rows)
            pin["arcs"].append(arc)
        pins[match.group(1)] = pin
    return pins


# The model is read where the session stands: zero slew at the clock and data ports,
# which is the first index of every table, and the output load plus the port's own
# pin capacitance, which a timer at the top adds to the load it looks up.
def lookup(template, rows, load):
    first = rows[0]
    if "total_output_net_capacitance" not in template:
        return first[0]
    loads = template["total_output_net_capacitance"]
    if len(loads) == 1:
        return first[0]
    low = max([index for index in range(len(loads) - 1) if loads[index] <= load] or [0])
    low = min(low, len(loads) - 2)
    share = (load - loads[low]) / (loads[low + 1] - loads[low])
    return first[low] + share * (first[low + 1] - first[low])


def model_times(pin, load):
    times = {}
    for arc in pin["arcs"]:
        for name, (template, rows) in arc["tables"].items():
            if arc["type"] in ("setup_rising", "hold_rising") and name.endswith("_constraint"):
                times[(arc["type"].split("_")[0], name.split("_")[0])] = lookup(template, rows, load)
            elif arc["type"] == "rising_edge" and name.startswith("cell_"):
                side = "early" if arc["early"] else "late"
                times[(side, name.split("_")[1])] = lookup(template, rows, load + pin["capacitance"])
    return times


def interface(port, direction):
    for prefix in ("mem_", "fab_", "reg_"):
        if port.startswith(prefix):
            return f"{prefix}* {'in' if direction == 'input' else 'out'}"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output-load", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--session", required=True, help="command that runs the timing session script")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="patterns of ports left out, with their reason in the caller")
    options = parser.parse_args()
    report = open(os.environ["REPORT"], "w")
    failures = 0

    def item(text, passed):
        nonlocal failures
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report, flush=True)
        failures += not passed

    pins = read_liberty(options.liberty)
    ports = {}
    skipped = []
    for name, pin in sorted(pins.items()):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.skip_ports):
            skipped.append(name)
            continue
        clocks = {arc["clock"] for arc in pin["arcs"]}
        if len(clocks) == 1:
            ports[name] = (clocks.pop(), pin["direction"])
        elif clocks:
            item(f"{name} has arcs to {len(clocks)} clocks, which this check does not compare", False)
    print(f"read {options.liberty}: {len(pins)} pins, {len(ports)} with setup, hold or clock-to-output arcs,"
          f" {len(skipped)} left out ({' '.join(options.skip_ports)})", file=report, flush=True)

    os.makedirs(options.work, exist_ok=True)
    port_file = os.path.join(options.work, f"ports.{options.corner}.tsv")
    times_file = os.path.join(options.work, f"times.{options.corner}.tsv")
    with open(port_file, "w") as out:
        for name, (clock, direction) in ports.items():
            out.write(f"{name}\t{clock}\t{direction}\n")
    if os.path.exists(times_file):
        os.remove(times_file)
    environment = dict(os.environ, PORTS=port_file, OUT=times_file, OUTPUT_LOAD_FF=str(options.output_load))
    log = os.path.join(options.work, f"session.{options.corner}.log")
    with open(log, "w") as session_log:
        status = subprocess.run(options.session, shell=True, env=environment, stdout=session_log,
                                stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(times_file):
        item(f"timing session at {options.corner} ran (exit {status}, log in {log})", False)
        return 1

    measured = {}
    for line in open(times_file):
        port, clock, pair, *values = line.rstrip("\n").split("\t")
        first, second = pair.split("_")
        keys = [(first, "rise"), (first, "fall"), (second, "rise"), (second, "fall")]
        measured[port] = dict(zip(keys, values))

    groups = {}
    misses = []
    for name, (clock, direction) in ports.items():
        model = model_times(pins[name], options.output_load)
        session = measured.get(name, {})
        for key, expected in model.items():
            value = session.get(key)
            try:
                value = float(value)
            except (TypeError, ValueError):
                misses.append((float("inf"), f"{name} {key[0]} {key[1]}: model {expected:.2f}, session {value}"))
                continue
            gap = expected - value
            group = groups.setdefault(interface(name, direction), {"ports": set(), "worst": (0.0, "")})
            group["ports"].add(name)
            if abs(gap) > abs(group["worst"][0]):
                group["worst"] = (gap, f"{name} {key[0]} {key[1]}")
            if abs(gap) > options.tolerance:
                misses.append((abs(gap), f"{name} {key[0]} {key[1]}: model {expected:.2f}, session {value:.2f} ps"))

    for name in ("mem_* in", "mem_* out", "fab_* in", "fab_* out", "reg_* in", "reg_* out", "other"):
        if name not in groups:
            if name != "other":
                item(f"{name}: no port compared", False)
            continue
        gap, where = groups[name]["worst"]
        print(f"{name}: {len(groups[name]['ports'])} ports, largest gap {gap:+.2f} ps ({where or 'none'})",
              file=report, flush=True)
    for gap, miss in sorted(misses, reverse=True)[:10]:
        print(f"  {miss}", file=report)
    item(f"every arc of the {options.corner} model within {options.tolerance} ps of the timing session"
         f" ({len(misses)} outside)", not misses)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
