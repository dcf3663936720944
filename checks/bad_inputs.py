#!/usr/bin/env python3
import re
import sys


def components_and_nets(lines):
    section = None
    for line in lines:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES"):
            section = word
        elif word == "END":
            section = None
        yield section, line


def rename_buffers(lines):
    names = {}
    output = []
    for section, line in components_and_nets(lines):
        match = re.match(r"(\s*- )(\S+)( (BUF|INV|HB)\S+)", line)
        if section == "COMPONENTS" and match:
            names[match.group(2)] = f"hold{900000 + len(names)}"
            line = match.group(1) + names[match.group(2)] + line[match.end(2):]
        elif section == "NETS":
            line = re.sub(r"\( (\S+) ", lambda m: f"( {names.get(m.group(1), m.group(1))} ", line)
        output.append(line)
    if not names:
        sys.exit("no buffers to rename")
    return output


def all_slvt(lines):
    output = []
    for section, line in components_and_nets(lines):
        if section == "COMPONENTS":
            line = re.sub(r"(_ASAP7_75t_)(L|R)\b", r"\1SL", line)
        output.append(line)
    return output


def soft_notch(lines):
    output = []
    for section, line in components_and_nets(lines):
        if section == "BLOCKAGES":
            line = line.replace("- PLACEMENT RECT", "- PLACEMENT + SOFT RECT")
        output.append(line)
    return output


def open_scan_enable(lines):
    for number, line in enumerate(lines):
        if re.match(r"\s*SDFH\S+ ", line):
            for follow in range(number, number + 8):
                if ".SE(" in lines[follow]:
                    lines[follow] = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", lines[follow])
                    return lines
    sys.exit("no scan flop found")


# The scan input of one flop in the middle of the netlist is tied low, which cuts its chain.
def cut_chain(lines):
    flops = [number for number, line in enumerate(lines) if re.match(r"\s*SDFH\S+ ", line)]
    if not flops:
        sys.exit("no scan flop found")
    start = flops[len(flops) // 2]
    for follow in range(start, start + 8):
        if ".SI(" in lines[follow]:
            lines[follow] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[follow])
            return lines
    sys.exit("no scan input found")


EDITS = {"rename-buffers": rename_buffers, "all-slvt": all_slvt, "soft-notch": soft_notch,
         "open-scan-enable": open_scan_enable, "cut-chain": cut_chain}

if __name__ == "__main__":
    edit, source, target = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)
    with open(target, "w") as handle:
        handle.writelines(EDITS[edit](lines))
