#!/usr/bin/env python3
"""Write a design file whose sources name the release's copy, from the project's root."""
import json
import sys

folder = sys.argv[1].rstrip("/")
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
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
