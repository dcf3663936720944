#!/usr/bin/env python3
"""Write the netlist patch that copies the fan-in cones of the changed registers.

The cones are taken from the netlist synthesized from the new RTL, from each listed
register's data pin back to registers, memories, hand-placed cells and ports, which
keep their names in the routed database. Synthesized gates are copied under new names.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
GENERATED = re.compile(r"^_\d+_$")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("cones: no module in " + path)
    body = module.group(3)
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(2).split(","):
            ports.add(name.strip())
    if re.search(r"^\s*assign\b", body, re.M) or "1'b" in body:
        sys.exit("cones: the netlist holds assignments or constants, which this patch does not copy")
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def bare(net):
    return net.lstrip("\\")


def port_name(net, ports):
    """The port that a net is, by name or by bit of a bus."""
    name = bare(net)
    base = name.split("[")[0]
    return name if base in ports or name in ports else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file with one register instance name a line")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[bare(net)] = (name, pin)

    wanted = [line.split("#")[0].strip() for line in open(args.registers)]
    wanted = [line for line in wanted if line]
    roots = []
    for register in wanted:
        found = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            sys.exit(f"cones: register {register} matches {len(found)} instances")
        roots.append(found[0])

    # Walk back from each data pin to the leaves.
    copied = {}
    order = []
    leaves = {}

    def source(net):
        net = bare(net)
        if net in drivers:
            name, pin = drivers[net]
            master = instances[name][0]
            if SEQUENTIAL.match(master) or not GENERATED.match(name):
                leaves[net] = ("leaf", name, pin)
                return
            if name not in copied:
                copied[name] = f"{args.prefix}_cell_{len(copied)}"
                order.append(name)
                for in_pin, in_net in instances[name][1].items():
                    if directions[master].get(in_pin) == "INPUT":
                        source(in_net)
            return
        port = port_name(net, ports)
        if port is None:
            sys.exit(f"cones: net {net} has no driver and is no port")
        leaves[net] = ("port", port)

    sys.setrecursionlimit(100000)
    for root in roots:
        master, pins = instances[root]
        if "D" not in pins:
            sys.exit(f"cones: register {root} has no D pin")
        source(pins["D"])

    # New nets for the copied gates' outputs.
    net_names = {}
    for name in order:
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                net_names[bare(net)] = f"{args.prefix}_net_{len(net_names)}"

    def reference(net):
        net = bare(net)
        if net in net_names:
            return ["new", net_names[net]]
        kind = leaves[net]
        return list(kind)

    with open(args.output, "w") as out:
        for name in order:
            out.write(f"cell\t{copied[name]}\t{instances[name][0]}\t{name}\n")
        for net in net_names.values():
            out.write(f"net\t{net}\n")
        for name in order:
            master, pins = instances[name]
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    out.write(f"pin\t{copied[name]}\t{pin}\tnew\t{net_names[bare(net)]}\n")
                else:
                    out.write("\t".join(["pin", copied[name], pin] + reference(net)) + "\n")
        for root in roots:
            out.write("\t".join(["root", root, "D"] + reference(instances[root][1]["D"])) + "\n")

    print(f"cones: {len(roots)} registers, {len(order)} gates copied, {len(net_names)} nets, "
          f"{len(set(l for l in leaves.values()))} leaves")


if __name__ == "__main__":
    main()
