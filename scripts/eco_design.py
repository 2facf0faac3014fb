#!/usr/bin/env python3
"""design.json of the patched copy for sign-off, which reads its paths from the repository's root."""
import json
import os
import sys

source, target = sys.argv[1:]
with open(os.path.join(source, "design.json")) as given:
    design = json.load(given)


def moved(path):
    if not os.path.exists(os.path.join(source, path)):
        sys.exit(f"eco_design: {path} is not in {source}")
    return os.path.join(source, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(target, "w") as written:
    json.dump(design, written, indent=2)
    written.write("\n")
