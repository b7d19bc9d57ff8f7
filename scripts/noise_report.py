#!/usr/bin/env python3
"""Crosstalk glitch check of the clock and reset nets of both levels, and the delay that coupling adds."""

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

import numpy

CLASS_ORDER = ("reset tree", "port reset", "port reset control", "synchronizer output", "PCLK monitor output",
               "chip reset", "test mode", "tied reset pin", "reset logic")


WIDTH_FRACTION = 0.2


class AnalysisError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# cell tables

class Cells:
    def __init__(self, path, margin_fraction, weaken):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise AnalysisError(f"cell tables {path} are missing")
        header = []
        rows = []
        with open(self.path) as table:
            lines = [line for line in table if not (line.startswith("#") and header.append(line) is None)]
        for row in csv.DictReader(lines):
            rows.append(row)
        text = " ".join(header)
        match = re.search(r"([0-9.]+) V, ", text)
        if not match:
            raise AnalysisError(f"{path}: no supply in the header")
        self.vdd = float(match.group(1))
        self.margin = margin_fraction
        self.receiver = collections.defaultdict(dict)
        self.transfer = collections.defaultdict(list)
        self.driver = collections.defaultdict(list)
        for row in rows:
            kind = row["table"]
            key = (row["cell"], row["pin"], row["level"])
            try:
                if kind == "receiver":
                    worst = row["condition"].startswith("worst") or row["cell"].startswith("RM_")
                    if not worst:
                        continue
                    width = float(row["width_ns"])
                    height = float(row["fail_height_v"]) if row["fail_height_v"] else math.inf
                    self.receiver[key][width] = min(height, self.receiver[key].get(width, math.inf))
                elif kind == "transfer":
                    self.transfer[key].append((float(row["width_ns"]), float(row["input_height_v"]), row["out_level"],
                                               float(row["out_height_v"]), float(row["out_width_ns"])))
                elif kind == "driver":
                    deviation = abs(float(row["out_v"]) - (self.vdd if row["level"] == "high" else 0.0))
                    self.driver[(row["cell"], row["level"])].append(
                        (deviation, float(row["resistance_ohm"]) * weaken))
                else:
                    raise AnalysisError(f"{path}: unknown table {kind}")
            except ValueError as error:
                raise AnalysisError(f"{path}: unparsed row {row}: {error}")
        for entries in self.driver.values():
            entries.sort()

    def holding(self, cell, level, current):
        """Largest chord resistance up to the deviation that the driver then sees, and that deviation."""
        entries = self.driver.get((cell, level))
        if not entries:
            raise AnalysisError(f"no holding table for {cell} held {level}")
        resistance = max(value for _, value in entries)
        while True:
            deviation = resistance * current
            above = [point for point, _ in entries if point >= deviation]
            ceiling = min(above) if above else entries[-1][0]
            candidate = max(value for point, value in entries if point <= ceiling)
            if candidate >= resistance or not above:
                return resistance, deviation
            resistance = candidate

    def chord(self, cell, level, deviation):
        entries = self.driver[(cell, level)]
        above = [point for point, _ in entries if point >= deviation]
        ceiling = min(above) if above else entries[-1][0]
        return max(value for point, value in entries if point <= ceiling)

    def limit(self, cell, pin, level, width):
        table = self.receiver.get((cell, pin, level))
        if not table:
            raise AnalysisError(f"no receiver limit for {cell} {pin} held {level}")
        # limits fall with width, so the grid point at or above the width bounds it
        wider = [height for grid, height in table.items() if grid >= width - 1e-9]
        if not wider:
            wider = [table[max(table)]]
        # no failure up to the supply counts as a limit at the supply
        return min(min(wider), self.vdd)

    def carry(self, cell, pin, level, height, width):
        rows = self.transfer.get((cell, pin, level))
        if not rows:
            raise AnalysisError(f"no transfer table for {cell} {pin} held {level}")
        widths = sorted({row[0] for row in rows})
        heights = sorted({row[1] for row in rows})
        top_width = min([grid for grid in widths if grid >= width - 1e-9] or [widths[-1]])
        top_height = min([grid for grid in heights if grid >= height - 1e-9] or [heights[-1]])
        chosen = [row for row in rows if row[0] <= top_width + 1e-9 and row[1] <= top_height + 1e-9]
        levels = {row[2] for row in rows}
        if len(levels) != 1:
            raise AnalysisError(f"transfer table for {cell} {pin} held {level} gives outputs at {levels}")
        out_height = max(row[3] for row in chosen) if chosen else 0.0
        # the output's width follows the input's between the grid's widths
        below = max([grid for grid in widths if grid <= width + 1e-9] or [widths[0]])

        def widest(grid):
            return max([row[4] for row in chosen if abs(row[0] - grid) < 1e-9] or [0.0])
        if top_width > below and width < top_width:
            share = (max(width, below) - below) / (top_width - below)
            out_width = widest(below) + share * (widest(top_width) - widest(below))
        else:
            out_width = widest(top_width)
        return levels.pop(), out_height, out_width


# parasitics

def read_spef(path, wanted):
    path = pathlib.Path(path)
    if not path.is_file():
        raise AnalysisError(f"parasitics {path} are missing")
    names = {}
    units = {"C": 1e-12, "R": 1.0}
    pin_net = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = plain(words[1])
                continue
            if key == "*C_UNIT":
                units["C"] = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                continue
            if key == "*R_UNIT":
                units["R"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                continue
            if key == "*D_NET":
                name = names.get(words[1], plain(words[1]))
                current = ({"name": name, "id": words[1], "pins": [], "res": [], "cap": [], "coupling": []}
                           if name in wanted else None)
                if current:
                    nets[name] = current
                section = "conn"
                this_net = name
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                continue
            if key == "*END":
                section = None
                current = None
                continue
            if key.startswith("*") and section not in ("conn",):
                continue
            if section == "conn" and key in ("*I", "*P"):
                pin_net[words[1]] = this_net
                if current is not None:
                    current["pins"].append((key, words[1], words[2]))
            elif current is None:
                continue
            elif section == "cap":
                if len(words) == 3:
                    current["cap"].append((words[1], float(words[2]) * units["C"]))
                elif len(words) == 4:
                    current["coupling"].append((words[1], words[2], float(words[3]) * units["C"]))
                else:
                    raise AnalysisError(f"{path}:{number}: unparsed capacitor: {line.strip()}")
            elif section == "res":
                if len(words) != 4:
                    raise AnalysisError(f"{path}:{number}: unparsed resistor: {line.strip()}")
                current["res"].append((words[1], words[2], float(words[3]) * units["R"]))

    def expand(node):
        head, colon, tail = node.partition(":")
        return names.get(head, plain(head)) + (colon + tail if colon else "")

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        head = node.partition(":")[0]
        return names.get(head, plain(head))

    # a coupling capacitor may name the other net's node first
    for net in nets.values():
        own_pins = {node for _, node, _ in net["pins"]}
        prefix = net["id"] + ":"
        coupling = []
        for a, b, value in net["coupling"]:
            if not (a in own_pins or a.startswith(prefix)):
                if not (b in own_pins or b.startswith(prefix)):
                    raise AnalysisError(f"{path}: coupling {a} {b} in {net['name']} touches neither of its nodes")
                a, b = b, a
            coupling.append((a, b, value, owner(b)))
        net["coupling"] = coupling
        net["pins"] = [(kind, node, expand(node), direction) for kind, node, direction in net["pins"]]
    return nets


# one net: the aggressors' ramps, all starting together, into the net's RC with its driver held
# through a linear resistance; the response is found exactly from the network's modes

def solve_net(spef_net, driver_node, slews, default_slew, vdd, extra_groups=None, extra_cap=None):
    nodes = {}

    def index(node):
        if node not in nodes:
            nodes[node] = len(nodes)
        return nodes[node]

    index(driver_node)
    for a, b, _ in spef_net["res"]:
        index(a)
        index(b)
    for a, _ in spef_net["cap"]:
        index(a)
    for a, _, _, _ in spef_net["coupling"]:
        index(a)
    for _, node, _, _ in spef_net["pins"]:
        index(node)
    for node in list(extra_cap or {}):
        index(node)
    count = len(nodes)
    conductance = numpy.zeros((count, count))
    for a, b, value in spef_net["res"]:
        g = 1.0 / max(value, 1e-3)
        i, j = nodes[a], nodes[b]
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g
    ground = numpy.zeros(count)
    coupled = numpy.zeros(count)
    groups = collections.defaultdict(lambda: numpy.zeros(count))
    missing = set()
    aggressors = collections.defaultdict(float)
    for a, value in spef_net["cap"]:
        ground[nodes[a]] += value
    for a, _, value, aggressor in spef_net["coupling"]:
        slew = slews.get(aggressor)
        if slew is None:
            missing.add(aggressor)
            slew = default_slew
        groups[round(slew, 6)][nodes[a]] += value * vdd / (slew * 1e-9)
        coupled[nodes[a]] += value
        aggressors[aggressor] += value
    for node, items in (extra_groups or {}).items():
        for slew, value in items.items():
            groups[slew][nodes[node]] += value
    for node, value in (extra_cap or {}).items():
        ground[nodes[node]] += value
    total = ground + coupled
    reachable = _connected(conductance, nodes[driver_node])
    if len(reachable) != count:
        lost = [node for node, k in nodes.items() if k not in reachable][:3]
        raise AnalysisError(f"{spef_net['name']}: nodes {lost} have no resistive path to the driver")
    current = sum(vector.sum() for vector in groups.values()) if groups else 0.0
    return {"nodes": nodes, "G": conductance, "C": total, "groups": dict(groups), "driver": nodes[driver_node],
            "current": float(current), "cap": float(total.sum()), "coupled": float(coupled.sum()),
            "ground": float(ground.sum()), "missing": missing, "aggressors": dict(aggressors),
            "ramp": max(groups) if groups else 0.0}


def transient(result, resistance, wanted):
    """Peak deviation and its width at every node, with the driver held through resistance."""
    count = len(result["C"])
    driver = result["driver"]
    keep = numpy.arange(count) if resistance > 0 else numpy.array([k for k in range(count) if k != driver])
    peaks = numpy.zeros(count)
    widths = numpy.zeros(count)
    if not len(keep) or not result["groups"]:
        return peaks, widths
    conductance = result["G"][numpy.ix_(keep, keep)].copy()
    if resistance > 0:
        conductance[driver, driver] += 1.0 / resistance
    # nodes without capacitance get a negligible one, so that every mode is finite
    capacitance = numpy.maximum(result["C"][keep], 1e-21)
    scale = 1.0 / numpy.sqrt(capacitance)
    rates, modes = numpy.linalg.eigh(scale[:, None] * conductance * scale[None, :])
    if rates.min() <= 0:
        raise AnalysisError("an RC network without a path to its driver")
    ramps = sorted(result["groups"])
    longest = ramps[-1] * 1e-9
    settle = 10.0 / rates.min()
    times = numpy.unique(numpy.concatenate([
        numpy.linspace(0.0, 2.0 * longest, 400), numpy.array(ramps) * 1e-9,
        longest + numpy.geomspace(longest / 100, longest + settle, 400)]))
    response = numpy.zeros((len(keep), len(times)))
    for slew in ramps:
        drive = modes.T @ (scale * result["groups"][slew][keep])
        start = -numpy.expm1(-numpy.outer(rates, times))
        late = times - slew * 1e-9
        stop = numpy.where(late > 0, -numpy.expm1(-numpy.outer(rates, numpy.maximum(late, 0.0))), 0.0)
        response += (drive / rates)[:, None] * (start - stop)
    voltage = (scale[:, None] * modes) @ response
    peaks[keep] = voltage.max(axis=1)
    rows = {k: row for row, k in enumerate(keep)}
    for k in wanted:
        if k not in rows:
            continue
        wave = voltage[rows[k]]
        top = int(numpy.argmax(wave))
        if wave[top] <= 0:
            continue
        # the linear response lies above the real one at every moment, so its time above a fifth of its
        # peak covers the real pulse's width at half height while the real peak is at least 0.4 of it
        half = wave[top] * WIDTH_FRACTION
        first = top
        while first > 0 and wave[first - 1] >= half:
            first -= 1
        last = top
        while last < len(wave) - 1 and wave[last + 1] >= half:
            last += 1
        rise = times[first] if first == 0 else numpy.interp(half, [wave[first - 1], wave[first]],
                                                             [times[first - 1], times[first]])
        fall = times[last] if last == len(wave) - 1 else numpy.interp(half, [wave[last + 1], wave[last]],
                                                                      [times[last + 1], times[last]])
        widths[k] = (fall - rise) * 1e9
    # sampling between grid points may miss a little of the peak
    return peaks * 1.01, widths


def _connected(conductance, start):
    seen = {start}
    todo = [start]
    while todo:
        k = todo.pop()
        for j in numpy.nonzero(conductance[k])[0]:
            if j not in seen:
                seen.add(j)
                todo.append(j)
    return seen


# the traced cones

def read_cones(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise AnalysisError(f"traced nets {path} are missing")
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise AnalysisError(f"{path}:{number}: unparsed line")
            cone, net, kind, full, inst, cell, pin, direction, inside = fields
            record = nets.setdefault(net, {"name": net, "cone": cone, "driver": None, "loads": []})
            entry = {"kind": kind, "full": full, "inst": inst, "cell": cell, "pin": pin, "inside": inside == "1"}
            if (kind == "pin" and direction == "output") or (kind == "port" and direction == "input"):
                record["driver"] = entry
            else:
                record["loads"].append(entry)
    for net in nets.values():
        if net["driver"] is None:
            raise AnalysisError(f"{path}: net {net['name']} has no driver")
    return nets


def read_slews(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise AnalysisError(f"slews {path} are missing")
    slews = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split("\t")
            if len(fields) != 2:
                raise AnalysisError(f"{path}:{number}: unparsed line")
            slews[plain(fields[0])] = float(fields[1])
    return slews


def classify(nets, stopping_cells):
    """Class of every net from the registers and ports that it comes from."""
    inputs = collections.defaultdict(list)
    for net in nets.values():
        for load in net["loads"]:
            if load["inside"] and load["kind"] == "pin":
                inputs[load["inst"]].append(net["name"])
    memo = {}

    def roots(name, depth=0):
        if name in memo:
            return memo[name]
        if depth > 200:
            raise AnalysisError(f"net {name}: the cone loops")
        net = nets[name]
        driver = net["driver"]
        if driver["kind"] == "port":
            found = {("port", driver["full"])}
        elif driver["cell"] in stopping_cells or driver["pin"] == "Q" or not inputs.get(driver["inst"]):
            found = {("cell", driver["inst"], driver["cell"])}
        else:
            found = set()
            for upstream in inputs[driver["inst"]]:
                found |= roots(upstream, depth + 1)
        memo[name] = found
        return found

    for net in nets.values():
        found = roots(net["name"])
        net["roots"] = found
        if net["cone"] == "clock":
            ports = sorted(item[1] for item in found if item[0] == "port")
            net["class"] = "clock " + "+".join(ports) if ports else "clock from a cell"
            continue
        labels = set()
        for item in found:
            if item[0] == "port":
                labels.add("chip reset" if item[1] == "rst_n" else "test mode" if item[1] == "test_mode" else
                           "reset logic")
                continue
            inst, cell = item[1], item[2]
            if cell.startswith("sg13g2_tie"):
                labels.add("tied reset pin")
            elif "repeat" in inst:
                labels.add("reset tree")
            elif "settle_top" in inst or "settle_low" in inst:
                labels.add("port reset")
            elif "_sync." in inst:
                labels.add("synchronizer output")
            elif "monitor" in inst or "stop_flag" in inst:
                labels.add("PCLK monitor output")
            elif "hold_q" in inst:
                labels.add("port reset control")
            else:
                labels.add("reset logic")
        net["class"] = next(label for label in CLASS_ORDER if label in labels)


def topological(nets):
    order = []
    state = {}
    consumers = collections.defaultdict(set)
    output_of = {}
    for net in nets.values():
        if net["driver"]["kind"] == "pin":
            output_of[net["driver"]["inst"]] = net["name"]
    for net in nets.values():
        for load in net["loads"]:
            if load["inside"] and load["kind"] == "pin" and load["inst"] in output_of:
                consumers[net["name"]].add(output_of[load["inst"]])
    indegree = collections.Counter()
    for name, after in consumers.items():
        for other in after:
            if other != name:
                indegree[other] += 1
    ready = [name for name in nets if indegree[name] == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for other in consumers.get(name, ()):
            if other == name:
                continue
            indegree[other] -= 1
            if indegree[other] == 0:
                ready.append(other)
    if len(order) != len(nets):
        raise AnalysisError("the traced cones hold a loop")
    return order, output_of


# one level in one corner

class Level:
    def __init__(self, name, folder, spef, cells, port_driver, partition_master=None):
        self.name = name
        self.folder = pathlib.Path(folder)
        self.cells = cells
        self.port_driver = port_driver
        self.partition_master = partition_master
        self.nets = read_cones(self.folder / "nets.tsv")
        self.slews = read_slews(self.folder / "slews.tsv")
        self.default_slew = min(self.slews.values())
        stopping = {net["driver"]["cell"] for net in self.nets.values()
                    if net["driver"]["kind"] == "pin" and net["driver"]["pin"] == "Q"}
        if partition_master:
            stopping.add(partition_master)
        classify(self.nets, stopping)
        self.order, self.output_of = topological(self.nets)
        self.spef = read_spef(spef, set(self.nets))
        for name in self.nets:
            if name not in self.spef:
                raise AnalysisError(f"{spef}: no parasitics for traced net {name}")
        self.solved = {}
        self.results = {}
        self.net_rows = []

    def solve(self, name, extra_groups=None, extra_cap=None):
        net = self.nets[name]
        spef_net = self.spef[name]
        driver = net["driver"]
        node = None
        for kind, raw, full, direction in spef_net["pins"]:
            if driver["kind"] == "port" and kind == "*P" and full == driver["full"]:
                node = raw
            elif driver["kind"] == "pin" and kind == "*I" and full.replace(":", "/") == driver["full"]:
                node = raw
        if node is None:
            raise AnalysisError(f"{name}: driver {driver['full']} is not in the parasitics")
        pin_nodes = {}
        for kind, raw, full, direction in spef_net["pins"]:
            pin_nodes[full.replace(":", "/") if kind == "*I" else full] = raw
        cache = (name, bool(extra_groups))
        if cache in self.results:
            return self.results[cache]
        raw_groups = {}
        raw_cap = {}
        for pin, groups in (extra_groups or {}).items():
            if pin not in pin_nodes:
                raise AnalysisError(f"{name}: partition pin {pin} is not in the parasitics")
            raw_groups[pin_nodes[pin]] = groups
            raw_cap[pin_nodes[pin]] = extra_cap[pin]
        result = solve_net(spef_net, node, self.slews, self.default_slew, self.cells.vdd, raw_groups, raw_cap)
        self.results[cache] = result
        result["pin_nodes"] = pin_nodes
        result["driver_node"] = node
        return result

    def driver_cell(self, net):
        driver = net["driver"]
        return self.port_driver if driver["kind"] == "port" else driver["cell"]


def held_levels(cells, cell):
    return [level for level in ("high", "low") if (cell, level) in cells.driver] or ["high", "low"]


def analyse(level, injected=None, boundary=None, instance=""):
    """Glitches at every sink of one level.

    injected: glitch arriving at a port of this level from the level above, by port name and held level.
    boundary: for each partition pin of this level, the coupling of the partition's own port net.
    """
    cells = level.cells
    vdd = cells.vdd
    carried = collections.defaultdict(list)
    rows = []
    pins_out = {}
    net_rows = level.net_rows
    for name in level.order:
        net = level.nets[name]
        driver = net["driver"]
        cell = level.driver_cell(net)
        extra_groups = {}
        extra_cap = {}
        if boundary:
            for load in net["loads"]:
                if load["inside"] and load["cell"] == level.partition_master:
                    own = boundary.get(load["pin"])
                    if own is None:
                        raise AnalysisError(f"{name}: partition pin {load['pin']} has no analysis inside")
                    extra_groups[load["full"]] = own["groups"]
                    extra_cap[load["full"]] = own["cap"]
        port_fed = driver["kind"] == "port" and injected is not None
        if port_fed and driver["full"] not in injected:
            raise AnalysisError(f"{instance}{name}: no glitch from the level above for port {driver['full']}")
        result = level.solve(name, extra_groups, extra_cap)
        wanted = {result["nodes"][result["pin_nodes"][load["full"]]] for load in net["loads"]
                  if load["inside"] and load["full"] in result["pin_nodes"]}
        for held in held_levels(cells, cell):
            key = (name, held, port_fed, bool(extra_groups))
            if key not in level.solved:
                if port_fed:
                    resistance = 0.0
                    peaks, widths = transient(result, 0.0, wanted)
                else:
                    resistance, _ = cells.holding(cell, held, result["current"])
                    peaks, widths = transient(result, resistance, wanted)
                    better = cells.chord(cell, held, peaks[result["driver"]])
                    if better < resistance * 0.999:
                        resistance = better
                        peaks, widths = transient(result, resistance, wanted)
                level.solved[key] = (resistance, peaks, widths)
            resistance, peaks, widths = level.solved[key]
            incoming = list(carried[(name, held)])
            if port_fed:
                incoming.append(injected[driver["full"]][held])
            loads_peak = max([float(peaks[k]) for k in wanted] or [0.0])
            net_rows.append({"instance": instance, "net": name, "class": net["class"], "held": held, "driver": cell,
                             "resistance": resistance, "own": min(loads_peak, vdd),
                             "carried": sum(item[0] for item in incoming), "coupled_ff": result["coupled"] * 1e15,
                             "ground_ff": result["ground"] * 1e15,
                             "aggressor": max(result["aggressors"], key=result["aggressors"].get, default="-"),
                             "aggressor_ff": max(result["aggressors"].values(), default=0.0) * 1e15})
            for load in net["loads"]:
                if not load["inside"]:
                    continue
                node = result["pin_nodes"].get(load["full"])
                if node is None:
                    raise AnalysisError(f"{name}: load {load['full']} is not in the parasitics")
                k = result["nodes"][node]
                own = min(float(peaks[k]), vdd)
                height = min(own + sum(item[0] for item in incoming), vdd)
                # glitches that meet are taken at their summed height over their summed width
                total_width = float(widths[k]) + sum(item[1] for item in incoming)
                record = {"level": level.name, "instance": instance, "net": name, "class": net["class"],
                          "cone": net["cone"], "held": held, "pin": load["full"], "cell": load["cell"],
                          "lib_pin": load["pin"], "own": own, "own_width": float(widths[k]),
                          "carried": sum(item[0] for item in incoming), "height": height, "width": total_width,
                          "driver": cell, "resistance": resistance, "coupled_ff": result["coupled"] * 1e15,
                          "ground_ff": result["ground"] * 1e15, "ramp": result["ramp"]}
                if load["cell"] == level.partition_master:
                    pins_out.setdefault(load["full"], {})[held] = (height, total_width)
                    continue
                sink = (net["cone"] == "reset" and load["pin"] == "RESET_B") or \
                    (net["cone"] == "clock" and load["pin"] in ("CLK", "A_CLK", "B_CLK"))
                if sink:
                    limit = cells.limit(load["cell"], load["pin"], held, total_width)
                    record["limit"] = limit
                    record["slack"] = limit * (1.0 - cells.margin) - height
                    rows.append(record)
                    continue
                out_net = level.output_of.get(load["inst"])
                if out_net is None:
                    raise AnalysisError(f"{name}: load {load['full']} ({load['cell']}) is neither a sink nor a tree cell")
                out_level, out_height, out_width = cells.carry(load["cell"], load["pin"], held, height, total_width)
                if out_height > 0.005:
                    carried[(out_net, out_level)].append((out_height, out_width))
    return rows, pins_out


def port_summary(level):
    """The partition's port nets as the top sees them: coupling currents by slew, and capacitance."""
    summary = {}
    for name, net in level.nets.items():
        if net["driver"]["kind"] == "port":
            result = level.solve(name)
            summary[net["driver"]["full"]] = {"groups": {slew: float(vector.sum())
                                                         for slew, vector in result["groups"].items()},
                                              "cap": result["cap"]}
    return summary


# timing with coupling

def read_timing(folder, step):
    path = pathlib.Path(folder) / f"timing_{step}.tsv"
    if not path.is_file():
        raise AnalysisError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        figures[fields[0]] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
    for key in ("hold_worst", "hold_registers_worst", "removal_worst", "recovery_worst",
                "recovery_first_stage_worst"):
        if key not in figures:
            raise AnalysisError(f"{path}: no {key}")
    return figures


def read_arrivals(folder, step):
    path = pathlib.Path(folder) / f"arrivals_{step}.tsv"
    if not path.is_file():
        raise AnalysisError(f"{path} is missing")
    arrivals = {}
    for line in path.read_text().splitlines():
        pin, early, late = line.split("\t")
        try:
            values = (float(early), float(late))
        except ValueError:
            continue
        if all(math.isfinite(value) and abs(value) < 1e6 for value in values):
            arrivals[plain(pin)] = values
    return arrivals


def delay_rows(level):
    base = read_arrivals(level.folder, "trace")
    coupled = read_arrivals(level.folder, "delay")
    by_class = collections.defaultdict(list)
    for net in level.nets.values():
        for load in net["loads"]:
            if load["inside"] and load["full"] in base and load["full"] in coupled:
                by_class[net["class"]].append((base[load["full"]], coupled[load["full"]]))
    rows = []
    for group, pairs in sorted(by_class.items()):
        late = max(after[1] - before[1] for before, after in pairs)
        early = min(after[0] - before[0] for before, after in pairs)
        insertion = max(before[1] for before, _ in pairs)
        insertion_coupled = max(after[1] for _, after in pairs)
        spread = max(before[1] for before, _ in pairs) - min(before[0] for before, _ in pairs)
        spread_coupled = max(after[1] for _, after in pairs) - min(after[0] for _, after in pairs)
        rows.append({"class": group, "pins": len(pairs), "late": late, "early": early, "insertion": insertion,
                     "insertion_coupled": insertion_coupled, "spread": spread, "spread_coupled": spread_coupled})
    return rows, read_timing(level.folder, "trace"), read_timing(level.folder, "delay")


# report

def scale_coupling(source, target, factor, nets=None):
    """A copy of the parasitics with the coupling capacitors of the named nets (all without a list)
    scaled, for late or early timing at a Miller factor."""
    names = {}
    section = None
    scaled = True
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words and words[0] in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                section = words[0]
                if words[0] == "*D_NET":
                    scaled = nets is None or plain(names.get(words[1], words[1])) in nets
            elif section == "*CAP" and len(words) == 4 and scaled:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:.6g}\n"
            out.write(line)


def traced_nets(path):
    """The clock and reset nets that the trace step wrote."""
    nets = set()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) > 1:
            nets.add(plain(fields[1]))
    if not nets:
        raise AnalysisError(f"{path} names no net")
    return nets


def main():
    if len(sys.argv) in (5, 6) and sys.argv[1] == "--scale-coupling":
        nets = traced_nets(sys.argv[5]) if len(sys.argv) == 6 else None
        scale_coupling(sys.argv[3], sys.argv[4], float(sys.argv[2]), nets)
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:CELLS_CSV:PARTITION_FOLDER:PARTITION_SPEF:TOP_FOLDER:TOP_SPEF")
    parser.add_argument("--partition-master", default="hub_port")
    parser.add_argument("--port-driver", default="sg13g2_buf_4", help="cell that holds every input port")
    parser.add_argument("--margin", type=float, default=0.2, help="share of each limit kept in hand")
    parser.add_argument("--weaken", type=float, default=1.0, help="holding resistance multiplied by this")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sinks", help="every sink's figures as a table")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    lines = []
    sink_rows = []
    net_rows = []
    failures = []
    try:
        for spec in arguments.corner:
            parts = spec.split(":")
            if len(parts) != 6:
                raise AnalysisError(f"corner {spec} is not NAME:CELLS:PARTITION:SPEF:TOP:SPEF")
            corner, cells_path, port_folder, port_spef, top_folder, top_spef = parts
            cells = Cells(cells_path, arguments.margin, arguments.weaken)
            print(f"{corner}: reading the partition", file=sys.stderr, flush=True)
            partition = Level("hub_port", port_folder, port_spef, cells, arguments.port_driver)
            print(f"{corner}: reading the top", file=sys.stderr, flush=True)
            top = Level("hub_top", top_folder, top_spef, cells, arguments.port_driver, arguments.partition_master)

            # the partition alone, its ports held by the constraints' driving cell
            alone, _ = analyse(partition)
            # the top with every partition's port nets loading its pins, then each partition fed from the top
            boundary = port_summary(partition)
            rows, pins_out = analyse(top, boundary=boundary)
            instances = sorted({load["inst"] for net in top.nets.values() for load in net["loads"]
                                if load["inside"] and load["cell"] == arguments.partition_master})
            fed = []
            for instance in instances:
                injected = {}
                for full, levels in pins_out.items():
                    owner, _, pin = full.rpartition("/")
                    if owner == instance:
                        injected[pin] = {held: levels.get(held, (0.0, 0.0)) for held in ("high", "low")}
                inside, _ = analyse(partition, injected=injected, instance=instance + "/")
                fed.extend(inside)
            for row in alone:
                row["scope"] = "hub_port alone"
            for row in rows:
                row["scope"] = "hub_top"
            for row in fed:
                row["scope"] = "hub_top, inside " + row["instance"].rstrip("/")
            everything = alone + rows + fed
            for row in everything:
                row["corner"] = corner
            sink_rows.extend(everything)
            for level in (partition, top):
                for row in level.net_rows:
                    row.update(corner=corner, level=level.name)
                    net_rows.append(row)
            lines.extend(corner_report(corner, cells, partition, top, alone, rows, fed, failures))
    except AnalysisError as error:
        print(f"NOISE REPORT ERROR: {error}", file=sys.stderr)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines + [f"ERROR: {error}", "NOISE REPORT FAIL"]) + "\n")
        return 2

    if arguments.sinks:
        write_sinks(arguments.sinks, sink_rows)
        columns = ("corner", "level", "instance", "class", "net", "held", "driver", "resistance", "own", "carried",
                   "coupled_ff", "ground_ff", "aggressor", "aggressor_ff")
        with open(pathlib.Path(arguments.sinks).with_name("nets.tsv"), "w") as table:
            table.write("\t".join(columns) + "\n")
            for row in net_rows:
                table.write("\t".join(f"{row[c]:.4f}" if isinstance(row[c], float) else str(row[c])
                                       for c in columns) + "\n")
    timing = [row for row in failures if "timing" in row]
    sinks = len(failures) - len(timing)
    for row in timing:
        lines.append(f"timing with coupling below its target: {row['timing']}")
    verdict = "NOISE REPORT FAIL" if failures else "NOISE REPORT PASS"
    reasons = ([f"{sinks} sinks over their limit"] if sinks else []) + \
        ([f"{len(timing)} timing figures below their targets"] if timing else [])
    lines.append(verdict + (": " + ", ".join(reasons) if reasons else ""))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-60:]))
    return 1 if failures else 0


# judged with coupling: hold between registers, and removal and recovery at the targets of
# "Reset distribution". Hold from input ports is reported only: its launch clock is in the
# port's delay, where the timer credits none of the clock path that launch and capture share
TIMING_TARGETS = {"hold_registers_worst": 0.0, "removal_worst": 0.1, "recovery_worst": 1.0,
                  "recovery_first_stage_worst": 0.0}


def corner_report(corner, cells, partition, top, alone, rows, fed, failures):
    lines = [f"== corner {corner}: supply {cells.vdd} V, each sink passes at most {1 - cells.margin:.0%} of its limit", ""]
    for scope, group in (("hub_port alone", alone), ("hub_top", rows), ("hub_top with its partitions", fed)):
        worst = {}
        for row in group:
            key = row["class"]
            if key not in worst or row["slack"] < worst[key]["slack"]:
                worst[key] = row
        lines.append(f"{scope}: {len(group)} sink checks")
        lines.append(f"  {'class':24} {'sinks':>6} {'over':>5} {'worst_V':>8} {'width':>6} {'limit':>6} "
                     f"{'slack':>7}  worst sink")
        counts = collections.Counter(row["class"] for row in group)
        over = collections.Counter(row["class"] for row in group if row["slack"] < 0)
        for key in sorted(worst):
            row = worst[key]
            limit = f"{row['limit']:.3f}"
            lines.append(f"  {key:24} {counts[key]:6d} {over[key]:5d} {row['height']:8.3f} {row['width']:6.2f} "
                         f"{limit:>6} {row['slack']:7.3f}  {row['instance']}{row['pin']} held {row['held']}")
        lines.append("")
        for row in group:
            if row["slack"] < 0 and scope != "hub_port alone":
                failures.append(row)
    over_rows = sorted([row for row in rows + fed if row["slack"] < 0], key=lambda row: row["slack"])
    if over_rows:
        lines.append(f"sinks over their limit at {corner}, worst 30 of {len(over_rows)}:")
        for row in over_rows[:30]:
            lines.append(f"  {row['instance']}{row['pin']} ({row['cell']}) held {row['held']}: {row['height']:.3f} V "
                         f"over {row['width']:.2f} ns against {row['limit']:.3f} V, net {row['net']} "
                         f"({row['class']}), driver {row['driver']}")
        lines.append("")
    alone_over = [row for row in alone if row["slack"] < 0]
    if alone_over:
        lines.append(f"partition alone: {len(alone_over)} sinks over, judged again with the top's glitches above")
        lines.append("")

    for level in (partition, top):
        classes, before, after = delay_rows(level)
        lines.append(f"{level.name} delay from coupling on the clock and reset nets (late at Miller factor 2, "
                     f"early at 0, against 1; other nets at 1):")
        lines.append(f"  {'class':24} {'pins':>6} {'late+':>7} {'early-':>7} {'insertion':>9} {'coupled':>8} "
                     f"{'spread':>7} {'coupled':>8}")
        for row in classes:
            lines.append(f"  {row['class']:24} {row['pins']:6d} {row['late']:7.3f} {row['early']:7.3f} "
                         f"{row['insertion']:9.3f} {row['insertion_coupled']:8.3f} {row['spread']:7.3f} "
                         f"{row['spread_coupled']:8.3f}")
        for key in ("hold_worst", "hold_registers_worst", "removal_worst", "recovery_worst",
                    "recovery_first_stage_worst", "setup_worst"):
            if key in before and key in after:
                target = TIMING_TARGETS.get(key)
                mark = "" if target is None else f"  (target {target:.3f})"
                lines.append(f"  {key:20} {before[key][0]:8.3f} -> {after[key][0]:8.3f}{mark}  {after[key][1]}")
                if target is not None and after[key][0] < target:
                    failures.append({"timing": f"{level.name} {corner} {key} {after[key][0]:.3f} ns against {target:.3f} ns",
                                     "slack": after[key][0] - target})
        lines.append("")
    return lines


def write_sinks(path, rows):
    columns = ("corner", "scope", "class", "net", "pin", "cell", "held", "own", "own_width", "carried",
               "height", "width", "limit", "slack", "driver", "resistance", "ramp", "coupled_ff", "ground_ff")
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row.get(column, "")
                if column == "pin":
                    value = row["instance"] + value
                values.append(f"{value:.4f}" if isinstance(value, float) else str(value))
            table.write("\t".join(values) + "\n")


if __name__ == "__main__":
    sys.exit(main())
