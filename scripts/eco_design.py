#!/usr/bin/env python3
"""Writes the ECO level's design description from the base level's, with every RTL, bench and test
file taken from the patched copy that make eco-src builds.

usage: eco_design.py BASE.json SOURCE_DIR OUT.json
"""
import json
import sys

base, source, out = sys.argv[1:4]
design = json.load(open(base))


def moved(path):
    for folder in ("rtl/", "tb/", "tests/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"].get("data", [])]
# the bench then reads its case files from the copy, since it runs from the project's root
design["bench"]["defines"] = design["bench"].get("defines", []) + ["ECO_SOURCE_CASES"]
with open(out, "w") as channel:
    json.dump(design, channel, indent=1)
    channel.write("\n")
