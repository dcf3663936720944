#!/usr/bin/env python3
"""Compare the endpoint slacks of the base and of release 1.1, mode by mode and corner by corner."""
import argparse
import csv
import os
import sys


def read(path):
    if not os.path.exists(path):
        sys.exit(f"compare_paths: missing {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    # Port paths are left out: sign-off times them against its port budgets, which this
    # timing does not apply.
    return {row["endpoint"]: row for row in rows if "/" in row["endpoint"] and "/" in row["startpoint"]}


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--loss", type=float, default=5.0)
parser.add_argument("--base-spef", required=True)
parser.add_argument("--release-spef", required=True)
parser.add_argument("--release-def", required=True)
parser.add_argument("--prefix", default="eco11_")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def net_caps(path):
    """Total capacitance of each net, in fF, from a SPEF file."""
    names = {}
    caps = {}
    for line in open(path):
        if line.startswith("*D_NET"):
            words = line.split()
            caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * 1000.0
        elif line.startswith("*"):
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    return caps


def patch_loads(path, prefix):
    """Nets of the base that gained a pin of a copied gate or tap."""
    loaded = set()
    section = False
    net = None
    for line in open(path):
        if line.startswith("NETS"):
            section = True
            continue
        if section and line.startswith("END NETS"):
            break
        if section:
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            if f"( {prefix}" in line and not net.startswith(prefix):
                loaded.add(net)
    return loaded


base_caps = net_caps(args.base_spef)
release_caps = net_caps(args.release_spef)
loaded = patch_loads(args.release_def, args.prefix)

lines = []
losses = []
for mode in ("func", "shift"):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        base = read(f"{args.folder}/base.{mode}.{corner}.tsv")
        release = read(f"{args.folder}/release.{mode}.{corner}.tsv")
        clocks = sorted({row["clock"] for row in base.values()} | {row["clock"] for row in release.values()})
        for clock in clocks:
            worst = []
            for rows in (base, release):
                chosen = [row for row in rows.values() if row["clock"] == clock]
                worst.append(min(chosen, key=lambda row: float(row["slack_ps"])) if chosen else None)
            cells = []
            for row in worst:
                cells.append(f"{float(row['slack_ps']):+.1f} {row['startpoint']} -> {row['endpoint']}" if row else "none")
            lines.append(f"{mode:5} {corner} {check:5} {clock:8} before {cells[0]}")
            lines.append(f"{'':5} {'':2} {'':5} {'':8} after  {cells[1]}")
        for endpoint, row in base.items():
            after = release.get(endpoint)
            before_slack = float(row["slack_ps"])
            if after is None:
                continue
            lost = before_slack - float(after["slack_ps"])
            if lost > args.loss:
                growth = sorted(((release_caps.get(net, 0.0) - base_caps.get(net, 0.0), net)
                                 for net in after["nets"].split()), reverse=True)
                grown, net = growth[0] if growth else (0.0, "")
                if grown < 0.1:
                    cause = "no net of the data path grew by 0.1 fF (the capture clock path is not traced)"
                elif net in loaded:
                    cause = f"net {net} takes a new load of the patch, +{grown:.1f} fF"
                else:
                    cause = f"net {net} routed again, +{grown:.1f} fF"
                losses.append((mode, corner, check, endpoint, before_slack, float(after["slack_ps"]), cause))
        lines.append(f"{mode:5} {corner} {check:5} endpoints within the bound: before {len(base)}, after {len(release)}")

lines.append(f"endpoints of release 1.0 that lost more than {args.loss} ps: {len(losses)}")

# Grouped by cause: the net on the path whose capacitance grew the most, from the
# extracted parasitics of both layouts, and whether the patch hangs a pin on it.
groups = {}
for mode, corner, check, endpoint, before_slack, after_slack, cause in losses:
    groups.setdefault(cause, []).append((before_slack - after_slack, after_slack, mode, corner, check, endpoint))
kinds = {}
for cause, items in groups.items():
    kind = "load" if "new load" in cause else "routed" if "routed again" in cause else "other"
    kinds[kind] = kinds.get(kind, 0) + len(items)
lines.append("by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
lines.append("cause, endpoints, largest loss, worst slack after, its endpoint")
for cause, items in sorted(groups.items(), key=lambda item: -len(item[1])):
    largest = max(items)
    worst = min(items, key=lambda item: item[1])
    lines.append(f"  {cause}; {len(items)}; {largest[0]:.1f} ps; {worst[1]:+.1f} ps "
                 f"({worst[2]} {worst[3]} {worst[4]}) {worst[5]}")
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
