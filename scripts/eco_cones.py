#!/usr/bin/env python3
"""Registers whose next state, reset or clock differs between two synthesized netlists of one
level, and the new logic that gives them their new function, as a small module for mapping onto
spare cells.

The new logic drives register pins, the pins of new registers (which go on spare flops), and old
nets whose driver it replaces where one such net gives many registers their new function at
once (an enable or a select). It reads register outputs, ports, and old nets that are proven equal
to what it needs. Where the old netlist's gates are read or cut off, --placed names the start
database's netlist, whose gates alone qualify.

usage: eco_cones.py --old OLD.v --new NEW.v --placed FINAL.v --lib SLOW.lib [--lib ...] --top TOP --out DIR
       eco_cones.py --plan DIR      after the cone in DIR has been mapped to DIR/mapped.v
"""
import argparse
import fnmatch
import json
import os
import random
import re
import sys

EXHAUSTIVE = 14
RANDOM_PATTERNS = 2048
SIGNATURE_PATTERNS = 256
REUSE_EXHAUSTIVE = 18
SUBSTITUTION_DEPTH = 8
SUBSTITUTION_ROUNDS = 12
SUBSTITUTION_PATTERNS = 1024


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    # escaped names end at white space and may hold any character
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")
    return pattern.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def group_body(text, start):
    """The text of a Liberty group whose opening brace ends just before start."""
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start:position]


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            # bus pins by bit, each with its bus's direction where it gives none of its own
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                bits = set(int(bit) for bit in re.findall(
                    r"\bpin\s*\(\s*\"?" + re.escape(bus.group(1)) + r"\[(\d+)\]\"?\s*\)", bus_body))
                kind = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                if kind:
                    width = re.search(r"\btype\s*\(\s*\"?" + re.escape(kind.group(1)) + r"\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)", text)
                    if width:
                        low, high = sorted((int(width.group(1)), int(width.group(2))))
                        bits |= set(range(low, high + 1))
                for bit in bits:
                    pins.setdefault(f"{bus.group(1)}[{bit}]", {
                        "direction": direction.group(1) if direction else "input", "function": None})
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
                expression = pin.group(2).strip()
                # a bus written as a concatenation, most significant bit first
                if expression.startswith("{") and expression.endswith("}"):
                    items = [item for item in expression[1:-1].split(" , ")]
                    for index, item in enumerate(reversed(items)):
                        connections[f"{pin.group(1)}[{index}]"] = self.net(item)
                    continue
                connections[pin.group(1)] = self.net(expression)
            # fill and other cells without pins join nothing
            if connections:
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

    def resolve(self, net):
        while net in self.netlist.assigns:
            net = self.netlist.assigns[net]
        return net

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
    code, pins = compiled_function(level.cells[inst["cell"]]["pins"][origin[2]]["function"])
    local = {pin: evaluate(level, inst["pins"][pin], values, cache, width) for pin in pins}
    result = eval(code, {"__builtins__": {}}, local) & mask
    cache[key] = result
    return result


COMPILED = {}


def compiled_function(function):
    if function not in COMPILED:
        expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
        expression = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z(~])", " & ", expression)
        pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
        COMPILED[function] = (compile(expression.strip(), function, "eval"), pins)
    return COMPILED[function]


# Uniform patterns seldom make two words equal or one apart, so comparisons such as a read pointer
# against a stored end would look the same in the old and new logic. Half the patterns therefore
# give each word (the bits of one name) one of four shared values, aligned on several word widths.
POOLED_WIDTHS = (3, 4, 8, 9, 12, 16, 24, 32)
POOLS = 4


def word_of(cut):
    match = re.fullmatch(r"(reg|port):(.*)\[(\d+)\](?::Q)?", cut)
    if not match:
        return cut, 0
    return match.group(2), int(match.group(3))


class RandomValues(dict):
    """Random patterns for every cut point, drawn when first read, half of them pooled by word."""

    def __init__(self, width):
        super().__init__()
        self.width = width
        self.uniform = width // 2
        self.block = (width - self.uniform) // len(POOLED_WIDTHS)
        # the shared values of a column are a base, one more, one less and another, so that
        # both equal words and words one apart occur, as a pointer and the next end do
        self.pools = []
        for size in POOLED_WIDTHS:
            top = (1 << size) - 1
            bases = [random.getrandbits(size) for _ in range(self.block)]
            columns = [bases, [(base + 1) & top for base in bases], [(base - 1) & top for base in bases],
                       [random.getrandbits(size) for _ in range(self.block)]]
            pools = []
            for values in columns:
                bits = []
                for bit in range(size):
                    vector = 0
                    for column, value in enumerate(values):
                        vector |= ((value >> bit) & 1) << column
                    bits.append(vector)
                pools.append(bits)
            self.pools.append(pools)
        self.choices = {}

    def choice(self, word, index):
        if (word, index) not in self.choices:
            masks = [0] * POOLS
            for column in range(self.block):
                masks[random.randrange(POOLS)] |= 1 << column
            self.choices[(word, index)] = masks
        return self.choices[(word, index)]

    def __missing__(self, key):
        value = random.getrandbits(self.uniform)
        word, bit = word_of(key)
        for index, size in enumerate(POOLED_WIDTHS):
            masks = self.choice(word, index)
            part = 0
            for pool in range(POOLS):
                part |= masks[pool] & self.pools[index][pool][bit % size]
            value |= part << (self.uniform + index * self.block)
        self[key] = value
        return value


def patterns(support, width, exhaustive):
    if not exhaustive:
        drawn = RandomValues(width)
        return {name: drawn[name] for name in sorted(support)}
    values = {}
    for index, name in enumerate(sorted(support)):
        block = 1 << index
        pattern = 0
        for start in range(0, width, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[name] = pattern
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
    flops = cones.get("new_flops", [])
    if flops:
        counts["sg13g2_dfrbpq_1 (new registers)"] = len(flops)

    # cells joined by the cone's own nets form a group, placed around its own pins in the start
    # database, so that separate changes are not pulled to one middle
    parent = {}

    def find(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    flop_cut = {name: reference["register"] for name, reference in cones["references"].items()
                if reference["kind"] == "flop"}
    for gate in gates:
        for net in gate["pins"].values():
            if net not in ("1'b0", "1'b1"):
                join("gate:" + gate["name"], "net:" + net)
    for sink in sinks:
        if sink["net"] not in ("1'b0", "1'b1"):
            join("sink:" + sink["instance"], "net:" + sink["net"])
        if sink["instance"].startswith("new:"):
            join("sink:" + sink["instance"], "flop:" + sink["register"])
    for name, register in flop_cut.items():
        join("net:" + name, "flop:" + register)
    groups = {}
    for gate in gates:
        gate["group"] = find("gate:" + gate["name"])
    for flop in flops:
        flop["group"] = find("flop:" + flop["register"])
    for name in cones["references"]:
        if name not in flop_cut:
            groups.setdefault(find("net:" + name), {"inputs": [], "sinks": []})["inputs"].append(name)
    for sink in sinks:
        if not sink["instance"].startswith("new:") and sink["net"] not in ("1'b0", "1'b1"):
            groups.setdefault(find("sink:" + sink["instance"]), {"inputs": [], "sinks": []})["sinks"].append(sink["instance"])
    numbers = {}
    for item in [gate["group"] for gate in gates] + [flop["group"] for flop in flops]:
        numbers.setdefault(item, len(numbers))
    for gate in gates:
        gate["group"] = numbers[gate["group"]]
    for flop in flops:
        flop["group"] = numbers[flop["group"]]
    group_points = {numbers[key]: value for key, value in groups.items() if key in numbers}
    result = {"gates": gates, "inputs": cones["references"], "sinks": sinks, "counts": counts, "flops": flops,
              "groups": group_points}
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
        channel.write("}\nset eco_flops {\n")
        for flop in flops:
            channel.write(f"  {{{braced(flop['register'])} {braced(flop['clock_like'])} {flop['group']}}}\n")
        channel.write("}\nset eco_gate_groups {\n")
        for gate in gates:
            channel.write(f"  {braced(gate['name'])} {gate['group']}\n")
        channel.write("}\nset eco_groups {\n")
        for number, points in sorted(group_points.items()):
            inputs = " ".join(braced(name) for name in points["inputs"])
            sinks_of = " ".join(braced(name) for name in sorted(set(points["sinks"])))
            channel.write(f"  {number} {{{{{inputs}}} {{{sinks_of}}}}}\n")
        channel.write("}\nset eco_sinks {\n")
        for sink in sinks:
            channel.write(f"  {{{braced(sink['instance'])} {braced(sink['pin'])} {braced(sink['net'])}}}\n")
        channel.write("}\n")
    print("mapped cells: " + (", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"))
    for sink in sinks:
        print(f"sink: {sink['instance']}/{sink['pin']} from {sink['net']}")


def macro_inputs(old, new):
    """Input pins of the instances that are no standard cell, in both netlists."""
    points = []
    for name, inst in sorted(old.netlist.insts.items()):
        if inst["cell"].startswith("sg13g2_") or name not in new.netlist.insts:
            continue
        for pin, info in sorted(old.cells[inst["cell"]]["pins"].items()):
            if info["direction"] == "input" and pin in inst["pins"] and pin in new.netlist.insts[name]["pins"]:
                points.append((name, pin))
    return points


def function_of(level, origin):
    inst = level.netlist.insts[origin[1]]
    return inst, level.cells[inst["cell"]]["pins"][origin[2]]["function"]


def find_substitutions(old, new, placed, changed, width):
    """Nets of the start netlist whose driver the new logic replaces: for each changed pin, an old
    gate whose output, driven instead by one net of the new cone, gives the pin its new function
    wherever that output matters; taken largest first, and kept only where every register pin that
    reads them then has its new function on random patterns (the equivalence check proves it)."""
    values = RandomValues(width)
    old_cache, new_cache = {}, {}

    # gates of the layout that share their inputs and function with another: a clone carries part
    # of the old net's loads, which a substitution of the one would miss
    cloned = set()
    if placed is not None:
        seen = {}
        for name, inst in placed.insts.items():
            cell = old.cells.get(inst["cell"])
            if cell is None or cell["sequential"]:
                continue
            for pin, info in cell["pins"].items():
                if info["direction"] == "output" and info["function"]:
                    inputs = tuple(inst["pins"].get(item) for item in compiled_function(info["function"])[1])
                    signature = (info["function"], inputs)
                    if signature in seen:
                        cloned.add(seen[signature])
                        cloned.add(name)
                    else:
                        seen[signature] = name

    def present(origin):
        if placed is None:
            return True
        if origin[1] in cloned:
            return False
        twin = placed.insts.get(origin[1])
        _, function = function_of(old, origin)
        return twin is not None and old.cells.get(twin["cell"], {}).get("pins", {}).get(origin[2], {}).get("function") == function

    def cone_nets(level, net, nets):
        if net in nets:
            return
        nets.add(net)
        origin = level.source(net)
        if origin[0] == "gate":
            inst, function = function_of(level, origin)
            for pin in compiled_function(function)[1]:
                cone_nets(level, inst["pins"][pin], nets)

    # each changed pin's old and new cones, with the old gates near the register, where enables
    # and selects join the data, as the places where one net of the new cone may take over
    mask = (1 << width) - 1
    pins_data = []
    for item in changed:
        if item["pin"] not in ("D", "RESET_B") or complement(item["old_instance"]) != complement(item["new_instance"]):
            continue
        new_net = new.netlist.insts[item["new_instance"]]["pins"][item["pin"]]
        old_net = old.netlist.insts[item["old_instance"]]["pins"][item["pin"]]
        gates, cuts = {}, set()
        old.cone(old_net, gates, cuts)
        near_gates = []
        frontier = [old_net]
        for _ in range(SUBSTITUTION_DEPTH):
            following = []
            for net in frontier:
                origin = old.source(net)
                if origin[0] == "gate" and (origin[1], origin[2]) not in near_gates and len(near_gates) < 96:
                    near_gates.append((origin[1], origin[2]))
                    inst, function = function_of(old, origin)
                    following.extend(inst["pins"][pin] for pin in compiled_function(function)[1])
            frontier = following
        near_gates = [gate for gate in near_gates if present(("gate",) + gate)]
        readers = {}
        for key, (inst, function) in gates.items():
            for pin in compiled_function(function)[1]:
                origin = old.source(inst["pins"][pin])
                if origin[0] == "gate":
                    readers.setdefault((origin[1], origin[2]), set()).add(key)
        above_of = {}
        for gate in near_gates:
            above = set()
            stack = [gate]
            while stack:
                for reader in readers.get(stack.pop(), ()):
                    if reader not in above:
                        above.add(reader)
                        stack.append(reader)
            above_of[gate] = above
        candidates = set()
        cone_nets(new, new_net, candidates)
        signatures = {}
        for net in sorted(candidates):
            signatures.setdefault(evaluate(new, net, values, new_cache, width), net)
        pins_data.append({"pin": (item["register"], item["pin"]), "old_net": old_net,
                          "target": evaluate(new, new_net, values, new_cache, width),
                          "near": near_gates, "above": above_of, "signatures": signatures})

    def partial_value(net, base, above, local):
        origin = old.source(net)
        if origin[0] != "gate":
            return evaluate(old, net, values, base, width)
        key = (origin[1], origin[2])
        if key in local:
            return local[key]
        if key not in above and key in base:
            return base[key]
        inst, function = function_of(old, origin)
        code, pins = compiled_function(function)
        inputs = {pin: partial_value(inst["pins"][pin], base, above, local) for pin in pins}
        local[key] = eval(code, {"__builtins__": {}}, inputs) & mask
        return local[key]

    # register pins and gates that read each net of the start netlist    # register pins and gates that read each net of the start netlist
    gate_readers, pin_readers = {}, {}
    macro_pins = macro_inputs(old, new)
    for name, point in macro_pins:
        pin_readers.setdefault(old.resolve(old.netlist.insts[name]["pins"][point]), []).append(("macro", name, point))
    for name, inst in old.netlist.insts.items():
        cell = old.cells[inst["cell"]]
        if cell["sequential"]:
            key = register_key(name)
            if old.registers.get(key) == name:
                for pin in ("D", "RESET_B"):
                    if pin in inst["pins"]:
                        pin_readers.setdefault(old.resolve(inst["pins"][pin]), []).append((key, pin))
            continue
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"] is not None and pin in inst["pins"]:
                for input_pin in compiled_function(info["function"])[1]:
                    gate_readers.setdefault(old.resolve(inst["pins"][input_pin]), []).append((name, pin))

    def reached(gate):
        pins, seen = set(), {gate}
        stack = [gate]
        while stack:
            name, pin = stack.pop()
            net = old.resolve(old.netlist.insts[name]["pins"][pin])
            pins.update(pin_readers.get(net, ()))
            for reader in gate_readers.get(net, ()):
                if reader not in seen:
                    seen.add(reader)
                    stack.append(reader)
        return pins

    changed_pins = {(item["register"], item["pin"]) for item in changed}
    common = set(old.registers) & set(new.registers)

    def trial(gate, value, overrides):
        """The changed pins that a substitution gives their new function, or None when it changes
        a pin that must keep its function."""
        cache = dict(overrides)
        cache[gate] = value
        fixed = set()
        for point in reached(gate):
            if point[0] == "macro":
                _, name, pin = point
                before = evaluate(old, old.netlist.insts[name]["pins"][pin], values, cache, width)
                after = evaluate(new, new.netlist.insts[name]["pins"][pin], values, new_cache, width)
                if before != after and (f"{name}/{pin}", pin) not in changed_pins:
                    return None
                continue
            key, pin = point
            if key not in common:
                continue
            before = logical_d(old, key, pin, values, cache, width)
            after = logical_d(new, key, pin, values, new_cache, width)
            if before == after:
                if (key, pin) in changed_pins:
                    fixed.add((key, pin))
            elif (key, pin) not in changed_pins:
                return None
        return fixed

    # rounds of substitutions, each round scoring every old gate near a pin still wrong by the
    # patterns that one net of the new cone would put right there without putting any wrong
    # where that gate matters, so that an enable and a select that both changed are found in turn
    substitutions = {}
    overrides = {}
    for _ in range(SUBSTITUTION_ROUNDS):
        scores = {}
        wrong = 0
        for data in pins_data:
            base = dict(overrides)
            current = evaluate(old, data["old_net"], values, base, width)
            mismatch = current ^ data["target"]
            if not mismatch:
                continue
            wrong += 1
            for gate in data["near"]:
                if gate in substitutions:
                    continue
                above = data["above"][gate]
                low = partial_value(data["old_net"], base, above, {gate: 0})
                high = partial_value(data["old_net"], base, above, {gate: mask})
                care = low ^ high
                gain = bin(mismatch & care).count("1")
                if not gain:
                    continue
                wanted = ~(data["target"] ^ high) & care & mask
                found = 0
                for signature, net in data["signatures"].items():
                    if (signature ^ wanted) & care == 0:
                        key = (gate, net, False)
                    elif (signature ^ ~wanted) & care == 0:
                        key = (gate, net, True)
                    else:
                        continue
                    scores[key] = scores.get(key, 0) + gain
                    found += 1
                    if found == 4:
                        break
        print(f"substitution round: {wrong} changed pins still wrong, {len(scores)} candidates",
              file=sys.stderr, flush=True)
        taken = 0
        used_gates = set()
        for score, gate, net, inverted in sorted((-score, gate, net, inverted) for (gate, net, inverted), score in scores.items()):
            if gate in used_gates or taken == 16:
                continue
            value = evaluate(new, net, values, new_cache, width)
            value = value ^ mask if inverted else value
            if trial(gate, value, overrides) is None:
                continue
            substitutions[gate] = (net, inverted)
            overrides[gate] = value
            used_gates.add(gate)
            taken += 1
        if not taken:
            break

    # every register that reads a substituted net must take its new next state
    while True:
        tainted = tainted_gates(old, substitutions)
        keys = []
        for key in sorted(set(old.registers) & set(new.registers)):
            for pin in ("D", "RESET_B"):
                net = old.netlist.insts[old.registers[key]]["pins"].get(pin)
                origin = old.source(net) if net is not None else ("const", 0)
                if origin[0] == "gate" and (origin[1], origin[2]) in tainted:
                    keys.append((key, pin))
        check_values = RandomValues(RANDOM_PATTERNS)
        new_check = {}
        old_check = {}
        for key, (net, inverted) in substitutions.items():
            value = evaluate(new, net, check_values, new_check, RANDOM_PATTERNS)
            old_check[key] = value ^ ((1 << RANDOM_PATTERNS) - 1) if inverted else value
        broken = []
        explained = set()
        for key, pin in keys:
            before = logical_d(old, key, pin, check_values, old_check, RANDOM_PATTERNS)
            after = logical_d(new, key, pin, check_values, new_check, RANDOM_PATTERNS)
            if before == after:
                if (key, pin) in changed_pins:
                    explained.add((key, pin))
            elif (key, pin) not in changed_pins:
                broken.append((key, pin))
        for name, point in macro_pins:
            net = old.netlist.insts[name]["pins"][point]
            origin = old.source(net)
            if origin[0] == "gate" and (origin[1], origin[2]) in tainted:
                before = evaluate(old, net, check_values, old_check, RANDOM_PATTERNS)
                after = evaluate(new, new.netlist.insts[name]["pins"][point], check_values, new_check, RANDOM_PATTERNS)
                if before != after:
                    if (f"{name}/{point}", point) not in changed_pins:
                        broken.append(("macro", name, point))
        print(f"substitutions: {len(substitutions)}, register pins reading them {len(keys)}, "
              f"explained {len(explained)}, unchanged ones broken {len(broken)}", file=sys.stderr, flush=True)
        if not broken:
            return substitutions, explained
        # a substitution that an unchanged register or macro pin reads is dropped
        for point in broken:
            gates, cuts = {}, set()
            if point[0] == "macro":
                old.cone(old.netlist.insts[point[1]]["pins"][point[2]], gates, cuts)
            else:
                old.cone(old.netlist.insts[old.registers[point[0]]]["pins"][point[1]], gates, cuts)
            for gate in gates:
                substitutions.pop(gate, None)


def tainted_gates(old, substitutions):
    """Gates of the start netlist whose output a substitution changes."""
    memo = {}

    def visit(key):
        if key in memo:
            return memo[key]
        memo[key] = key in substitutions
        inst, function = function_of(old, ("gate", key[0], key[1]))
        for pin in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)):
            origin = old.source(inst["pins"][pin])
            if origin[0] == "gate" and visit((origin[1], origin[2])):
                memo[key] = True
        return memo[key]

    for name, inst in old.netlist.insts.items():
        cell = old.cells[inst["cell"]]
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"] is not None and not cell["sequential"]:
                visit((name, pin))
    return {key for key, value in memo.items() if value}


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
    parser.add_argument("--placed", help="the start database's netlist: only its gates are read again")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="registers (glob) whose next state is built anew from the new netlist")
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

    # registers named by the level are built anew, changed or not as the patterns saw it
    rebuilt = {key for key in set(old.registers) & set(new.registers)
               if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.rebuild)}
    listed = {(item["register"], item["pin"]) for item in changed}
    for key in sorted(rebuilt):
        if (key, "D") not in listed:
            changed.append({"register": key, "pin": "D", "old_instance": old.registers[key],
                            "new_instance": new.registers[key], "support": []})

    # the inputs of macros (memories and partitions) are compared as register pins are
    macro_values, old_macro, new_macro = RandomValues(RANDOM_PATTERNS), {}, {}
    for name, point in macro_inputs(old, new):
        old_net = old.netlist.insts[name]["pins"][point]
        new_net = new.netlist.insts[name]["pins"][point]
        if evaluate(old, old_net, macro_values, old_macro, RANDOM_PATTERNS) != \
                evaluate(new, new_net, macro_values, new_macro, RANDOM_PATTERNS):
            changed.append({"register": f"{name}/{point}", "pin": point, "old_instance": name,
                            "new_instance": name, "support": [], "macro": True})
    placed = Netlist(args.placed, args.top) if args.placed else None
    substitutions, explained = find_substitutions(old, new, placed, changed, SUBSTITUTION_PATTERNS)
    explained = {point for point in explained if point[0] not in rebuilt}
    tainted = tainted_gates(old, substitutions)

    # nets of the start netlist that the new cones can read instead of new gates: equal on random
    # patterns first, then on every pattern of their joint inputs, and present in the layout
    signature_values = RandomValues(SIGNATURE_PATTERNS)
    old_cache, new_cache = {}, {}
    by_signature = {}
    for name, inst in old.netlist.insts.items():
        cell = cells[inst["cell"]]
        if cell["sequential"] or inst["cell"].startswith(("sg13g2_tie", "sg13g2_buf", "sg13g2_dlygate")):
            continue
        for pin, info in cell["pins"].items():
            if info["direction"] != "output" or info["function"] is None or pin not in inst["pins"]:
                continue
            if (name, pin) in tainted:
                continue
            if placed is not None:
                twin = placed.insts.get(name)
                if twin is None or cells.get(twin["cell"], {}).get("pins", {}).get(pin, {}).get("function") != info["function"]:
                    continue
            signature = evaluate(old, inst["pins"][pin], signature_values, old_cache, SIGNATURE_PATTERNS)
            by_signature.setdefault(signature, []).append((name, pin))
    mask = (1 << SIGNATURE_PATTERNS) - 1
    reuse_count = {"proven": 0, "unproven": 0}

    def proven_equal(new_net, old_net, inverted):
        gates_old, cuts_old, gates_new, cuts_new = {}, set(), {}, set()
        old.cone(old_net, gates_old, cuts_old)
        new.cone(new_net, gates_new, cuts_new)
        support = {cut for cut in cuts_old | cuts_new if not cut.startswith("const:")}
        if len(support) > REUSE_EXHAUSTIVE:
            return False
        width = 1 << len(support)
        values = patterns(support, width, True)
        before = evaluate(old, old_net, values, {}, width)
        after = evaluate(new, new_net, values, {}, width)
        return after == (before ^ ((1 << width) - 1) if inverted else before)

    def reusable(net):
        signature = evaluate(new, net, signature_values, new_cache, SIGNATURE_PATTERNS)
        for inverted, key in ((False, signature), (True, signature ^ mask)):
            for name, pin in by_signature.get(key, [])[:8]:
                if proven_equal(net, old.netlist.insts[name]["pins"][pin], inverted):
                    reuse_count["proven"] += 1
                    return name, pin, inverted
        if signature in by_signature or signature ^ mask in by_signature:
            reuse_count["unproven"] += 1
        return None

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

    reused = {}

    def emit(net):
        origin = new.source(net)
        if origin[0] == "const":
            return f"1'b{origin[1]}"
        if origin[0] != "gate":
            cut = cut_id(origin)
            name = "cut_" + re.sub(r"[^A-Za-z0-9_]", "_", cut)
            inputs.add((name, cut))
            # the start database's flop may keep the other polarity than the new netlist's; a new
            # register's spare flop copies the new netlist's flop
            if origin[0] == "reg" and origin[2] == "Q" and origin[1] in old.registers:
                if complement(old.registers[origin[1]]) != origin[3]:
                    return f"(~{name})"
            return name
        key = (origin[1], origin[2])
        if key in reused:
            return reused[key]
        match = reusable(net)
        if match is not None:
            name, pin, inverted = match
            cut = f"cell:{name}:{pin}"
            name = "old_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{name}_{pin}")
            inputs.add((name, cut))
            reused[key] = f"(~{name})" if inverted else name
            return reused[key]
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
    for (instance_name, pin), (net, inverted) in sorted(substitutions.items()):
        expression = emit(net)
        if inverted:
            expression = f"(~{expression})"
        if expression in ("1'b0", "1'b1"):
            sys.exit(f"eco_cones: the new driver of {instance_name}/{pin} is a constant")
        output = f"sink_{len(sinks)}"
        outputs.append(output)
        body.append(f"  assign {output} = {expression};")
        sinks.append({"output": output, "register": "", "instance": "drive:" + instance_name, "pin": pin})
    for index, item in enumerate(change for change in changed
                                 if (change["pin"] in ("D", "RESET_B") or change.get("macro"))
                                 and (change["register"], change["pin"]) not in explained):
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
        output = f"sink_{len(sinks)}"
        outputs.append(output)
        body.append(f"  assign {output} = {expression};")
        sinks.append({"output": output, "register": item["register"], "instance": item["old_instance"],
                      "pin": item["pin"]})

    # each new register on a spare flop, its D and reset from the new cones, its clock from the
    # register of the start netlist nearest to it by name that shares its clock
    new_flops = []
    clocks = {key: clock_root(new, new.netlist.insts[new.registers[key]]["pins"]["CLK"]) for key in new.registers}
    for key in added:
        instance = new.netlist.insts[new.registers[key]]
        if instance["cell"] != "sg13g2_dfrbpq_1":
            sys.exit(f"eco_cones: new register {key} is a {instance['cell']}, which no spare flop copies")
        peers = [other for other in old.registers if other in new.registers and clocks[other] == clocks[key]]
        if not peers:
            sys.exit(f"eco_cones: no register of the start netlist shares the clock {clocks[key]} of {key}")
        def shared(other):
            return len(os.path.commonprefix([key, other]))
        peer = max(sorted(peers), key=shared)
        new_flops.append({"register": key, "clock": clocks[key], "clock_like": old.registers[peer]})
        for pin in ("D", "RESET_B"):
            expression = emit(instance["pins"][pin])
            if pin == "RESET_B" and expression == "1'b1":
                continue
            if expression in ("1'b0", "1'b1"):
                sinks.append({"output": expression, "register": key, "instance": "new:" + key, "pin": pin})
                continue
            output = f"sink_{len(sinks)}"
            outputs.append(output)
            body.append(f"  assign {output} = {expression};")
            sinks.append({"output": output, "register": key, "instance": "new:" + key, "pin": pin})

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
            if key in added:
                if pin != "Q":
                    sys.exit(f"eco_cones: new register {key} is read at its pin {pin}")
                references[name] = {"kind": "flop", "register": key}
                continue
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
        "added_registers": added, "removed_registers": removed, "new_flops": new_flops,
        "changed": changed, "inputs": {name: cut for name, cut in sorted(inputs)}, "sinks": sinks,
    }
    json.dump(result, open(f"{args.out}/cones.json", "w"), indent=1)
    print(f"registers compared: {len(set(old.registers) & set(new.registers))} "
          f"(pins exhaustive {compared['exhaustive']}, random {compared['random']})")
    print(f"registers added: {len(added)}, removed: {len(removed)}")
    for item in changed:
        print(f"changed: {item['register']} {item['pin']} ({len(item['support'])} inputs)")
    for flop in new_flops:
        print(f"new register: {flop['register']} on a spare flop, clock {flop['clock']} as {flop['clock_like']}")
    # a removed register keeps its flop, whose loads the new cones no longer read
    for key in removed:
        print(f"removed register: {key}, left in place without loads")
    print(f"nets of the start netlist driven by new logic: {len(substitutions)}, which give "
          f"{len(explained)} of {len([item for item in changed if item['pin'] != 'CLK'])} changed register pins their new function")
    print(f"nets of the start netlist read again: {reuse_count['proven']} "
          f"(equal on random patterns but not proven: {reuse_count['unproven']})")
    print(f"cone: {len(inputs)} inputs, {len(body) - len(outputs)} gates before mapping, {len(outputs)} sinks")


if __name__ == "__main__":
    main()
