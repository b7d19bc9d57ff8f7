#!/usr/bin/env python3
"""Joins each net that crosses a partition pin into one SPEF net, from the top's and the partition's SPEF.

The timer keeps a net's parasitics per level, so a net read in two halves is timed from its driver's half
alone. Read after both levels' files, this file replaces the driver's half with the whole net. Coupling
capacitance is grounded at the net's own node, as the timer does by default.
"""

import argparse
import sys


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.nets = {}
        self.order = []
        section = "header"
        net = None
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    section = "net"
                    net = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": []}
                    part = None
                elif section == "net":
                    if words[0] in ("*CONN", "*CAP", "*RES"):
                        part = words[0]
                    elif words[0] == "*END":
                        self.nets[net["name"]] = net
                        self.order.append(net["name"])
                        section = "between"
                    elif part == "*CONN":
                        net["conn"].append(words)
                    elif part == "*CAP":
                        net["cap_lines"].append(words[1:])
                    elif part == "*RES":
                        net["res_lines"].append(words[1:])
                elif words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] == "*PORTS":
                    section = "ports"
                elif section == "names" and words[0].startswith("*") and len(words) == 2:
                    self.names[words[0]] = words[1]
                elif section == "header":
                    self.header.append(line.rstrip("\n"))

    def name(self, text):
        return self.names.get(text, text)

    def node(self, text):
        """A node with its name map entry resolved: NET:INDEX, INSTANCE:PIN or PORT."""
        head, colon, tail = text.partition(":")
        return self.name(head) + colon + tail


def own_nodes(spef, net):
    nodes = {spef.node(words[1]) for words in net["conn"]}
    return nodes, spef.name(net["name"])


def rename(node, own_net, new_net, offset, prefix, ports):
    """A node of a net in the joined net's terms."""
    head, colon, tail = node.partition(":")
    if colon and head == own_net:
        return f"{new_net}:{int(tail) + offset}"
    if not colon:
        # a port of the partition is the instance's pin in the top
        return f"{prefix}:{node}" if prefix else node
    return f"{prefix}/{node}" if prefix else node


def emit(spef, net, new_net, offset, prefix, cap_lines, res_lines):
    nodes, own = own_nodes(spef, net)
    for words in net["cap_lines"]:
        if len(words) == 2:
            cap_lines.append((rename(spef.node(words[0]), own, new_net, offset, prefix, None), words[1]))
        else:
            first, second = spef.node(words[0]), spef.node(words[1])
            mine = first if (first in nodes or first.partition(":")[0] == own) else second
            if mine in nodes or mine.partition(":")[0] == own:
                cap_lines.append((rename(mine, own, new_net, offset, prefix, None), words[2]))
    for words in net["res_lines"]:
        res_lines.append((rename(spef.node(words[0]), own, new_net, offset, prefix, None),
                          rename(spef.node(words[1]), own, new_net, offset, prefix, None), words[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    block = Spef(args.block)
    block_ports = {}
    for name in block.order:
        net = block.nets[name]
        for words in net["conn"]:
            if words[0] == "*P":
                block_ports[words[1]] = net
    instance_ids = {key for key, value in top.names.items() if value in args.instance}
    if len(instance_ids) != len(args.instance):
        print(f"not every instance of {args.instance} is named in {args.top}", file=sys.stderr)
        return 2

    joined = []
    for name in top.order:
        net = top.nets[name]
        crossings = []
        for words in net["conn"]:
            head, _, pin = words[1].partition(":")
            if words[0] == "*I" and head in instance_ids:
                if pin not in block_ports:
                    print(f"{top.name(head)}:{pin} has no port net in {args.block}", file=sys.stderr)
                    return 2
                crossings.append((top.name(head), pin, words[2]))
        if crossings:
            joined.append((net, crossings))

    lines = list(top.header)
    lines.append("")
    for net, crossings in joined:
        top_name = top.name(net["name"])
        # the timer keeps a net's parasitics on the highest net above it, which is the top's
        new_name = top_name
        conn = []
        for words in net["conn"]:
            head = words[1].partition(":")[0]
            if not (words[0] == "*I" and head in instance_ids):
                conn.append([words[0], top.node(words[1])] + words[2:])
        cap_lines = []
        res_lines = []
        emit(top, net, new_name, 0, "", cap_lines, res_lines)
        total = net["cap"]
        offset = 100000
        for instance, pin, _ in crossings:
            inner = block_ports[pin]
            for words in inner["conn"]:
                if words[0] == "*I":
                    conn.append(["*I", f"{instance}/{block.node(words[1])}"] + words[2:])
            emit(block, inner, new_name, offset, instance, cap_lines, res_lines)
            total += inner["cap"]
            offset += 100000
        lines.append(f"*D_NET {new_name} {total:.6g}")
        lines.append("*CONN")
        lines.extend(" ".join(words) for words in conn)
        lines.append("*CAP")
        lines.extend(f"{index} {node} {value}" for index, (node, value) in enumerate(cap_lines, 1))
        lines.append("*RES")
        lines.extend(f"{index} {first} {second} {value}" for index, (first, second, value) in enumerate(res_lines, 1))
        lines.append("*END")
        lines.append("")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(joined)} nets joined across {len(args.instance)} partition instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
