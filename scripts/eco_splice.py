#!/usr/bin/env python3
"""Splices the wiring of the touched nets, routed in the scratch session, into the patched DEF.

usage: eco_splice.py --patched PATCHED.def --routed SCRATCH.def --touched NETS.txt --out OUT.def
"""
import argparse
import re
import sys


def net_entries(lines):
    """Line spans of each entry in the NETS section, by net name."""
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = open(args.touched).read().split()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replace = {}
    for name in touched:
        # the DEF writer escapes a name's brackets
        escaped = [candidate for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)) if candidate in patched_entries]
        key = escaped[0] if escaped else None
        if key is None or key not in routed_entries:
            sys.exit(f"eco_splice: net {name} is not in both DEFs")
        first, last = routed_entries[key]
        replace[patched_entries[key][0]] = (patched_entries[key][1], routed[first:last])
    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            end, text = replace[index]
            out.extend(text)
            index = end
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("".join(out))
    print(f"eco_splice: wiring of {len(replace)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
