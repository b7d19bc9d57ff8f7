#!/usr/bin/env python3
"""Parasitics of one level for the hand-off: the sign-off extraction if it was made from the
final DEF at hand, else the layout flow's own extraction with the reason."""

import argparse
import hashlib
import json
import os
import shutil
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_reason(level, report, folder, def_file):
    """Why the sign-off extraction can't be used, or None."""
    if not os.path.isfile(report):
        return f"{report} is missing: no sign-off run of {level} was kept in its own folder"
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    if def_file not in inputs:
        return f"{report} does not list {def_file} among its inputs"
    if inputs[def_file] != sha256(def_file):
        return f"the sign-off run in {folder} read another {def_file} than the one at hand"
    missing = [name for name in CORNERS.values() if not os.path.isfile(os.path.join(folder, "parasitics", name + ".spef"))]
    if missing:
        return f"{folder}/parasitics lacks {', '.join(missing)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder, build/signoff/LEVEL")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that sign-off reads")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--out", required=True, help="folder of the hand-off's parasitics")
    parser.add_argument("--notes", required=True, help="JSON file of notes for the manifest")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.startswith(args.level + "_") or name == args.level + ".spef":
            os.remove(os.path.join(args.out, name))

    notes = {}
    report = os.path.join(args.signoff, "report.json")
    reason = signoff_reason(args.level, report, args.signoff, args.def_file)
    if reason is None:
        with open(report) as handle:
            verdict = json.load(handle).get("verdict", "unknown")
        for corner, name in CORNERS.items():
            target = os.path.join(args.out, f"{args.level}_{corner}.spef")
            shutil.copyfile(os.path.join(args.signoff, "parasitics", name + ".spef"), target)
            notes[target] = (f"sign-off extraction at {name} ({args.signoff}, verdict {verdict}); "
                             "the corner's capacitance scale stands in *C_UNIT")
        print(f"{args.level}: parasitics of the sign-off extraction, three corners")
    else:
        if not os.path.isfile(args.flow_spef):
            sys.exit(f"handoff: {args.flow_spef} is missing as well: {reason}")
        target = os.path.join(args.out, f"{args.level}.spef")
        shutil.copyfile(args.flow_spef, target)
        notes[target] = (f"the layout flow's one extraction, for every corner, in place of the sign-off's "
                         f"because {reason}")
        print(f"{args.level}: parasitics of the layout flow, because {reason}")

    with open(args.notes, "w") as handle:
        json.dump(notes, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
