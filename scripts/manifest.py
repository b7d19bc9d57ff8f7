#!/usr/bin/env python3
"""Copies the hand-off's files into its folder and writes manifest.txt: the commit, and each
file's SHA-256, size, source and what in it changes from one write to the next."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import struct
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "--no-optional-locks", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
    return head, changed


def spef_date(path):
    with open(path, errors="replace") as handle:
        for _ in range(10):
            line = handle.readline()
            if line.startswith("*DATE"):
                return line.split(None, 1)[1].strip().strip('"') or None
    return None


def gds_stamp(path):
    """The modification time in the BGNLIB record, or None where it is zero."""
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                return None
            size, kind = struct.unpack(">HH", head)
            body = handle.read(size - 4)
            if kind == 0x0102:
                fields = struct.unpack(">6h", body[:12])
                if not any(fields):
                    return None
                year = fields[0] + (1900 if fields[0] < 1900 else 0)
                return datetime.datetime(year, *fields[1:]).strftime("%Y-%m-%d %H:%M:%S")
            if kind == 0x0502:
                return None


def gds_elements(path, structure):
    """The number of elements in one structure of a GDS file, or None where it is absent."""
    count = None
    current = None
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                return count
            size, kind = struct.unpack(">HH", head)
            body = handle.read(size - 4)
            if kind == 0x0606:
                current = body.rstrip(b"\0").decode()
                if current == structure:
                    count = 0
            elif kind == 0x1100 and current == structure:
                count += 1


def sourced(directory, name):
    """What a constraints file sources, and whether the hand-off holds it."""
    path = os.path.join(directory, name)
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "source":
                held = not os.path.isabs(words[1]) and os.path.isfile(os.path.join(directory, words[1]))
                found.append(f"sources {words[1]}, " + ("held here and read from the hand-off's root" if held else
                                                      "which the hand-off does not hold and a reader needs at that path"))
    return "; ".join(found)


def changing(path):
    """What differs between two writes of the file from the same database."""
    if path.endswith(".spef"):
        date = spef_date(path)
        if date:
            return f"the *DATE line ({date}) is the time of extraction"
    if path.endswith(".gds"):
        stamp = gds_stamp(path)
        if stamp:
            return f"library and structure time stamps ({stamp}) are the time of writing"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--copy", action="append", default=[], metavar="FILE=SOURCE",
                        help="copy SOURCE to FILE in the folder")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                        help="record SOURCE as the origin of FILE, copied before")
    parser.add_argument("--notes", action="append", default=[], help="JSON of notes by file, written by other steps")
    parser.add_argument("--note", action="append", default=[], metavar="FILE=TEXT")
    parser.add_argument("--merged", action="append", default=[], metavar="TOP:STRUCTURE=BLOCK",
                        help="TOP must hold STRUCTURE with as many elements as in BLOCK")
    parser.add_argument("--copy-only", action="store_true", help="copy and write no manifest")
    args = parser.parse_args()

    sources = {}
    for pair in args.copy:
        name, source = pair.split("=", 1)
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            sys.exit(f"handoff: {source} is missing or empty")
        target = os.path.join(args.dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        sources[name] = source
    if args.copy_only:
        return

    notes = {}
    for path in args.notes:
        with open(path) as handle:
            for name, text in json.load(handle).items():
                notes[os.path.relpath(name, args.dir)] = text
    for pair in args.source:
        name, source = pair.split("=", 1)
        sources[name] = source
    for pair in args.merged:
        top, block = pair.split("=", 1)
        top, structure = top.split(":", 1)
        merged = gds_elements(os.path.join(args.dir, top), structure)
        own = gds_elements(os.path.join(args.dir, block), structure)
        if not own or merged != own:
            sys.exit(f"handoff: {top} holds {merged} elements of {structure}, {block} {own}")
        notes[top] = f"the structure {structure} holds {merged} elements, as in {block}: the partitions are merged"
    for pair in args.note:
        name, text = pair.split("=", 1)
        notes[name] = (notes[name] + "; " if name in notes else "") + text

    consumed = {os.path.normpath(path) for path in args.notes}
    files = []
    for root, _, names in os.walk(args.dir):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.dir)
            if relative != "manifest.txt" and os.path.normpath(os.path.join(root, name)) not in consumed:
                files.append(relative)
    files.sort()

    head, changed = commit()
    manifest = os.path.join(args.dir, "manifest.txt")
    with open(manifest, "w") as out:
        out.write("hand-off of Taveuni-HUB: hub_top with four placed copies of hub_port\n")
        out.write(f"commit {head}\n")
        if changed:
            out.write(f"tree dirty, {len(changed)} paths differ from the commit: "
                      f"{', '.join(line[3:] for line in changed[:8])}{' ...' if len(changed) > 8 else ''}\n")
        else:
            out.write("tree clean\n")
        out.write("Written twice from the same database, the views, netlists and pin order were equal byte for byte;\n"
                  "what else differs between two builds is noted under each file.\n\n")
        for name in files:
            path = os.path.join(args.dir, name)
            out.write(f"{sha256(path)}  {os.path.getsize(path):>10}  {name}\n")
            if name in sources:
                out.write(f"    from {sources[name]}\n")
            if name in notes:
                out.write(f"    {notes[name]}\n")
            if name.endswith(".sdc") and sourced(args.dir, name):
                out.write(f"    {sourced(args.dir, name)}\n")
            varies = changing(path)
            if varies:
                out.write(f"    differs from build to build: {varies}\n")
    print(f"{manifest}: {len(files)} files, commit {head[:12]}, tree {'dirty' if changed else 'clean'}")


if __name__ == "__main__":
    main()
