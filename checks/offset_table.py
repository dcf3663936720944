#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
import textwrap

# The judging script is imported from beside this one, and no bytecode is left in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_targets import Unreadable, read_offsets, read_sinks  # noqa: E402

COST_FIELDS = {"nominal": 4, "clock_pin": 7, "into": 5, "out_of": 5, "untimed": 4, "hold_buffer": 8}


def read_costs(path, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# ") or not lines[0].endswith(f" at {corner}"):
        raise Unreadable(f"{path} does not start with its database and the corner {corner}")
    costs = {"source": lines[0][2:], "nominal": {}, "clock_pin": {}, "into": [], "out_of": [], "untimed": [],
             "hold_buffer": []}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] not in COST_FIELDS or len(fields) != COST_FIELDS[fields[0]]:
            raise Unreadable(f"{path} line {number} cannot be read: {line!r}")
        try:
            if fields[0] == "nominal":
                costs["nominal"][fields[1]] = float(fields[2])
            elif fields[0] == "clock_pin":
                costs["clock_pin"][fields[1]] = {"clock": fields[3], "arrival": float(fields[4]),
                                                 "inputs": int(fields[5]), "outputs": int(fields[6])}
            elif fields[0] in ("into", "out_of"):
                costs[fields[0]].append({"clock_pin": fields[1], "start": fields[2], "end": fields[3],
                                         "slack": float(fields[4])})
            elif fields[0] == "untimed":
                costs["untimed"].append({"clock_pin": fields[1], "pin": fields[2], "driver": fields[3]})
            else:
                costs["hold_buffer"].append({"name": fields[1], "master": fields[2], "area": float(fields[3]),
                                             "region": fields[6], "paths": fields[7].split()})
        except ValueError:
            raise Unreadable(f"{path} line {number} has a field that is not a number: {line!r}")
    if not costs["nominal"] or not costs["clock_pin"] or not costs["into"]:
        raise Unreadable(f"{path} holds no nominal arrival, macro clock pin or path into a macro")
    return costs


def database(source):
    return source.split(" with ")[0]


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def list_table(title, header, rows, widths=None):
    text = f".. list-table:: {title}\n   :header-rows: 1\n"
    if widths:
        text += f"   :widths: {' '.join(str(width) for width in widths)}\n"
    text += "\n"
    for cells in [header] + rows:
        text += f"   * - {cells[0]}\n" + "".join(f"     - {cell}".rstrip() + "\n" for cell in cells[1:])
    return text + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--setup", required=True, help="macro path costs at SS")
    parser.add_argument("--hold", required=True, help="macro path costs and hold buffers at FF")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--arrival-tolerance", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--title", default="Measured clock offsets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    report = open(os.environ["REPORT"], "w") if "REPORT" in os.environ else sys.stdout
    failures = 0

    def item(text, passed):
        nonlocal failures
        failures += not passed
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report)

    try:
        if not arguments.run.strip() or not arguments.commit.strip():
            raise Unreadable("the run name and the commit must both be given")
        source, sinks = read_sinks(arguments.sinks)
        rows = read_offsets(arguments.offsets)
        setup = read_costs(arguments.setup, "SS")
        hold = read_costs(arguments.hold, "FF")
        if len({database(source), database(setup["source"]), database(hold["source"])}) != 1:
            raise Unreadable(f"the inputs come from different databases: {source}; {setup['source']}; {hold['source']}")
    except (OSError, Unreadable) as error:
        print(f"cannot read the inputs: {error}  FAIL", file=report)
        return 2
    print(f"read {arguments.sinks}, {arguments.offsets}, {arguments.setup} and {arguments.hold}", file=report)

    # NOMINAL ARRIVALS AT SS
    nominal = {}
    for clock in arguments.clocks:
        arrivals = [s["arrival"] for s in sinks if s["kind"] == "flop" and s["clock"] == clock]
        if arrivals:
            nominal[clock] = statistics.fmean(arrivals)
    item(f"nominal arrivals at SS: {', '.join(f'{c} {a:.1f} ps' for c, a in nominal.items())}",
         set(nominal) == set(arguments.clocks))

    # OFFSET ROWS AGAINST THE MACRO CLOCK PINS
    for sink in [s for s in sinks if s["kind"] == "macro"]:
        matches = [row for row in rows if row["pin"] == sink["pin"] and row["regex"].match(sink["instance"])]
        for row in matches:
            row["sinks"].append(sink)
        if len(matches) != 1:
            item(f"offset rows for {sink['instance']}/{sink['pin']}: {len(matches)}, exactly one needed", False)
    for row in rows:
        if not row["sinks"]:
            item(f"offset {row['group']} {row['instance']}/{row['pin']}: matches no macro clock pin", False)

    groups = {}
    for row in rows:
        group = groups.setdefault(row["group"], {"rows": [], "pins": []})
        group["rows"].append(row)
        group["pins"] += [f"{s['instance']}/{s['pin']}" for s in row["sinks"]]
    for name, group in groups.items():
        offsets = {row["offset"] for row in group["rows"]}
        clocks = {s["clock"] for row in group["rows"] for s in row["sinks"]}
        group["offset"] = min(offsets)
        group["clock"] = min(clocks) if clocks else "none"
        item(f"group {name}: {len(group['pins'])} pins on {', '.join(sorted(clocks)) or 'no clock'}, "
             f"offsets {', '.join(f'{o:+.0f}' for o in sorted(offsets))} ps",
             len(offsets) == 1 and len(clocks) == 1 and group["clock"] in nominal and group["pins"])
        for corner, costs in (("SS", setup), ("FF", hold)):
            missing = [pin for pin in group["pins"] if pin not in costs["clock_pin"]]
            if missing or group["clock"] not in costs["nominal"]:
                item(f"group {name}: no {corner} timing of {', '.join(missing) or 'its clock'}", False)
    if failures:
        print("the document is not written, because the offset table and the database do not match", file=report)
        return 1

    # ACHIEVED ARRIVALS AT SS
    # A missed arrival is written into the document and fails the run at the end.
    arrival_rows = []
    misses = 0
    for row in rows:
        for sink in row["sinks"]:
            intent = nominal[sink["clock"]] + row["offset"]
            deviation = sink["arrival"] - intent
            passed = abs(deviation) <= arguments.arrival_tolerance
            misses += not passed
            print(f"arrival {sink['instance']}/{sink['pin']}: {sink['arrival']:.1f} ps, intent {intent:.1f} ps, "
                  f"off by {deviation:+.1f} ps (limit {arguments.arrival_tolerance:.0f} ps)  "
                  f"{'PASS' if passed else 'FAIL'}", file=report)
            arrival_rows.append([row["group"], f"``{sink['instance']}``", sink["pin"], f"{row['offset']:+.0f}",
                                 f"{intent:.1f}", f"{sink['arrival']:.1f}", f"{deviation:+.1f}",
                                 "within" if passed else "**outside**"])

    # COST OF EACH GROUP
    # A path's slack at the nominal arrival is estimated by moving the group's own
    # edge back to the nominal arrival and keeping every other delay.
    def costs_of(group, costs, hold_check):
        pins = group["pins"]
        shift = {pin: costs["nominal"][group["clock"]] - costs["clock_pin"][pin]["arrival"] for pin in pins}
        sign = -1 if hold_check else 1
        result = {"offset": -statistics.fmean(shift.values())}
        for direction, capture in (("into", True), ("out_of", False)):
            paths = [p for p in costs[direction] if p["clock_pin"] in shift]
            related = sum(costs["clock_pin"][pin]["inputs" if capture else "outputs"] for pin in pins)
            moved = [p["slack"] + (sign if capture else -sign) * shift[p["clock_pin"]] for p in paths]
            worst = min(paths, key=lambda p: p["slack"]) if paths else None
            result[direction] = {"related": related, "count": len(paths), "worst": worst,
                                 "nominal": min(moved) if moved else None, "short": sum(m < 0 for m in moved)}
        return result

    cost_rows = []
    estimate_rows = []
    path_rows = []
    results = {}
    check = {"SS": "setup", "FF": "hold"}
    for name, group in groups.items():
        at_ss = costs_of(group, setup, False)
        at_ff = costs_of(group, hold, True)
        results[name] = (at_ss, at_ff)
        untimed = [u for u in hold["untimed"] if u["clock_pin"] in group["pins"]]
        loose = [u for u in untimed if not u["driver"].startswith("TIE")]
        group["tied"] = len(untimed) - len(loose)
        item(f"group {name}: {at_ff['into']['count']} timed inputs, {group['tied']} tied, {len(loose)} untimed and "
             f"not tied" + "".join(f", {u['pin']} ({u['driver']})" for u in loose[:5]), not loose)
        for corner, result in (("SS", at_ss), ("FF", at_ff)):
            entry = result["out_of"]
            if entry["related"] and not entry["count"]:
                item(f"group {name}: no timed path out of its memories at {corner}", False)
        cost_rows.append([name, group["clock"], f"{group['offset']:+.0f}", signed(at_ss["offset"]),
                          signed(at_ff["offset"])]
                         + [signed(result[d]["worst"]["slack"]) if result[d]["worst"] else "no path"
                            for result in (at_ss, at_ff) for d in ("into", "out_of")])
        estimate_rows.append([name] + [signed(result[d]["nominal"]) if result[d]["worst"] else "no path"
                                       for result in (at_ss, at_ff) for d in ("into", "out_of")]
                             + [f"{at_ff['into']['short']} of {at_ff['into']['count']}"])
        for corner, result in (("SS", at_ss), ("FF", at_ff)):
            for direction in ("into", "out_of"):
                worst = result[direction]["worst"]
                if worst:
                    path_rows.append([name, f"{check[corner]} {direction.replace('_', ' ')}", signed(worst["slack"]),
                                      f"``{worst['start']}``", f"``{worst['end']}``"])

    setup_into = {name: result[0]["into"]["worst"]["slack"] for name, result in results.items()}
    tightest = min(setup_into, key=setup_into.get)
    short = {name: result[1]["into"] for name, result in results.items() if result[1]["into"]["short"]}
    cost_summary = (f"With the offsets, the smallest setup slack into a group is {setup_into[tightest]:+.1f} ps "
                    f"({tightest}).")
    if short:
        cost_summary += " Without its offset, " + ", ".join(
            f"{name} would be short of hold at {entry['short']} of {entry['count']} timed inputs, by up to "
            f"{-entry['nominal']:.1f} ps" for name, entry in short.items()) + "."
    else:
        cost_summary += " No group would be short of hold at a timed input without its offset."
    tied = sum(group["tied"] for group in groups.values())

    # HOLD BUFFERS
    # A buffer on the paths of several groups or ports is counted in each of them.
    buffers = hold["hold_buffer"]
    item(f"hold buffers found: {len(buffers)}", bool(buffers))
    owner = {pin: name for name, group in groups.items() for pin in group["pins"]}
    total_area = sum(b["area"] for b in buffers)
    categories = {name: [] for name in groups}
    categories.update({"input ports": [], "output ports": [], "between registers only": []})
    port_names = {"ports_in": "input ports", "ports_out": "output ports"}
    for buffer in buffers:
        names = set()
        for path in buffer["paths"]:
            kind, _, pin = path.partition(":")
            names.add(port_names[kind] if kind in port_names else owner.get(pin, "between registers only"))
        buffer["categories"] = names
        buffer["groups"] = sorted(name for name in names if name in groups)
        for name in names or {"between registers only"}:
            categories[name].append(buffer)
    shared = sum(len(b["categories"]) > 1 for b in buffers)

    def share(members):
        area = sum(b["area"] for b in members)
        return [str(len(members)), f"{area:.2f}", f"{100.0 * area / total_area:.1f}" if total_area else "-"]

    hold_group_rows = []
    for name, members in categories.items():
        into = sum(any(p.startswith("into:") and owner.get(p.split(":", 1)[1]) == name for p in b["paths"])
                   for b in members)
        out_of = sum(any(p.startswith("out_of:") and owner.get(p.split(":", 1)[1]) == name for p in b["paths"])
                     for b in members)
        counts = [str(into), str(out_of)] if name in groups else ["", ""]
        hold_group_rows.append([name] + counts + share(members))
    hold_group_rows.append(["all hold buffers", "", ""] + share(buffers))

    regions = {}
    for buffer in buffers:
        regions.setdefault(buffer["region"], []).append(buffer)
    hold_region_rows = [[region] + share(members) + [str(sum(bool(b["groups"]) for b in members))]
                        for region, members in sorted(regions.items())]
    item(f"hold buffers in the notch: {len(regions.get('notch', []))}", "notch" not in regions)

    # DOCUMENT
    setup_source = setup["source"].split(" with ")[1].split(" at ")[0]
    hold_source = hold["source"].split(" with ")[1].split(" at ")[0]
    nominal_text = ", ".join(f"{clock} {arrival:.1f} ps" for clock, arrival in nominal.items())
    on_groups = sum(bool(b["groups"]) for b in buffers)
    group_table = list_table("Offset groups", ["group", "clock", "pins", "intended offset", "reason"],
                             [[name, group["clock"], str(len(group["pins"])), f"{group['offset']:+.0f}",
                               group["rows"][0]["reason"]] for name, group in groups.items()], [16, 8, 6, 10, 60])
    arrival_table = list_table("Achieved clock arrivals at SS",
                               ["group", "instance", "pin", "intended offset", "intent", "achieved", "difference",
                                "result"], arrival_rows)
    cost_table = list_table("Worst slack into and out of each group",
                            ["group", "clock", "intended offset", "offset at SS", "offset at FF", "setup into",
                             "setup out of", "hold into", "hold out of"], cost_rows)
    estimate_table = list_table("Worst slack without the offset (estimate)",
                                ["group", "setup into", "setup out of", "hold into", "hold out of",
                                 "inputs short of hold"], estimate_rows)
    path_table = list_table("Worst paths", ["group", "check", "slack", "from", "to"], path_rows, [12, 12, 8, 34, 34])
    hold_group_table = list_table("Hold buffers by offset group and port",
                                  ["paths", "into the group", "out of the group", "buffers", "area (um2)",
                                   "share (%)"], hold_group_rows)
    hold_region_table = list_table("Hold buffers by region of the L",
                                   ["region", "buffers", "area (um2)", "share (%)", "on an offset group's path"],
                                   hold_region_rows)
    text = f""".. Generated by checks/offset_table.py through make {arguments.target}. Do not edit.

{arguments.title}
{"=" * len(arguments.title)}

The memories' clock pins are arranged in offset groups. Each group hangs on its own buffer, tapped from
the clock tree at the group's intended offset from the nominal arrival of its clock, which is the mean
late arrival at the flops of that clock. This document is generated by ``checks/offset_table.py``
(``make {arguments.target}``) from the final database of run {arguments.run}, commit {arguments.commit}.
It reads ``{os.path.basename(database(source))}`` with ``{os.path.basename(setup_source)}`` at SS and
``{os.path.basename(hold_source)}`` at FF, with the functional constraints, in OpenROAD. Times are in ps.

The memories have a typical-only timing view, which the constraints derate by 10%, so the arrivals at
their clock pins and every slack below are estimates.

Offset groups
-------------

{group_table}
Achieved arrivals at SS
-----------------------

Arrivals are late rise arrivals at SS with the constraints' derates. The nominal arrivals are
{nominal_text}. Each achieved arrival must lie within {arguments.arrival_tolerance:.0f} ps of its intent,
and {len(arrival_rows) - misses} of {len(arrival_rows)} do.

{arrival_table}
Cost of each offset
-------------------

An early memory clock takes time from the paths into the memory and gives it to the paths out of it.
The table gives the worst setup slack at SS and the worst hold slack at FF of the paths into each group,
which its clock pins capture, and out of it, which they launch. The achieved offset of a group is the
mean over its pins at each corner. Every timed input of a memory is counted, and the {tied} memory inputs
without a path are tied.

{cost_table}
The next table estimates the same slacks with the group's clock pins at the nominal arrival. The capture
or launch edge of each path is moved by its pin's achieved offset at that corner and every other delay is
kept, so the estimate leaves out the buffers that hold repair would then have added. The last column
counts the timed inputs of the group whose hold would be short without the offset.

{estimate_table}
{textwrap.fill(cost_summary, 104)}

{path_table}
Hold buffers
------------

Repair names each hold buffer it inserts hold followed by a number. A buffer is on a group's paths where
it lies in the fan-in of an input that the group's pins capture or in the fan-out of an output that they
launch. It is on the port paths where it lies in the fan-out of an input port or the fan-in of an output
port. A buffer on several of these is counted in each, and {shared} are. The share is of the area of all
{len(buffers)} hold buffers ({total_area:.2f} um2), of which {on_groups} are on an offset group's paths.

{hold_group_table}
{hold_region_table}"""
    if failures:
        print("the document is not written, because the timing of a group cannot be told", file=report)
        return 1
    with open(arguments.output + ".part", "w") as handle:
        handle.write(re.sub(r"\n{3,}", "\n\n", text).rstrip() + "\n")
    os.replace(arguments.output + ".part", arguments.output)
    print(f"document written to {arguments.output}", file=report)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
