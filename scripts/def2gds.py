#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's layer map and puts each cell's own layout in place of its LEF view."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since a technology file would count them from the DEF's folder
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells that the DEF places from a LEF, each replaced once by its own layout; cells that the
    # copies bring along are left alone, since macros from different layouts share child names
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(placed - replaced):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            replaced.add(name)

    # every placed cell needs a layout, and the merged file one top cell
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in placed - replaced if not (allow and allow.fullmatch(name)))
    tops = [cell.name for cell in layout.each_cell() if cell.is_top()]
    layout.write(args.out)
    print(f"{args.out}: {len(replaced)} cells from {len(args.gds)} layouts, {len(missing)} cells without "
          f"a layout, top cells {' '.join(tops[:5])}")
    for name in missing[:20]:
        print(f"  no layout: {name}")
    if len(tops) != 1:
        return 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
