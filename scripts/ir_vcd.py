#!/usr/bin/env python3
"""Rename a VCD dump to the flat net names of a synthesized level.

The netlist keeps each RTL signal as one net named by its dotted path below the level
(u_link.state_q), so the signals below the chosen scope are moved into that scope under
such names. Scopes named by --keep stay hierarchical, because they are instances in the
netlist too. The value changes are copied unchanged.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True, help="dotted path of the level in the dump")
    parser.add_argument("--keep", action="append", default=[], help="child scope kept as an instance")
    parser.add_argument("vcd_in")
    parser.add_argument("vcd_out")
    args = parser.parse_args()

    target = args.scope.split(".")
    stack = []
    moved = 0
    found = False
    with open(args.vcd_in) as source, open(args.vcd_out, "w") as sink:
        for line in source:
            words = line.split()
            if not words:
                sink.write(line)
                continue

            if words[0] == "$enddefinitions":
                sink.write(line)
                break

            # depth below the level, or None outside it
            inside = len(stack) >= len(target) and stack[: len(target)] == target
            kept = inside and len(stack) > len(target) and stack[len(target)] in args.keep

            if words[0] == "$scope":
                stack.append(words[2])
                if stack == target:
                    found = True
                    sink.write(line)
                elif not inside or kept:
                    sink.write(line)
                elif stack[len(target)] in args.keep:
                    sink.write(line)
                continue

            if words[0] == "$upscope":
                if not inside or kept or stack == target:
                    sink.write(line)
                stack.pop()
                continue

            if words[0] == "$var" and inside and not kept and len(stack) > len(target):
                # $var kind width id name [range] $end
                prefix = ".".join(stack[len(target):])
                words[4] = prefix + "." + words[4]
                sink.write(" ".join(words) + "\n")
                moved += 1
                continue

            sink.write(line)

        for line in source:
            sink.write(line)

    if not found:
        sys.exit(f"ir_vcd: no scope {args.scope} in {args.vcd_in}")
    print(f"ir_vcd: {moved} signals renamed below {args.scope}")


if __name__ == "__main__":
    main()
