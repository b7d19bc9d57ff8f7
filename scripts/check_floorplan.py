#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan plan."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = {"hub_port": 52.0, "hub_top": 54.0}
UTILIZATION_BAND = 4.0
TOP_ROUTING_LAYER = {"hub_port": "Metal5", "hub_top": "TopMetal2"}
SCAN_DOMAINS = {"hub_port": {"clk_core", "pclk_dn"}, "hub_top": {"clk_core", "aclk", "pclk_us"}}
# chains of the level's own flops; none longer than the partition's longest plan
SCAN_CHAINS = {"hub_port": 5, "hub_top": 11}
SCAN_CHAIN_MAX = 950
# die width over height
ASPECT_RATIO = {"hub_top": (1.9, 2.1)}
PIPE_REACH_UM = 50.0
SRAM_CHANNEL_UM = (60.0, 100.0)
PARTITION_CHANNEL_UM = 40.0
PARTITION_BAND_UM = (15.0, 25.0)
PIPE_PORTS = {
    "hub_port": (("pipe_tx_",), ("pipe_rx_", "pipe_phy_status")),
    "hub_top": (("pipe_us_tx_",), ("pipe_us_rx_", "pipe_us_phy_status")),
}
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"sg13g2_df")
# spare cells for metal-only changes, by name; their share of the level's logic cells
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_SHARE = (0.8, 1.5)
SPARE_CLUSTER_UM = 40.0
SRAM_32 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_16 = "RM_IHPSG13_2P_256x16_c2_bm_bist"

PORT_SIDES = {
    "hub_port": [
        ("south", ["pipe_*", "link_*", "pclk_dn", "scan_in*", "scan_out*"]),
        ("north", ["down_*", "up_*", "cfg_*", "sts_*", "clk_core", "rst_n", "test_mode", "scan_en"]),
    ],
    "hub_top": [
        ("west", ["s_axi_*", "rst_n", "test_mode", "scan_en"] + [f"scan_{d}[{i}]" for d in ("in", "out") for i in range(11)]),
        ("north", ["pipe_us_*", "link_us_*", "pclk_us", "clk_core"]),
        ("south", ["pipe_dn*", "link_dn*", "pclk_dn*"] + [f"scan_{d}[{i}]" for d in ("in", "out") for i in range(11, 31)]),
    ],
}


class Failures:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, rule, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {rule}: {detail}")
        if not ok:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in statements(section("PINS")):
        words = statement.split()
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in statement,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }

    for statement in statements(section("NETS")):
        words = statement.split()
        # a routed net's points follow its first '+'
        terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in terminals]

    for statement in statements(section("BLOCKAGES")):
        rect = re.search(r"- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rect:
            design["blockages"].append(tuple(int(value) / units for value in rect.groups()))
    return design


def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set ::env\((\w+)\) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    settings[match.group(1)] = rest[1:index]
                    break
        else:
            settings[match.group(1)] = rest.split("\n", 1)[0].strip()
    return settings


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(at, die, tolerance=1.0):
    x, y = at
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def drivers_and_loads(design, macros):
    driver = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(owner, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    return driver, loads


def check_level(level, design, macros, settings, failures):
    die = design["die"]
    components = design["components"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))
    row_height = sorted({round(b[1] - a[1], 3) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})[0]
    core = (core[0], core[1], core[2], core[3] + row_height)

    cell_area = 0.0
    macro_area = 0.0
    partition_area = 0.0
    srams = {}
    partitions = {}
    spares = []
    spare_area = 0.0
    logic_cells = 0
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None:
            failures.check(False, "views", f"{component['master']} of {name} is in no LEF")
            continue
        width, height = master["size"]
        if component["master"] == "hub_port":
            partitions[name] = component
            partition_area += width * height
        elif master["class"].startswith("BLOCK"):
            srams[name] = component
            macro_area += width * height
        elif "SPACER" not in master["class"] and "WELLTAP" not in master["class"]:
            cell_area += width * height
            if SPARE.match(name):
                spare_area += width * height
                spares.append(name)
            else:
                logic_cells += 1

    if level in ASPECT_RATIO:
        low, high = ASPECT_RATIO[level]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        failures.check(low <= ratio <= high, "aspect ratio",
                       f"{ratio:.2f}:1 ({die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um), limits {low} to {high}")

    # utilization as the specification defines it, and where the tree and repair still to come take it
    placeable = (core[2] - core[0]) * (core[3] - core[1]) - partition_area
    repair = float(settings.get("REPAIR_AREA_FACTOR", "1.18"))
    placed_utilization = 100.0 * (cell_area + macro_area) / placeable
    projected_utilization = 100.0 * (cell_area * repair + macro_area) / placeable
    target = TARGET_UTILIZATION[level]
    failures.check(abs(placed_utilization - target) <= UTILIZATION_BAND, "utilization",
                   f"{placed_utilization:.1f}% placed, target {target}% +- {UTILIZATION_BAND} "
                   f"({projected_utilization:.1f}% once x {repair} for tree and repair), "
                   f"{100.0 * (cell_area - spare_area + macro_area) / placeable:.1f}% without the spare cells")
    check_spares(spares, spare_area, logic_cells, components, macros, core, failures)
    failures.check(float(settings.get("CORE_UTILIZATION", "0")) == target, "settings: CORE_UTILIZATION",
                   f"{settings.get('CORE_UTILIZATION')} against {target}")

    failures.check(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER[level], "settings: routing layers",
                   f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                   f"top {TOP_ROUTING_LAYER[level]}")
    failures.check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"), "settings: lowest routing layer",
                   f"{settings.get('MIN_ROUTING_LAYER')}")
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_index = layer_order.index(TOP_ROUTING_LAYER[level])
    high_pins = [n for n, p in design["pins"].items()
                 if not p["special"] and p["layer"] and layer_order.index(p["layer"]) > top_index]
    failures.check(not high_pins, "signal pins on routing layers", f"{len(high_pins)} above {TOP_ROUTING_LAYER[level]}"
                   + (f", such as {high_pins[0]}" if high_pins else ""))

    # keep-outs around every SRAM
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    for name, component in sorted(srams.items()):
        box = box_of(component, macros)
        keep = (max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                min(box[2] + halo[0], core[2]), min(box[3] + halo[1], core[3]))
        covered = any(b[0] <= keep[0] + 0.01 and b[1] <= keep[1] + 0.01 and b[2] >= keep[2] - 0.01 and b[3] >= keep[3] - 0.01
                      for b in design["blockages"])
        intruders = [n for n, c in components.items() if n not in srams and n not in partitions
                     and c["origin"] and overlaps(box_of(c, macros), keep)]
        failures.check(halo[0] > 0 and halo[1] > 0 and covered and not intruders, f"keep-out {name}",
                       f"halo {halo}, blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside")

    # pin sides
    for side, patterns in PORT_SIDES[level]:
        wrong = [(n, side_of(p["at"], die)) for n, p in design["pins"].items()
                 if not p["special"] and p["at"] and matches(n, patterns) and side_of(p["at"], die) != side]
        count = sum(1 for n, p in design["pins"].items() if not p["special"] and matches(n, patterns))
        failures.check(count > 0 and not wrong, f"pins on the {side} edge",
                       f"{count - len(wrong)} of {count}" + (f", {wrong[0][0]} on the {wrong[0][1]} edge" if wrong else ""))
    unplaced = [n for n, p in design["pins"].items() if not p["special"] and p["at"] is None]
    failures.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced")

    if level == "hub_port":
        check_port_macros(srams, components, macros, core, failures)
    else:
        check_top_macros(srams, partitions, components, macros, design, core, die, failures)

    driver, loads = drivers_and_loads(design, macros)
    design["pin_net"] = {term: net for net, terms in design["nets"].items() for term in terms}
    check_pipe_registers(level, design, driver, loads, macros, failures)
    check_scan(level, design, driver, loads, macros, failures)


def check_spares(spares, spare_area, logic_cells, components, macros, core, failures):
    clusters = {}
    for name in spares:
        box = box_of(components[name], macros)
        clusters.setdefault(SPARE.match(name).group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    share = 100.0 * len(spares) / max(logic_cells, 1)
    failures.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], "spare cells",
                   f"{len(spares)} cells ({share:.2f}% of {logic_cells} logic cells, ties included), "
                   f"{spare_area:.0f} um2, limits {SPARE_SHARE[0]}% to {SPARE_SHARE[1]}%")

    # each cluster together, and the clusters over the core in a 3 x 3 grid of regions
    loose = []
    regions = set()
    for cluster, points in sorted(clusters.items()):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if max(abs(p[0] - x) + abs(p[1] - y) for p in points) > SPARE_CLUSTER_UM:
            loose.append(cluster)
        regions.add((min(int(3 * (x - core[0]) / (core[2] - core[0])), 2), min(int(3 * (y - core[1]) / (core[3] - core[1])), 2)))
    failures.check(len(clusters) >= 10 and not loose, "spare clusters",
                   f"{len(clusters)} clusters, {len(loose)} with a cell over {SPARE_CLUSTER_UM:.0f} um from their centre"
                   + (f" (spare_{loose[0]})" if loose else ""))
    failures.check(len(regions) >= 3, "spare spread", f"clusters in {len(regions)} of 9 regions of the core")


def check_port_macros(srams, components, macros, core, failures):
    pairs = {}
    for name, component in srams.items():
        kind = "tx" if "tx" in name else "rx" if "rx" in name else "?"
        pairs.setdefault(kind, []).append((box_of(component, macros), component, name))
    failures.check(sorted(pairs) == ["rx", "tx"] and all(len(p) == 2 for p in pairs.values()),
                   "SRAM pairs", f"{ {k: len(v) for k, v in pairs.items()} }")
    for kind, pair in pairs.items():
        if len(pair) != 2:
            continue
        lower, upper = sorted(pair, key=lambda item: item[0][1])
        channel = upper[0][1] - lower[0][3]
        failures.check(lower[1]["orient"] == "FS" and upper[1]["orient"] == "N", f"SRAM {kind} pair faces its channel",
                       f"lower {lower[1]['orient']}, upper {upper[1]['orient']}")
        failures.check(SRAM_CHANNEL_UM[0] <= channel <= SRAM_CHANNEL_UM[1], f"SRAM {kind} channel",
                       f"{channel:.1f} um")
        flush = all(abs(item[0][0] - core[0]) < 0.01 for item in pair)
        failures.check(flush, f"SRAM {kind} pair flush west", f"x {pair[0][0][0]:.2f} and {pair[1][0][0]:.2f}")
    if "tx" in pairs and "rx" in pairs:
        failures.check(max(b[0][3] for b in pairs["tx"]) < min(b[0][1] for b in pairs["rx"]),
                       "transmit pair below receive pair", "")


def check_top_macros(srams, partitions, components, macros, design, core, die, failures):
    ordered = sorted(partitions.items(), key=lambda item: item[1]["origin"][0])
    failures.check(len(ordered) == 4, "partitions", f"{len(ordered)} of 4")
    boxes = [box_of(c, macros) for _, c in ordered]
    names = [n for n, _ in ordered]
    failures.check(names == sorted(names), "partitions west to east", " ".join(names))
    for name, component in ordered:
        box = box_of(component, macros)
        band = box[1] - core[1]
        failures.check(component["orient"] == "N" and PARTITION_BAND_UM[0] <= band <= PARTITION_BAND_UM[1],
                       f"partition {name}", f"{component['orient']}, {band:.1f} um above the core's south edge")
    for (a, b) in zip(boxes, boxes[1:]):
        failures.check(0 <= b[0] - a[2] <= PARTITION_CHANNEL_UM, "partition channel", f"{b[0] - a[2]:.1f} um")
    width = die[2] - die[0]
    upstream = [(n, c) for n, c in srams.items() if c["master"] == SRAM_32]
    failures.check(len(upstream) == 2, "upstream SRAMs", f"{len(upstream)} of 2")
    sides = set()
    for name, component in upstream:
        box = box_of(component, macros)
        sides.add("west" if (box[0] + box[2]) / 2 < width / 2 else "east")
        failures.check(component["orient"] in ("N", "FN") and core[3] - box[3] < 20.0, f"SRAM {name} on the north edge",
                       f"{component['orient']}, {core[3] - box[3]:.1f} um below the core's edge, pins facing south")
    failures.check(sides == {"west", "east"}, "upstream SRAMs either side of the centre", " ".join(sorted(sides)))
    for name, component in srams.items():
        if component["master"] == SRAM_16:
            box = box_of(component, macros)
            centre = (box[0] + box[2]) / 2
            failures.check(width / 3 <= centre <= 2 * width / 3, f"SRAM {name} at the centre", f"x {centre:.0f}")
    for index, (name, _) in enumerate(ordered):
        box = boxes[index]
        pins = [(n, p) for n, p in design["pins"].items() if re.match(rf"(pipe_dn{index}_|link_dn{index}_|pclk_dn{index}$)", n)]
        outside = [n for n, p in pins if not (box[0] <= p["at"][0] <= box[2])]
        failures.check(pins and not outside, f"pins of port {index} under its partition",
                       f"{len(pins) - len(outside)} of {len(pins)}" + (f", {outside[0]} outside" if outside else ""))
    centre_pins = [(n, p) for n, p in design["pins"].items() if matches(n, ["pipe_us_*", "link_us_*", "pclk_us", "clk_core"])]
    off = [n for n, p in centre_pins if not (width / 4 <= p["at"][0] <= 3 * width / 4)]
    failures.check(centre_pins and not off, "upstream pins at the north edge centre",
                   f"{len(centre_pins) - len(off)} of {len(centre_pins)}" + (f", {off[0]} off centre" if off else ""))


def check_pipe_registers(level, design, driver, loads, macros, failures):
    outputs, inputs = PIPE_PORTS[level]
    for kind, prefixes in (("output", outputs), ("input", inputs)):
        far = []
        count = 0
        for name, pin in design["pins"].items():
            if not name.startswith(prefixes):
                continue
            if kind == "output":
                owner, _ = driver.get(pin["net"], (None, None))
                component = design["components"].get(owner)
                for _ in range(2):
                    if component is None or not re.match(r"sg13g2_(buf|inv)_", component["master"]):
                        break
                    owner, _ = driver.get(design["pin_net"].get((owner, "A")), (None, None))
                    component = design["components"].get(owner)
                registers = [owner] if component is not None and SCAN_FLOPS.match(component["master"]) else []
            else:
                registers = [o for o, p in reach(design, loads, pin["net"])
                             if o != "PIN" and SCAN_FLOPS.match(design["components"][o]["master"])]
            if not registers:
                far.append(f"{name} has no register")
                continue
            for owner in registers:
                box = box_of(design["components"][owner], macros)
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                distance = abs(centre[0] - pin["at"][0]) + abs(centre[1] - pin["at"][1])
                count += 1
                if distance > PIPE_REACH_UM:
                    far.append(f"{owner} {distance:.0f} um from {name}")
        failures.check(count > 0 and not far, f"PIPE {kind} registers at their pins",
                       f"{count} within {PIPE_REACH_UM:.0f} um" + (f", {len(far)} not: {far[0]}" if far else ""))


def clock_port(design, driver, macros, instance, pin="CLK"):
    net = next((n for n, terms in design["nets"].items() if (instance, pin) in terms), None)
    for _ in range(64):
        if net is None or net not in driver:
            return None
        owner, out = driver[net]
        if owner == "PIN":
            return out
        master = macros[design["components"][owner]["master"]]
        inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
        through = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        if through is None:
            return None
        net = design["pin_net"].get((owner, through))
    return None


def reach(design, loads, net):
    found = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in loads.get(net, []):
            master = design["components"].get(owner, {}).get("master", "")
            # a routed layout also has hold delay cells on these nets
            if re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_", master):
                todo.append(design["pin_net"].get((owner, "Y" if "inv" in master else "X")))
            else:
                found.append((owner, pin))
    return found


def check_scan(level, design, driver, loads, macros, failures):
    # spare flops stay off the chains, so that a metal change can take them for logic
    plain = [n for n, c in design["components"].items() if PLAIN_FLOPS.match(c["master"]) and not SPARE.match(n)]
    flops = {n for n, c in design["components"].items() if SCAN_FLOPS.match(c["master"]) and not SPARE.match(n)}
    failures.check(not plain and flops, "scan flops", f"{len(flops)} scan flops, {len(plain)} plain"
                   + (f", such as {plain[0]}" if plain else ""))

    chains = []
    on_chain = set()
    for index in range(SCAN_CHAINS[level]):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        broken = ""
        while True:
            next_flops = [o for o, p in reach(design, loads, net) if p == "SCD" and o in flops]
            if not next_flops:
                if not chain:
                    broken = f"scan_in[{index}] reaches no scan flop"
                break
            if len(next_flops) > 1:
                broken = f"{len(next_flops)} scan inputs after {chain[-1] if chain else f'scan_in[{index}]'}"
                break
            flop = next_flops[0]
            if flop in on_chain:
                broken = f"{flop} on two chains"
                break
            chain.append(flop)
            on_chain.add(flop)
            net = design["pin_net"].get((flop, "Q"))
        ends_at_port = False
        for owner, pin in reach(design, loads, net):
            if owner == "PIN" and pin == f"scan_out[{index}]":
                ends_at_port = True
            elif owner != "PIN":
                out_net = design["pin_net"].get((owner, "X"))
                if any(o == "PIN" and p == f"scan_out[{index}]" for o, p in reach(design, loads, out_net)):
                    ends_at_port = True
        domains = {clock_port(design, driver, macros, flop) for flop in chain}
        chains.append((index, chain, domains))
        failures.check(chain and not broken and ends_at_port and len(domains) == 1 and None not in domains,
                       f"scan chain {index}", f"{len(chain)} flops on {' '.join(sorted(str(d) for d in domains))}, "
                       f"{'reaches' if ends_at_port else 'misses'} scan_out[{index}]" + (f", {broken}" if broken else ""))
        if chain:
            failures.check(not SYNC_FIRST_STAGE.search(chain[-1]), f"scan chain {index} end",
                           f"{chain[-1]} is {'a synchronizer first stage' if SYNC_FIRST_STAGE.search(chain[-1]) else 'no synchronizer first stage'}")
    failures.check(on_chain == flops, "every scan flop on a chain", f"{len(on_chain)} of {len(flops)}")

    by_domain = {}
    for index, chain, domains in chains:
        if len(domains) == 1:
            by_domain.setdefault(next(iter(domains)), []).append(len(chain))
    failures.check(set(by_domain) == SCAN_DOMAINS[level], "scan domains",
                   f"{sorted(str(d) for d in by_domain)} against {sorted(SCAN_DOMAINS[level])}")
    for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        failures.check(max(lengths) - min(lengths) <= 1, f"chain lengths on {domain}", " ".join(map(str, lengths)))
    longest = max((len(chain) for _, chain, _ in chains), default=0)
    failures.check(0 < longest <= SCAN_CHAIN_MAX, "longest scan chain", f"{longest} flops, limit {SCAN_CHAIN_MAX}")

    enable = design["pins"].get("scan_en", {}).get("net")
    fanouts = []
    reached = set()
    todo = [enable]
    while todo:
        net = todo.pop()
        fanouts.append(len(loads.get(net, [])))
        for owner, pin in loads.get(net, []):
            master = design["components"].get(owner, {}).get("master", "")
            if re.match(r"sg13g2_(buf|inv)_", master):
                todo.append(design["pin_net"].get((owner, "X" if "buf" in master else "Y")))
            elif pin == "SCE":
                reached.add(owner)
    failures.check(enable is not None and max(fanouts) <= 32 and reached == flops, "scan_en buffer tree",
                   f"{len(fanouts)} nets, largest fanout {max(fanouts)}, reaches {len(reached)} of {len(flops)} scan enables")


def run_check(args, def_path):
    failures = Failures()
    macros = read_lef(args.lef)
    design = read_def(def_path)
    settings = read_settings(args.settings)
    check_level(args.level, design, macros, settings, failures)
    return failures


def listed_misses(args):
    if not args.misses:
        return []
    return [line.split("\t")[0] for line in Path(args.misses).read_text().splitlines() if line.strip()]


def unlisted_failures(failures, listed):
    return [line for line in failures.lines if line.startswith("FAIL") and line[6:].split(":")[0] not in listed]


def selftest(args):
    folder = Path(args.selftest)
    folder.mkdir(parents=True, exist_ok=True)
    listed = listed_misses(args)
    good = run_check(args, args.def_file)
    if unlisted_failures(good, listed):
        print("\n".join(good.lines))
        print(f"selftest: the placed layout itself fails {len(unlisted_failures(good, listed))} rules that are not listed misses")
        return 1

    text = Path(args.def_file).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    moved_pin = "clk_core" if args.level == "hub_port" else "s_axi_awvalid"
    pin = re.compile(rf"(- {re.escape(moved_pin)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S)
    wrong_edge = pin.sub(lambda m: f"{m.group(1)}{m.group(2) if args.level == 'hub_port' else int(die.group(3)) // 2} "
                         f"{die.group(2)}{m.group(4)}N", text, count=1)
    flipped = re.sub(r"(RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1FS ;", text, count=1)
    cases = {
        f"{moved_pin} on the south edge": wrong_edge,
        "an SRAM turned away from its channel": flipped,
    }
    status = 0
    for index, (label, mutated) in enumerate(cases.items()):
        if mutated == text:
            print(f"selftest: could not make the case '{label}'")
            status = 1
            continue
        bad_def = folder / f"{args.level}_bad_{index}.def"
        bad_def.write_text(mutated)
        bad = run_check(args, bad_def)
        refused = unlisted_failures(bad, listed)
        print(f"selftest: {label}: {len(refused)} rules fail beyond the listed misses" + "".join(f"\n  {line}" for line in refused))
        if not refused:
            status = 1
    print("selftest: " + ("every bad layout was refused" if status == 0 else "a bad layout passed"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit status 1: a rule fails; 2: the layout cannot be read")
    parser.add_argument("--level", required=True, choices=sorted(TARGET_UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--selftest", help="folder for the bad layouts that the check must refuse")
    parser.add_argument("--misses", help="rules known to fail, one a line with its reason after a tab; each must "
                                         "still fail, and then alone they do not fail the check")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args)
        failures = run_check(args, args.def_file)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the layout: {error!r}")
        return 2
    text = "\n".join(failures.lines) + f"\n{failures.failed} of {len(failures.lines)} rules fail\n"
    status = 1 if failures.failed else 0

    # listed misses: every failing rule listed, and every listed rule still failing
    if args.misses:
        listed = listed_misses(args)
        failing = [line[6:].split(":")[0] for line in failures.lines if line.startswith("FAIL")]
        unlisted = [rule for rule in failing if rule not in listed]
        passing = [rule for rule in listed if rule not in failing]
        text += "".join(f"listed miss: {rule}\n" for rule in listed if rule in failing)
        text += "".join(f"listed miss now passes, take it off {args.misses}: {rule}\n" for rule in passing)
        status = 1 if unlisted or passing else 0
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
