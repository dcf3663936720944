#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# Escaped names run to the next blank, so a statement is cut at ';' only outside them.
def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    current = []
    escaped = False
    for character in text:
        if escaped and character.isspace():
            escaped = False
        elif character == "\\" and not escaped:
            escaped = True
        if character == ";" and not escaped:
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise Unreadable(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "(", ")") or statement.startswith("("):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Unreadable(f"cannot read {statement[:80]!r}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"cannot read {statement[:80]!r}")
        master, name, connections = match.groups()
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in pin_pattern.findall(connections)})
    if not instances:
        raise Unreadable(f"{path} has no instances in {top}")
    return instances, aliases


class Nets:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases.items():
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(self.find(net), []).append((name, master, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def of(self, net):
        return self.loads.get(self.find(net), [])


# From one net, follows buffers and inverters to the scan inputs and the scan output
# that it reaches, with the number of inversions on the way.
def next_stops(nets, instances, net, scan_out):
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if nets.find(net) in seen:
            continue
        seen.add(nets.find(net))
        if nets.find(net) == nets.find(scan_out):
            stops.append(("port", scan_out, inversions))
        for name, master, pin in nets.of(net):
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = instances[name][1].get("Y")
                if output:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return stops


def trace(nets, instances, index, flop_count):
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    flops = []
    inversions = 0
    net = scan_in
    visited = set()
    while True:
        stops = next_stops(nets, instances, net, scan_out)
        if len(stops) != 1:
            where = flops[-1] if flops else scan_in
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            raise Unreadable(f"after {len(flops)} flops ({where}) reaches {found}, not exactly one stop")
        kind, name, steps = stops[0]
        inversions += steps
        if kind == "port":
            return flops, inversions % 2
        if name in visited or len(flops) > flop_count:
            raise Unreadable(f"loops at {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = instances[name][1].get("QN")
        if not net:
            raise Unreadable(f"scan flop {name} has no QN connection")


def read_chain_file(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not lines or lines[0][:5] != ["chain", "domain", "length", "first", "last"]:
        raise Unreadable(f"{path} has no chain header")
    for fields in lines[1:]:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Unreadable(f"{path} has an unreadable row {fields}")
        rows[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                "first": plain(fields[3]), "last": plain(fields[4])}
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-file")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--spares", help="spare list whose scan flops stay off the chains with SI and SE tied")
    arguments = parser.parse_args()

    report = open(os.environ["REPORT"], "w") if "REPORT" in os.environ else sys.stdout
    failures = 0

    def item(text, passed):
        nonlocal failures
        failures += not passed
        print(f"{text}  {'PASS' if passed else 'FAIL'}", file=report, flush=True)

    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError, Unreadable) as error:
        item(f"cannot read the netlist: {error}", False)
        return 2
    nets = Nets(instances, aliases)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    print(f"read {arguments.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops", file=report)

    # TRACE EACH CHAIN
    chained = set()
    plusargs = []
    traced = {}
    for index in range(arguments.chains):
        try:
            flops, parity = trace(nets, instances, index, len(scan_flops))
        except Unreadable as error:
            item(f"chain {index}: {error}", False)
            continue
        traced[index] = flops
        chained.update(flops)
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={parity}"]
        item(f"chain {index}: {len(flops)} flops from {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}, "
             f"{'inverting' if parity else 'not inverting'}", bool(flops))

    # SPARE SCAN FLOPS
    # A spare scan flop stays off the chains until a metal-only change uses it, with its
    # scan input and enable on the tie of its group.
    spares = set()
    if arguments.spares:
        try:
            with open(arguments.spares) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
            if not rows or rows[0][:3] != ["group", "instance", "cell"]:
                raise Unreadable(f"{arguments.spares} has no spare header")
            listed = {plain(row[1]) for row in rows[1:]}
        except (OSError, IndexError, Unreadable) as error:
            item(f"cannot read the spare list: {error}", False)
            listed = set()
        spares = listed & scan_flops
        ties = {nets.find(pins.get("L", "")) for name, (master, pins) in instances.items()
                if name in listed and master.startswith("TIELO")}
        loose = sorted(name for name in spares
                       if not {nets.find(instances[name][1].get(pin, "")) for pin in ("SI", "SE")} <= ties)
        item(f"spare scan flops off the chains: {len(spares)}, SI and SE on a spare tie"
             + (f" ({len(loose)} not: {' '.join(loose[:4])})" if loose else ""), not loose)

    # FLOPS OUTSIDE THE CHAINS
    outside = sorted(scan_flops - chained - spares)
    item(f"scan flops on no chain: {len(outside)}" + "".join(f", {name}" for name in outside[:5]), not outside)
    others = sorted(name for name, (master, _) in instances.items()
                    if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master))
    print(f"non-scan flops and latches, not judged here: {len(others)}" + "".join(f", {name}" for name in others[:8]),
          file=report)

    # AGAINST THE FLOW'S CHAIN LIST
    if arguments.chain_file and os.path.exists(arguments.chain_file):
        try:
            rows = read_chain_file(arguments.chain_file)
        except (OSError, Unreadable) as error:
            item(f"cannot read {arguments.chain_file}: {error}", False)
            rows = {}
        for index, flops in traced.items():
            row = rows.get(index)
            agrees = bool(row) and (row["length"], row["first"], row["last"]) == (len(flops), flops[0], flops[-1])
            item(f"chain {index} against {arguments.chain_file}: "
                 + (f"{row['domain']}, {row['length']} flops from {row['first']} to {row['last']}" if row
                    else "no row"), agrees)
    else:
        print(f"no chain list at {arguments.chain_file}, so the chains stand on the netlist trace alone", file=report)

    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
