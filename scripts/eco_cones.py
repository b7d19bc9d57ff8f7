#!/usr/bin/env python3
"""Registers whose next state, reset or clock differs between two synthesized netlists of one
level, and the new fan-in cones of those pins as a small module for mapping onto spare cells.

usage: eco_cones.py --old OLD.v --new NEW.v --lib SLOW.lib [--lib ...] --top TOP --out DIR
       eco_cones.py --plan DIR      after the cone in DIR has been mapped to DIR/mapped.v
"""
import argparse
import json
import random
import re
import sys

EXHAUSTIVE = 14
RANDOM_PATTERNS = 2048


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    # escaped names end at white space and may hold any character
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")
    return pattern.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth and position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth = 1
                end = pin.end()
                while depth and end < len(body):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            sys.exit(f"eco_cones: module {top} not found in {path}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.inputs = set()
        self.outputs = set()
        self.insts = {}
        self.assigns = {}
        statements = " ".join(tokens(body)).split(" ; ")
        for statement in statements:
            parts = statement.split()
            if not parts:
                continue
            head = parts[0]
            if head in ("input", "output", "wire", "inout"):
                width = None
                rest = parts[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    width = (msb, lsb)
                    rest = rest[5:]
                names = [plain(item) for item in rest if item != ","]
                if head in ("input", "output"):
                    for name in names:
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        (self.inputs if head == "input" else self.outputs).update(bits)
                continue
            if head == "assign":
                text_statement = " ".join(parts[1:])
                left, right = text_statement.split(" = ", 1)
                self.assigns[self.net(left)] = self.net(right)
                continue
            if head in ("(", ")", "module"):
                continue
            cell = head
            name = plain(parts[1])
            connections = {}
            for pin in re.finditer(r"\. (\S+) \( (.*?) \)", statement):
                connections[pin.group(1)] = self.net(pin.group(2))
            self.insts[name] = {"cell": cell, "pins": connections}

    @staticmethod
    def net(expression):
        expression = expression.strip()
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) \[ (\d+) \]", expression)
        if match:
            return f"{plain(match.group(1))}[{match.group(2)}]"
        if re.fullmatch(r"1'b[01]", expression):
            return expression
        return plain(expression)


def register_key(name):
    # synthesis names a register by its RTL name and the kind of flop it became
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", name)


def complement(name):
    # a register reset to 1 is kept as its complement in a flop that resets to 0
    match = re.search(r"\$_[A-Z]+_[PN][PN]1[PN]?_$", name)
    return match is not None


class Level:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.registers = {}
        for name, inst in netlist.insts.items():
            cell = cells.get(inst["cell"])
            if cell is None:
                sys.exit(f"eco_cones: cell {inst['cell']} of {name} has no Liberty view")
            for pin, net in inst["pins"].items():
                info = cell["pins"].get(pin)
                if info and info["direction"] == "output":
                    self.driver[net] = (name, pin)
            if cell["sequential"] and "D" in inst["pins"]:
                self.registers[register_key(name)] = name

    def source(self, net):
        """The cut point or gate that drives a net."""
        while net in self.netlist.assigns:
            net = self.netlist.assigns[net]
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        inst = self.netlist.insts[name]
        cell = self.cells[inst["cell"]]
        if inst["cell"].startswith("sg13g2_tiehi"):
            return ("const", 1)
        if inst["cell"].startswith("sg13g2_tielo"):
            return ("const", 0)
        if cell["sequential"]:
            if inst["cell"].startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
                key = register_key(name)
                return ("reg", key, pin, complement(name))
            return ("cell", name, pin)
        if cell["pins"][pin]["function"] is None:
            return ("cell", name, pin)
        return ("gate", name, pin)

    def cone(self, net, gates, cuts):
        """Gates and cut points behind a net, as an expression tree of Liberty functions."""
        origin = self.source(net)
        if origin[0] != "gate":
            cuts.add(cut_id(origin))
            return
        name, pin = origin[1], origin[2]
        if (name, pin) in gates:
            return
        inst = self.netlist.insts[name]
        function = self.cells[inst["cell"]]["pins"][pin]["function"]
        gates[(name, pin)] = (inst, function)
        for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
            self.cone(inst["pins"][input_pin], gates, cuts)


def cut_id(origin):
    kind = origin[0]
    if kind == "reg":
        return f"reg:{origin[1]}:{origin[2]}"
    if kind == "port":
        return f"port:{origin[1]}"
    if kind == "const":
        return f"const:{origin[1]}"
    return f"{kind}:{':'.join(str(part) for part in origin[1:])}"


def evaluate(level, net, values, cache, width):
    origin = level.source(net)
    mask = (1 << width) - 1
    if origin[0] == "const":
        return mask if origin[1] else 0
    if origin[0] != "gate":
        value = values[cut_id(origin)]
        # a complement register reads inverted at its Q pin
        if origin[0] == "reg" and origin[3] and origin[2] == "Q":
            value ^= mask
        return value
    key = (origin[1], origin[2])
    if key in cache:
        return cache[key]
    inst = level.netlist.insts[origin[1]]
    function = level.cells[inst["cell"]]["pins"][origin[2]]["function"]
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z(~])", " & ", expression)
    local = {}
    for pin in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)):
        local[pin] = evaluate(level, inst["pins"][pin], values, cache, width)
    result = eval(expression, {"__builtins__": {}}, local) & mask
    cache[key] = result
    return result


def patterns(support, width, exhaustive):
    values = {}
    for index, name in enumerate(sorted(support)):
        if exhaustive:
            block = 1 << index
            pattern = 0
            for start in range(0, width, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[name] = pattern
        else:
            values[name] = random.getrandbits(width)
    return values


def logical_d(level, key, pin, values, cache, width):
    inst = level.netlist.insts[level.registers[key]]
    net = inst["pins"].get(pin)
    if net is None:
        return None
    value = evaluate(level, net, values, cache, width)
    if pin == "D" and complement(level.registers[key]):
        value ^= (1 << width) - 1
    return value


def clock_root(level, net):
    seen = 0
    while seen < 64:
        origin = level.source(net)
        if origin[0] != "gate":
            return cut_id(origin)
        inst = level.netlist.insts[origin[1]]
        function = level.cells[inst["cell"]]["pins"][origin[2]]["function"]
        if function.strip() not in ("A", "(A)"):
            return f"gate:{inst['cell']}"
        net = inst["pins"]["A"]
        seen += 1
    return "deep"


def plan(folder):
    """The mapped cones as gates to place on spares, their inputs and the pins they drive."""
    cones = json.load(open(f"{folder}/cones.json"))
    mapped = Netlist(f"{folder}/mapped.v", "eco_cone")
    gates = []
    for name, inst in sorted(mapped.insts.items()):
        gates.append({"name": name, "master": inst["cell"], "pins": inst["pins"]})
    sinks = []
    for sink in cones["sinks"]:
        net = sink["output"]
        if net in ("1'b0", "1'b1"):
            sinks.append({"instance": sink["instance"], "register": sink["register"], "pin": sink["pin"], "net": net})
            continue
        while net in mapped.assigns:
            net = mapped.assigns[net]
        drivers = [gate for gate in gates if net in gate["pins"].values()]
        if net not in cones["inputs"] and net not in ("1'b0", "1'b1") and not drivers:
            sys.exit(f"eco_cones: {sink['output']} is driven by nothing in the mapped cone")
        sinks.append({"instance": sink["instance"], "register": sink["register"], "pin": sink["pin"], "net": net})
    counts = {}
    for gate in gates:
        counts[gate["master"]] = counts.get(gate["master"], 0) + 1
    result = {"gates": gates, "inputs": cones["references"], "sinks": sinks, "counts": counts}
    json.dump(result, open(f"{folder}/eco.json", "w"), indent=1)

    # the same plan as Tcl lists for the layout step
    def braced(value):
        if any(character in value for character in "{}\\ "):
            sys.exit(f"eco_cones: name {value} cannot be written as a Tcl word")
        return "{" + value + "}"

    with open(f"{folder}/eco_plan.tcl", "w") as channel:
        channel.write(f"# written by scripts/eco_cones.py from {folder}/eco.json\n")
        channel.write("set eco_gates {\n")
        for gate in gates:
            pins = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in sorted(gate["pins"].items()))
            channel.write(f"  {{{braced(gate['name'])} {braced(gate['master'])} {{{pins}}}}}\n")
        channel.write("}\nset eco_inputs {\n")
        for name, reference in sorted(result["inputs"].items()):
            fields = " ".join(f"{key} {braced(value)}" for key, value in sorted(reference.items()))
            channel.write(f"  {braced(name)} {{{fields}}}\n")
        channel.write("}\nset eco_sinks {\n")
        for sink in sinks:
            channel.write(f"  {{{braced(sink['instance'])} {braced(sink['pin'])} {braced(sink['net'])}}}\n")
        channel.write("}\n")
    print("mapped cells: " + (", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"))
    for sink in sinks:
        print(f"sink: {sink['instance']}/{sink['pin']} from {sink['net']}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--plan":
        plan(sys.argv[2])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = parse_liberty(args.lib)
    old = Level(Netlist(args.old, args.top), cells)
    new = Level(Netlist(args.new, args.top), cells)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    compared = {"exhaustive": 0, "random": 0}
    for key in sorted(set(old.registers) & set(new.registers)):
        for pin in ("D", "RESET_B"):
            old_net = old.netlist.insts[old.registers[key]]["pins"].get(pin)
            new_net = new.netlist.insts[new.registers[key]]["pins"].get(pin)
            gates_old, cuts_old, gates_new, cuts_new = {}, set(), {}, set()
            old.cone(old_net, gates_old, cuts_old)
            new.cone(new_net, gates_new, cuts_new)
            support = {cut for cut in cuts_old | cuts_new if not cut.startswith("const:")}
            exhaustive = len(support) <= EXHAUSTIVE
            width = (1 << len(support)) if exhaustive else RANDOM_PATTERNS
            values = patterns(support, width, exhaustive)
            compared["exhaustive" if exhaustive else "random"] += 1
            before = logical_d(old, key, pin, values, {}, width)
            after = logical_d(new, key, pin, values, {}, width)
            if before != after:
                changed.append({"register": key, "pin": pin, "old_instance": old.registers[key],
                                "new_instance": new.registers[key], "support": sorted(support)})
        old_clock = clock_root(old, old.netlist.insts[old.registers[key]]["pins"]["CLK"])
        new_clock = clock_root(new, new.netlist.insts[new.registers[key]]["pins"]["CLK"])
        if old_clock != new_clock:
            changed.append({"register": key, "pin": "CLK", "old_instance": old.registers[key],
                            "new_instance": new.registers[key], "support": [old_clock, new_clock]})

    # the new cones as one module, each gate by its Liberty function
    lines = []
    inputs = set()
    outputs = []
    body = []
    emitted = set()
    net_names = {}

    def local_name(net):
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    def emit(net):
        origin = new.source(net)
        if origin[0] == "const":
            return f"1'b{origin[1]}"
        if origin[0] != "gate":
            cut = cut_id(origin)
            name = "cut_" + re.sub(r"[^A-Za-z0-9_]", "_", cut)
            inputs.add((name, cut))
            # the start database's flop may keep the other polarity than the new netlist's
            if origin[0] == "reg" and origin[2] == "Q" and origin[1] in old.registers:
                if complement(old.registers[origin[1]]) != origin[3]:
                    return f"(~{name})"
            return name
        key = (origin[1], origin[2])
        wire = local_name(net)
        if key not in emitted:
            emitted.add(key)
            inst = new.netlist.insts[origin[1]]
            function = cells[inst["cell"]]["pins"][origin[2]]["function"]
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z(~])", " & ", expression)
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                                lambda match: emit(inst["pins"][match.group(0)]), expression)
            body.append(f"  assign {wire} = {expression};")
        return wire

    sinks = []
    for index, item in enumerate(change for change in changed if change["pin"] in ("D", "RESET_B")):
        instance = new.netlist.insts[item["new_instance"]]
        expression = emit(instance["pins"][item["pin"]])
        # the flop of the start database keeps its own polarity
        if item["pin"] == "D" and complement(item["new_instance"]) != complement(item["old_instance"]):
            expression = f"(~{expression})"
        # constant pins go straight onto tie cells
        if expression in ("1'b0", "1'b1"):
            sinks.append({"output": expression, "register": item["register"], "instance": item["old_instance"],
                          "pin": item["pin"]})
            continue
        output = f"sink_{index}"
        outputs.append(output)
        body.append(f"  assign {output} = {expression};")
        sinks.append({"output": output, "register": item["register"], "instance": item["old_instance"],
                      "pin": item["pin"]})

    ports = sorted(name for name, _ in inputs) + outputs
    lines.append(f"module eco_cone({', '.join(ports)});")
    for name, _ in sorted(inputs):
        lines.append(f"  input {name};")
    for output in outputs:
        lines.append(f"  output {output};")
    for net in net_names.values():
        lines.append(f"  wire {net};")
    lines.extend(body)
    lines.append("endmodule")
    open(f"{args.out}/cone.v", "w").write("\n".join(lines) + "\n")

    # each cut point as the start database names it
    references = {}
    for name, cut in sorted(inputs):
        kind, _, rest = cut.partition(":")
        if kind == "reg":
            key, pin = rest.rsplit(":", 1)
            if key not in old.registers:
                sys.exit(f"eco_cones: register {key} of the new cone is not in the start netlist")
            references[name] = {"kind": "pin", "instance": old.registers[key], "pin": pin}
        elif kind == "cell":
            instance, pin = rest.rsplit(":", 1)
            references[name] = {"kind": "pin", "instance": instance, "pin": pin}
        elif kind == "port":
            references[name] = {"kind": "port", "name": rest}
        else:
            sys.exit(f"eco_cones: cut {cut} cannot be found in the start database")

    result = {
        "old": args.old, "new": args.new, "compared": compared, "references": references,
        "added_registers": added, "removed_registers": removed,
        "changed": changed, "inputs": {name: cut for name, cut in sorted(inputs)}, "sinks": sinks,
    }
    json.dump(result, open(f"{args.out}/cones.json", "w"), indent=1)
    print(f"registers compared: {len(set(old.registers) & set(new.registers))} "
          f"(pins exhaustive {compared['exhaustive']}, random {compared['random']})")
    print(f"registers added: {len(added)}, removed: {len(removed)}")
    for item in changed:
        print(f"changed: {item['register']} {item['pin']} ({len(item['support'])} inputs)")
    print(f"cone: {len(inputs)} inputs, {len(body) - len(outputs)} gates before mapping, {len(outputs)} sinks")
    if added or removed:
        sys.exit("eco_cones: registers were added or removed, which a metal-only change cannot follow")


if __name__ == "__main__":
    main()
