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
parser.add_argument("--patch-report", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

loaded = set()
with open(args.patch_report) as report:
    for line in report:
        words = line.split()
        if len(words) == 2 and words[0] == "loaded":
            loaded.add(words[1].replace("\\", ""))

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
                losses.append((mode, corner, check, endpoint, before_slack, float(after["slack_ps"]), after["startpoint"]))
        lines.append(f"{mode:5} {corner} {check:5} endpoints within the bound: before {len(base)}, after {len(release)}")

lines.append(f"endpoints of release 1.0 that lost more than {args.loss} ps: {len(losses)}")

# Grouped by the register or port that starts the worst path. A start whose output the
# patch loads explains the loss at its first stage; any other start's paths cross nets
# that the router moved.
groups = {}
for mode, corner, check, endpoint, before_slack, after_slack, start in losses:
    instance = start.rsplit("/", 1)[0]
    cause = "output loaded by the patch" if instance in loaded else "path not loaded at its start"
    groups.setdefault((start, cause), []).append((before_slack - after_slack, after_slack, mode, corner, check, endpoint))
lines.append("start, cause, endpoints, largest loss, worst slack after, its endpoint")
for (start, cause), items in sorted(groups.items(), key=lambda item: -len(item[1])):
    largest = max(items)
    worst = min(items, key=lambda item: item[1])
    lines.append(f"  {start}  {cause}  {len(items)}  {largest[0]:.1f} ps  {worst[1]:+.1f} ps "
                 f"({worst[2]} {worst[3]} {worst[4]}) {worst[5]}")
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
