#!/usr/bin/env python3
"""Sign-off's power of the final layout summed by unit and by kind, as reStructuredText tables."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE_MW = 0.0005

# CELL FAMILIES
# Master names of the kit end in the Vt flavour. A master of no family here stops the
# run, so a new kind of cell is never counted as logic by default.
FLAVOUR = r"_ASAP7_75t_(?:R|L|SL)$"
SEQUENTIAL = re.compile(r"^(?:SDF|DFF|DHL|DLL|ASYNC_DFF)\w*" + FLAVOUR)
CLOCK_GATE = re.compile(r"^ICG\w*" + FLAVOUR)
TIE = re.compile(r"^TIE(?:HI|LO)\w*" + FLAVOUR)
PHYSICAL = re.compile(r"^(?:FILLER|DECAP|TAPCELL)\w*" + FLAVOUR)
COMBINATIONAL = re.compile(
    r"^(?:A2O1A1I|A2O1A1O1I|AND[2-5]|AO\d+|AOI\d+|BUF|CKINVDC|FA|HA|HB\d|INV|MAJ|MAJI|NAND[2-5]|NOR[2-5]"
    r"|O2A1O1I|OA\d+|OAI\d+|OR[2-5]|XNOR2|XOR2)(?:x\w+|xp\w+)" + FLAVOUR)

# INSTANCE NAMES OF THE FLOW
# Synthesis keeps the hierarchy in the names of registers, memories and instantiated
# cells, and numbers the rest (_123_). Timing repair rebuilds some of that logic as
# remapN. The layout's own insertions are named by the step that made them.
SYNTHESIZED = re.compile(r"^(?:_\d+_|remap\d+)$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(?:rebuffer|load_slew|wire)\d+$")
PORT = re.compile(r"^(?:input\d+|output\d+|scan_(?:in_\d+_buffer|out_\d+_port|en_port|en_buffer|mode_driver|mode_mclk_bypass)\d+)$")
SPARE = re.compile(r"^spare_\d+_\w+$")
EDGE = re.compile(r"^(?:FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")

KINDS = [
    ("memory", "memories (instance power)"),
    ("stated", "stated memory power"),
    ("tree", "clock tree buffers"),
    ("gate", "clock gates (ICG)"),
    ("flop", "flops"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("port", "port and scan-control buffers"),
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("physical", "fill, decap, taps and end caps"),
]
FLOW_ROWS = ["tree", "hold", "repair", "port", "spare", "tie", "physical"]


def fail(message):
    print(f"power table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}: header {header} is not {TABLE_HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6: {line.rstrip()!r}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power field is not a number: {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total {total} is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    return directions, blocks


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", text):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                fail(f"{path}: unparsed {section} statement {' '.join(words)[:80]!r}")
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                components[name] = words[2]
            else:
                # Routing follows the first '+' and holds points in parentheses too.
                connections, _, options = " ".join(words).partition(" + ")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                usage = re.search(r"\bUSE (\w+)", options)
                nets[name] = ([(instance.replace("\\", ""), pin) for instance, pin in pins],
                              usage.group(1) if usage else "SIGNAL")
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    return components, nets


def read_liberty_energies(path):
    """Energy of each input pin and bus per transition, in pJ, which are clocks and which are buses."""
    cell = None
    pins = {}
    clocks = set()
    buses = set()
    stack = []
    pin = None
    group_values = []
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]+);|values\s*\(([^)]*)\)", text):
        opened, argument, key, value, values = match.groups()
        if opened:
            stack.append(opened)
            if opened == "cell":
                cell = argument.strip().strip('"')
            elif opened in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 1:
                pin = argument.strip().strip('"')
                if opened == "bus":
                    buses.add(pin)
            elif opened == "internal_power":
                group_values = []
        elif match.group(0) == "}":
            closed = stack.pop() if stack else None
            if closed == "internal_power" and pin is not None:
                energies = {float(number) for number in group_values}
                if len(energies) != 1:
                    fail(f"{path}: pin {pin}: internal energy depends on slew or edge ({sorted(energies)})")
                pins.setdefault(pin, set()).update(energies)
            elif closed in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
        elif key == "clock" and value.strip() == "true" and pin is not None:
            clocks.add(pin)
        elif values is not None and stack and stack[-1] in ("rise_power", "fall_power"):
            group_values += re.findall(r"[-+0-9.eE]+", values)
    if cell is None:
        fail(f"{path}: no cell")
    energy = {}
    for name, energies in pins.items():
        if len(energies) != 1:
            fail(f"{path}: pin {name}: internal energy depends on the state ({sorted(energies)})")
        energy[name] = energies.pop()
    missing = clocks - set(energy)
    if missing:
        fail(f"{path}: clock pins without internal power: {sorted(missing)}")
    return cell, energy, clocks, buses


def read_activity(path, prefixes):
    """Transition density, per second, of the memories' pins."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed activity line {line.rstrip()[:100]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if "." not in name or name.rsplit(".", 1)[0] in prefixes or name in ("mclk", "fclk", "rclk"):
                density[name] = float(match.group(2))
    return density


def stated_power(config_path):
    """power.macro_mw of the configuration and the files that it includes."""
    stated = {}
    pending = [Path(config_path)]
    root = Path(config_path).resolve().parent.parent
    while pending:
        path = pending.pop()
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            if master in stated and stated[master] != value:
                fail(f"{path}: macro_mw.{master} given twice")
            stated[master] = value
        included = config.get("include", [])
        pending += [root / name for name in ([included] if isinstance(included, str) else included)]
    return stated


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def classify(name, master, blocks, drives_clock):
    if master in blocks:
        return "memory"
    if CLOCK_GATE.match(master):
        return "gate"
    if EDGE.match(name) or PHYSICAL.match(master):
        if not PHYSICAL.match(master):
            fail(f"{name}: named as fill or tap but is a {master}")
        return "physical"
    if SPARE.match(name):
        return "spare"
    if drives_clock:
        if not COMBINATIONAL.match(master) or not re.match(r"^(BUF|INV|CKINV)", master):
            fail(f"{name}: a {master} drives a clock net but is no buffer, inverter or clock gate")
        return "tree"
    if TIE.match(master):
        return "tie"
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if PORT.match(name):
        return "port"
    if SEQUENTIAL.match(master):
        if unit_of(name) is None:
            fail(f"{name}: a flop outside every unit")
        return "flop"
    if COMBINATIONAL.match(master) and (SYNTHESIZED.match(name) or unit_of(name)):
        return "logic"
    fail(f"unclassified cell {name} ({master})")


def logic_units(components, nets, directions, kind_of):
    """Unit of each numbered logic cell, from the named cells that its cones reach.

    A cell takes the unit of the registers, memories and named cells that its output
    reaches through other numbered logic and the layout's buffers. Where that is more
    than one unit, the unit that its inputs also come from, or else the only unit that
    they come from. Logic that still sits between units gets its own row."""
    transparent = {name for name, kind in kind_of.items()
                   if (kind == "logic" and SYNTHESIZED.match(name)) or kind in ("hold", "repair")}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for pins, usage in nets.values():
        if usage == "CLOCK":
            continue
        outputs = []
        inputs = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction = directions.get(components[instance], {}).get(pin)
            if direction is None:
                fail(f"no direction for pin {pin} of {components[instance]} ({instance})")
            (outputs if direction == "OUTPUT" else inputs).append(instance)
        for driver in outputs:
            loads[driver] += inputs
        for load in inputs:
            drivers[load] += outputs

    def reach(start, graph, memo):
        stack = [start]
        entered = set()
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            if name not in entered:
                entered.add(name)
                stack += [other for other in graph[name] if other in transparent and other not in memo
                          and other not in entered]
                continue
            units = set()
            for other in graph[name]:
                if other in transparent:
                    units |= memo.get(other, set())
                elif unit_of(other) and kind_of.get(other) not in FLOW_ROWS:
                    units.add(unit_of(other))
            memo[name] = frozenset(units)
            stack.pop()
        return memo[start]

    forward = {}
    backward = {}
    units = {}
    for name in transparent:
        if kind_of[name] != "logic":
            continue
        ahead = reach(name, loads, forward)
        if len(ahead) == 1:
            units[name] = next(iter(ahead))
            continue
        behind = reach(name, drivers, backward)
        both = ahead & behind
        if len(both) == 1:
            units[name] = next(iter(both))
        elif len(behind) == 1:
            units[name] = next(iter(behind))
        else:
            units[name] = None
    return units


def table(headings, rows, title_width=44):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    widths[0] = max(widths[0], title_width)
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def mw(value):
    return f"{value * 1e3:.3f}" if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="folder of a sign-off run with the power check")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the run judged")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEF files")
    parser.add_argument("--run", required=True, help="name of the run, for the tables' captions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    signoff = Path(args.signoff_dir)
    report = json.loads((signoff / "report.json").read_text())
    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") != "pass":
        fail(f"{signoff}/report.json: the power check is {power_check.get('status', 'missing')}")
    figures = report["figures"]
    instances = read_instances(signoff / "power" / "instances.tsv")
    components, nets = read_def(args.def_file)
    directions, blocks = read_lef_directions(args.lef)
    stated = stated_power(args.config)

    # SAME CELLS IN THE TABLE AND THE LAYOUT
    if set(instances) != set(components):
        only_table = sorted(set(instances) - set(components))[:3]
        only_layout = sorted(set(components) - set(instances))[:3]
        fail(f"the table and {args.def_file} differ: only in the table {only_table}, only in the layout {only_layout}")
    for name, (cell, *_) in instances.items():
        if components[name] != cell:
            fail(f"{name}: {cell} in the table, {components[name]} in the layout")
        if cell not in directions:
            fail(f"{name}: {cell} is in no LEF file given")

    # KIND OF EACH INSTANCE
    clock_drivers = set()
    for pins, usage in nets.values():
        if usage == "CLOCK":
            clock_drivers |= {instance for instance, pin in pins
                              if instance != "PIN" and directions[components[instance]].get(pin) == "OUTPUT"}
    kind_of = {name: classify(name, cell, blocks, name in clock_drivers) for name, (cell, *_) in instances.items()}
    units = logic_units(components, nets, directions, kind_of)

    # MEMORY PINS
    # The memory model charges its clock pins on every edge, so their share of a memory's
    # internal power is each pin's energy times its edge rate in the workload. The timer
    # charges the single-bit inputs the same way and no bus bit, although the Liberty
    # gives the buses an energy too, so a memory's internal power must come out as its
    # clock and single-bit pins. The buses' energy is shown apart and is in no sum.
    libraries = {}
    for path in sorted((signoff / "power").glob("macro*.lib")):
        cell, energy, clocks, buses = read_liberty_energies(path)
        libraries[cell] = (energy, clocks, buses)
    memories = sorted(name for name, kind in kind_of.items() if kind == "memory")
    density = read_activity(signoff / "activity" / "activity.tcl", set(memories))
    clock_rates = {clock: density[clock] for clock in ("mclk", "fclk", "rclk") if clock in density}
    memory_rows = []
    clock_pin_power = {}
    bus_power = 0.0
    for name in memories:
        cell = components[name]
        if cell not in libraries:
            fail(f"{name}: no Liberty of {cell} in {signoff}/power")
        if cell not in stated:
            fail(f"{name}: no power.macro_mw for {cell} in {args.config}")
        energy, clocks, buses = libraries[cell]
        pin_power = 0.0
        single_bit_power = 0.0
        for pin in sorted(energy):
            if pin in buses:
                bits = [key for key in density if re.fullmatch(re.escape(f"{name}.{pin}") + r"\[\d+\]", key)]
                if not bits:
                    fail(f"no activity of bus {name}.{pin}")
                bus_power += sum(energy[pin] * 1e-12 * density[key] for key in bits)
                continue
            key = f"{name}.{pin}"
            if key not in density:
                fail(f"no activity of {key}")
            watts = energy[pin] * 1e-12 * density[key]
            if pin not in clocks:
                single_bit_power += watts
                continue
            clock = next((clock for clock, rate in clock_rates.items()
                          if abs(rate - density[key]) <= 1e-3 * rate), "gated or other")
            memory_rows.append((name, pin, clock, density[key], watts))
            pin_power += watts
        internal = instances[name][1]
        if abs(pin_power + single_bit_power - internal) > 1e-5 * internal:
            fail(f"{name}: clock and single-bit pins give {(pin_power + single_bit_power) * 1e3:.4f} mW, "
                 f"sign-off's internal power is {internal * 1e3:.4f} mW")
        clock_pin_power[name] = pin_power

    # SUMS
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    cells_of_unit = defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kind_of[name]
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind in FLOW_ROWS:
            row = kind
        elif kind == "logic" and SYNTHESIZED.match(name):
            row = units[name] or "between"
        else:
            row = unit_of(name)
        if row is None:
            fail(f"{name} ({cell}) is in no unit")
        cells_of_unit[row] += 1
        by_unit[row][kind] += total
        if kind == "memory":
            by_unit[row]["stated"] += stated[cell] * 1e-3
    stated_total = sum(stated[components[name]] for name in memories) * 1e-3
    by_kind["stated"] = [0, 0.0, 0.0, 0.0, stated_total]

    # AGREEMENT WITH SIGN-OFF'S FIGURES
    table_sum = sum(row[4] for row in instances.values())
    checks = [
        ("power_mw", (table_sum + stated_total) * 1e3),
        ("internal_power_mw", sum(row[1] for row in instances.values()) * 1e3),
        ("switching_power_mw", sum(row[2] for row in instances.values()) * 1e3),
        ("leakage_power_mw", sum(row[3] for row in instances.values()) * 1e3),
    ]
    # Sign-off's groups: a memory is macro power with the stated power added, a cell that
    # drives a clock net is clock power, and a register is sequential.
    group_sum = defaultdict(float)
    group_sum["macro"] = stated_total * 1e3
    for name, (cell, *_, power) in instances.items():
        if kind_of[name] == "memory":
            group = "macro"
        elif name in clock_drivers:
            group = "clock"
        elif SEQUENTIAL.match(cell):
            group = "sequential"
        else:
            group = "combinational"
        group_sum[group] += power * 1e3
    checks += [(f"{group}_power_mw", group_sum[group]) for group in ("clock", "sequential", "combinational", "macro")]
    for figure, value in checks:
        if figure not in figures:
            fail(f"{signoff}/report.json has no figure {figure}")
        if abs(figures[figure] - value) > SUM_TOLERANCE_MW:
            fail(f"{figure}: the tables give {value:.4f} mW, sign-off {figures[figure]:.4f} mW")

    # TABLES
    total = table_sum + stated_total
    lines = [f"Power by kind, run {args.run} (mW)", ""]
    rows = []
    for kind, title in KINDS:
        cells, internal, switching, leakage, power = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        if kind == "stated":
            rows.append([title, "", "", "", "", mw(power), f"{100 * power / total:.1f}"])
            continue
        rows.append([title, cells, mw(internal), mw(switching), mw(leakage), mw(power), f"{100 * power / total:.1f}"])
        if kind == "memory":
            pins = sum(clock_pin_power.values())
            rows.append(["of which clock pins", "", mw(pins), "", "", mw(pins), f"{100 * pins / total:.1f}"])
    rows.append(["total", len(instances), mw(figures["internal_power_mw"] * 1e-3),
                 mw(figures["switching_power_mw"] * 1e-3), mw(figures["leakage_power_mw"] * 1e-3), mw(total), "100.0"])
    lines += table(["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows) + [""]

    lines += [f"Memory clock pins, run {args.run}", ""]
    rows = []
    groups = defaultdict(lambda: [0, 0.0, set()])
    for name, pin, clock, rate, watts in memory_rows:
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[(group, pin, clock)][0] += 1
        groups[(group, pin, clock)][1] += watts
        groups[(group, pin, clock)][2].add(rate)
    for (group, pin, clock), (count, watts, rates) in sorted(groups.items()):
        rate = sum(rates) / len(rates)
        rows.append([f"{group}.{pin}", clock, count, f"{rate / 2e6:.1f}", mw(watts / count), mw(watts)])
    rows.append(["total", "", len(memory_rows), "", "", mw(sum(row[4] for row in memory_rows))])
    lines += table(["pin", "clock", "pins", "MHz", "each", "total"], rows)
    lines += ["", f"The memories' address and data buses, at their Liberty energy and activity, would add "
              f"{bus_power * 1e3:.3f} mW, which sign-off does not charge.", ""]

    lines += [f"Power by unit, run {args.run} (mW)", ""]
    rows = []
    flow_titles = dict(KINDS)
    order = sorted(row for row in by_unit if row not in FLOW_ROWS and row != "between")
    order += ["between"] * ("between" in by_unit) + [row for row in FLOW_ROWS if row in by_unit]
    for row in order:
        sums = by_unit[row]
        title = flow_titles[row] if row in FLOW_ROWS else "logic between units" if row == "between" else row
        memory = sums["memory"] + sums["stated"]
        unit_total = sum(sums.values())
        rows.append([title, cells_of_unit[row], mw(memory), mw(sums["flop"]), mw(sums["gate"]),
                     mw(sums["logic"]), mw(unit_total - memory - sums["flop"] - sums["gate"] - sums["logic"]),
                     mw(unit_total)])
    rows.append(["total", len(instances), "", "", "", "", "", mw(total)])
    lines += table(["unit", "cells", "memories", "flops", "gates", "logic", "flow cells", "total"], rows)

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power table: {len(instances)} instances in {len(KINDS) - 1} kinds, "
          f"sum {total * 1e3:.3f} mW against sign-off's {figures['power_mw']:.3f} mW: PASS")


if __name__ == "__main__":
    main()
