#!/usr/bin/env python3
"""Holds an ECO to its own nets and cells: the routed DEF after the change has the start DEF's
components, grid and every other net's wiring unchanged, and names the layers that changed. In a
placement ECO (--cells, the new cells' names) fill cells may give way to the new cells, and no
other component may change.

usage: eco_route_check.py --start START.def --final FINAL.def --touched NETS.txt [--cells CELLS.txt] [--report FILE]
       eco_route_check.py --selftest START.def FINAL.def NETS.txt
"""
import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"eco_route_check: no {name} section")
    items = {}
    for chunk in match.group(1).split(";"):
        chunk = " ".join(chunk.split())
        if not chunk.startswith("- "):
            continue
        name_field = chunk.split()[1]
        items[name_field] = chunk
    return items


def layers(entry):
    found = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", entry))
    found |= {match.rstrip("_") for match in re.findall(r"\b((?:Via\d|TopVia\d))_?", entry)}
    return found


def check(start_text, final_text, touched, cells=None):
    problems = []
    start_parts = {name: section(start_text, name) for name in ("COMPONENTS", "SPECIALNETS", "NETS")}
    final_parts = {name: section(final_text, name) for name in ("COMPONENTS", "SPECIALNETS", "NETS")}
    if cells is not None:
        start_cells, final_cells = start_parts["COMPONENTS"], final_parts["COMPONENTS"]
        gone = [key for key in start_cells if key not in final_cells]
        gone_other = [key for key in gone if not re.match(r"- \S+ sg13g2_fill_\d ", start_cells[key])]
        if gone_other:
            problems.append(f"COMPONENTS: {len(gone_other)} cells other than fill removed, first {sorted(gone_other)[:3]}")
        new = [key for key in final_cells if key not in start_cells]
        stray = [key for key in new if key not in cells]
        if stray:
            problems.append(f"COMPONENTS: {len(stray)} cells added outside the change, first {sorted(stray)[:3]}")
        moved = [key for key in start_cells if key in final_cells and start_cells[key] != final_cells[key]]
        if moved:
            problems.append(f"COMPONENTS: {len(moved)} cells moved or changed, first {sorted(moved)[:3]}")
        fills = len(gone)
        start_parts["COMPONENTS"] = final_parts["COMPONENTS"] = {}
    for name in ("COMPONENTS", "SPECIALNETS"):
        if start_parts[name] != final_parts[name]:
            differ = [key for key in set(start_parts[name]) | set(final_parts[name])
                      if start_parts[name].get(key) != final_parts[name].get(key)]
            problems.append(f"{name}: {len(differ)} entries differ, first {sorted(differ)[:3]}")
    start_nets, final_nets = start_parts["NETS"], final_parts["NETS"]
    removed = sorted(set(start_nets) - set(final_nets))
    if removed:
        problems.append(f"nets removed: {removed[:5]}")
    added = sorted(set(final_nets) - set(start_nets))
    stray = [net for net in added if net not in touched]
    if stray:
        problems.append(f"nets added outside the change: {stray[:5]}")
    changed = sorted(net for net in set(start_nets) & set(final_nets) if start_nets[net] != final_nets[net])
    moved = [net for net in changed if net not in touched]
    if moved:
        problems.append(f"{len(moved)} nets outside the change were rerouted, first {moved[:5]}")
    used = set()
    for net in changed + added:
        used |= layers(start_nets.get(net, "")) | layers(final_nets[net])
    routed = set()
    for net in changed + added:
        routed |= layers(final_nets[net])
    return problems, changed, added, used, routed


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--selftest":
        start_text = open(sys.argv[2]).read()
        final_text = open(sys.argv[3]).read()
        touched = set(open(sys.argv[4]).read().split())
        problems, *_ = check(start_text, final_text, touched)
        if problems:
            sys.exit("eco_route_check selftest: the clean pair fails: " + "; ".join(problems))
        # an untouched net with one point moved must be caught
        nets = section(final_text, "NETS")
        victim = next(name for name in sorted(nets) if name not in touched and "ROUTED" in nets[name])
        start = final_text.index(f"- {victim} ", final_text.index("\nNETS "))
        point = re.compile(r"\( (\d+) (\d+) \)").search(final_text, start)
        bad = final_text[:point.start()] + f"( {int(point.group(1)) + 480} {point.group(2)} )" + final_text[point.end():]
        problems, *_ = check(start_text, bad, touched)
        if not problems:
            sys.exit(f"eco_route_check selftest: a moved wire of {victim} was not caught")
        print(f"eco_route_check selftest: a moved wire of {victim} is caught ({problems[0]})")
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--cells")
    parser.add_argument("--report")
    args = parser.parse_args()
    touched = set(open(args.touched).read().split())
    cells = set(open(args.cells).read().split()) if args.cells else None
    problems, changed, added, used, routed = check(open(args.start).read(), open(args.final).read(), touched, cells)
    lines = [f"nets rerouted: {len(changed)}, nets added: {len(added)}",
             "layers of the rerouted and added nets, before and after: " + " ".join(sorted(used)),
             "layers of their new wiring: " + " ".join(sorted(routed)),
             "components and supply nets: unchanged" if not any(
                 problem.startswith(("COMPONENTS", "SPECIALNETS")) for problem in problems) else "components or supply nets changed"]
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("ECO ROUTE CHECK " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
