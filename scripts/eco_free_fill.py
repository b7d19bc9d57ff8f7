#!/usr/bin/env python3
"""Fill cells of a routed DEF that no signal wire or via on Metal1 or Metal2 crosses, where a
placement ECO can put a new cell whose pins the router can still reach.

usage: eco_free_fill.py --def ROUTED.def --out FREE.tcl
"""
import argparse
import bisect
import re

ROW_HEIGHT = 3780
HALF_WIDTH = {"Metal1": 80, "Metal2": 100}
VIA_HALF = 190


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = {"sg13g2_fill_1": 480, "sg13g2_fill_2": 960, "sg13g2_fill_4": 1920, "sg13g2_fill_8": 3840}
    fills = []
    boxes = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_fill_\d)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    with open(args.def_path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    fills.append((match.group(1), int(match.group(3)), int(match.group(4)), widths[match.group(2)]))
            elif section == "nets":
                match = re.search(r"(?:ROUTED|NEW)\s+(Metal1|Metal2)\b(.*)", line)
                if not match:
                    continue
                layer, rest = match.groups()
                points = []
                x = y = None
                for px, py in point.findall(rest):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                if not points:
                    continue
                if re.search(r"\bVia[12]\w*", rest) or len(points) == 1:
                    x, y = points[-1]
                    boxes.append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
                    if len(points) == 1:
                        continue
                (x0, y0), (x1, y1) = points[0], points[1]
                half = HALF_WIDTH[layer]
                boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    # boxes by the rows they touch
    by_row = {}
    for box in boxes:
        for row in range(box[1] // ROW_HEIGHT, box[3] // ROW_HEIGHT + 1):
            by_row.setdefault(row, []).append(box)
    for row in by_row.values():
        row.sort()
    free = []
    for name, x, y, width in fills:
        row = by_row.get((y + ROW_HEIGHT // 2) // ROW_HEIGHT, [])
        starts = [box[0] for box in row]
        blocked = False
        for box in row[:bisect.bisect_right(starts, x + width)]:
            if box[2] > x and box[0] < x + width and box[3] > y and box[1] < y + ROW_HEIGHT:
                blocked = True
                break
        if not blocked:
            free.append(name)
    with open(args.out, "w") as channel:
        channel.write(f"# written by scripts/eco_free_fill.py from {args.def_path}\n")
        channel.write("set eco_free_fill {\n")
        for name in free:
            channel.write(f"  {{{name}}}\n")
        channel.write("}\n")
    print(f"fill cells: {len(fills)}, free of Metal1 and Metal2 signal wiring: {len(free)}")


if __name__ == "__main__":
    main()
