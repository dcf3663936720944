#!/usr/bin/env python3
"""Write a design file whose sources name the release's copy, from the project's root.

With --limits, the clocks take the periods of that limits file, and every bench run is
given the period of each clock after the first as +PORT_period_ns (sign-off adds the
first clock's as +period_ns). --flow-config and --sdc give a derivative's layout settings
and constraints in place of the design's.
"""
import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--limits", help="limits file whose functional clocks set the periods")
parser.add_argument("--flow-config", help="layout settings of a derivative, in place of the design's")
parser.add_argument("--sdc", nargs="+", help="constraints of a derivative, in place of the design's")
args = parser.parse_args()

folder = args.folder.rstrip("/")
design = json.load(sys.stdin)


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
if design.get("model"):
    design["model"] = moved(design["model"])

# CLOCK PERIODS
if args.limits:
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"]
               if "func" in clock.get("modes", ["func"])}
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"clock {clock['port']} has no functional period in {args.limits}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    settings = " ".join(f"+{clock['port']}_period_ns={clock['period_ns']}" for clock in design["clocks"][1:])
    bench["plusargs"] = [f"{entry} {settings}" for entry in bench["plusargs"]]

# LAYOUT
if args.flow_config:
    design["flow"]["config"] = args.flow_config
if args.sdc:
    design["flow"]["sdc"] = args.sdc

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
