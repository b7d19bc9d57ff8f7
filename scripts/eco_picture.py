#!/usr/bin/env python3
"""Picture of a metal-only change: the level's outline, macros and cells in grey, and the wiring
of the nets that the change routed again in colour, from the routed DEF.

usage: eco_picture.py --def FINAL.def --nets NETS.txt --out PICTURE.png [--lef MACRO.lef ..] [--width PIXELS]
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": 0xe04040, "Metal2": 0x2080ff, "Metal3": 0x20c040, "Metal4": 0xe0a000,
          "Metal5": 0xa040e0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts that give the macros' sizes")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                            text).groups()]
    touched = {re.sub(r"([\[\]])", r"\\\1", name) for name in open(args.nets).read().split()}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("ECO")
    outline = layout.layer(db.LayerInfo(200, 0, "outline"))
    cells = layout.layer(db.LayerInfo(201, 0, "cells"))
    wires = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, name in enumerate(LAYERS)}
    top.shapes(outline).insert(db.Box(*die))

    # macros and partitions at their size; standard cells are too small to show
    sizes = {}
    for path in args.lef:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(cells).insert(db.Box(x, y, x + width, y + height))

    # the touched nets' paths, one box a segment, and their vias as small squares
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    half = units // 4
    for entry in nets.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in touched:
            continue
        for segment in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)", segment)
            if layer not in wires or not points:
                continue
            x, y = int(points[0][0]), int(points[0][1])
            for point in points[1:]:
                next_x = x if point[0] == "*" else int(point[0])
                next_y = y if point[1] == "*" else int(point[1])
                top.shapes(wires[layer]).insert(db.Box(min(x, next_x) - half, min(y, next_y) - half,
                                                       max(x, next_x) + half, max(y, next_y) + half))
                x, y = next_x, next_y
            if len(points) == 1:
                top.shapes(wires[layer]).insert(db.Box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for info, colour, width in [(db.LayerInfo(200, 0), 0x000000, 1), (db.LayerInfo(201, 0), 0xd8d8d8, 1)] + \
            [(db.LayerInfo(i + 1, 0), c, 3) for i, c in enumerate(LAYERS.values())]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.width = width
        properties.dither_pattern = 0 if info.layer != 200 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    wired = sum(top.shapes(layer).size() for layer in wires.values())
    print(f"eco_picture: {args.out}, {len(touched)} nets, {wired} wire shapes, {top.shapes(cells).size()} cells")


if __name__ == "__main__":
    main()
