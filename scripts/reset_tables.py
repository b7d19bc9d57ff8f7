#!/usr/bin/env python3
"""Tables of the reset distribution of each level, from the layout flow's reset reports."""

import argparse
import hashlib
import math
import os
import pathlib
import re
import sys
import tempfile

LEVELS = ("hub_port", "hub_top")
CORNERS = ("slow", "fast")
CHECKS = ("recovery", "removal")

# clock of each repeater, by instance name; a repeater that matches none fails the run
REPEATER_CLOCKS = {
    "hub_port": (
        (r"u_core_reset_repeat\.", "``clk_core``", "descriptor queue, streams to the top"),
        (r"u_link_reset_repeat\.", "``clk_core``", "link's ``clk_core`` side"),
        (r"u_monitor_reset_repeat\.", "``clk_core``", "PCLK monitor, port reset's ``clk_core`` side"),
        (r"u_port_reset\.g_repeat\\\[0\\\]\.", "``pclk_dn``", "port reset: receive framing"),
        (r"u_port_reset\.g_repeat\\\[1\\\]\.", "``pclk_dn``",
         "port reset: transmit framing, link's PCLK side"),
    ),
    "hub_top": (
        (r"u_core_reset_repeat\.", "``clk_core``", "route, scheduler, endpoint state, arbiter, partition streams"),
        (r"u_erdy_reset_repeat\.", "``clk_core``", "NRDY records and ERDY"),
        (r"u_link_reset_repeat\.", "``clk_core``",
         "upstream link's ``clk_core`` side but its engine, its PCLK monitor"),
        (r"u_engine_reset_repeat\.", "``clk_core``", "upstream link's engine on ``clk_core``"),
        (r"g_count_reset\\\[(0|1)\\\]\.u_count_reset_repeat\.", "``clk_core``", "register counters"),
        (r"u_aclk_reset_repeat\.", "``aclk``", "AXI4-Lite slave and registers"),
        (r"u_us_link\.u_port_reset\.g_repeat\\\[0\\\]\.", "``pclk_us``",
         "port reset: receive framing, receive ring writer"),
        (r"u_us_link\.u_port_reset\.g_repeat\\\[1\\\]\.", "``pclk_us``",
         "port reset: link's PCLK side, transmit ring reader"),
        (r"u_us_link\.u_port_reset\.g_repeat\\\[2\\\]\.", "``pclk_us``", "port reset: transmit framing"),
    ),
}

NUMBER = r"-?\d+(?:\.\d+)?"
VALUE = rf"(?:{NUMBER}|-)"
TARGETS = re.compile(
    rf"targets: at most (\d+) buffer levels, insertion spread at most ({NUMBER}) ns, "
    rf"recovery slack at least ({NUMBER}) ns, removal slack at least ({NUMBER}) ns, at every corner")
HEADER = re.compile(r"repeater\s+sinks\s+levels\s+fanout((?:\s+\|\s+\w+\s+ins_min\s+ins_max\s+spread\s+recovery\s+removal)+)")
HEADER_CORNER = re.compile(r"\|\s+(\w+)\s+ins_min")
ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)((?:\s+\|\s+\w+(?:\s+" + VALUE + r"){5})+)")
ROW_CORNER = re.compile(r"\|\s+(\w+)\s+(" + VALUE + r")\s+(" + VALUE + r")\s+(" + VALUE + r")\s+(" + VALUE +
                        r")\s+(" + VALUE + r")")
UNREPEATED = re.compile(r"behind no repeater: (\S+) \((.+)\)")
CHECK_HEADER = re.compile(r"corner\s+check\s+pins\s+worst_ns\s+failing\s+worst endpoint, reset pins behind no tree")
CHECK_ROW = re.compile(rf"(\w+)\s+(recovery|removal)\s+(\d+)\s+({VALUE})\s+(\d+)(?:\s+(\S+))?")
TOTALS = re.compile(r"reset pins: (\d+), in repeater trees: (\d+)")
PASS_LINE = "every repeater and reset pin within its targets"

# every failure line that the report can end with
MISSES = [re.compile(pattern) for pattern in (
    r"\S+ drives \d+ reset pins, over \d+",
    r"\S+: \d+ buffer levels, over \d+",
    r"\S+ reaches a net of \d+ loads, over \d+",
    r"\S+: no arrival at \S+ at \w+",
    r"\S+: no (recovery|removal) path at \w+",
    rf"\S+: (recovery|removal) slack {NUMBER} ns at \w+, under {NUMBER}",
    r"\S+: no insertion at \w+",
    rf"\S+: insertion spread {NUMBER} ns at \w+, over {NUMBER}",
    r"\S+ is behind no repeater and has no listed reason",
    r"no (recovery|removal) path to the reset pins behind no tree at \w+",
    r"\d+ (recovery|removal) misses at \w+ on reset pins behind no tree",
)]


class Failure(Exception):
    pass


def stage_of(path):
    match = re.fullmatch(r"reset_(\w+)\.txt", path.name)
    if not match:
        raise Failure(f"{path}: not a reset report name (reset_STAGE.txt)")
    return match.group(1)


def number(text):
    return None if text == "-" else float(text)


def parse(level, path):
    if not path.is_file():
        raise Failure(f"{level}: report {path} is missing")
    lines = path.read_text().splitlines()
    where = 0

    def fail(message):
        raise Failure(f"{path}:{where + 1}: {message}")

    def take(pattern, what):
        nonlocal where
        if where >= len(lines):
            raise Failure(f"{path}: ends before the {what}")
        match = pattern.fullmatch(lines[where].strip())
        if not match:
            fail(f"expected the {what}, found: {lines[where]!r}")
        where += 1
        return match

    def blank(what):
        nonlocal where
        if where >= len(lines):
            raise Failure(f"{path}: ends before the {what}")
        if lines[where].strip():
            raise Failure(f"{path}:{where + 1}: expected a blank line before the {what}")
        where += 1

    report = {"level": level, "path": path, "stage": stage_of(path)}
    targets = take(TARGETS, "targets line")
    report["targets"] = {
        "levels": int(targets.group(1)),
        "spread": float(targets.group(2)),
        "recovery": float(targets.group(3)),
        "removal": float(targets.group(4)),
    }

    # repeaters
    blank("repeater table")
    header = take(HEADER, "repeater table header")
    corners = HEADER_CORNER.findall(header.group(1))
    if tuple(corners) != CORNERS:
        fail(f"corners {corners}, expected {list(CORNERS)}")
    report["repeaters"] = []
    while where < len(lines) and lines[where].strip():
        row = ROW.fullmatch(lines[where].strip())
        if not row:
            fail(f"unparsed repeater line: {lines[where]!r}")
        figures = {}
        for corner, low, high, spread, recovery, removal in ROW_CORNER.findall(row.group(5)):
            figures[corner] = {
                "ins_min": number(low),
                "ins_max": number(high),
                "spread": number(spread),
                "recovery": number(recovery),
                "removal": number(removal),
            }
            if None not in (figures[corner]["ins_min"], figures[corner]["ins_max"], figures[corner]["spread"]):
                if abs(figures[corner]["ins_max"] - figures[corner]["ins_min"] - figures[corner]["spread"]) > 0.0015:
                    fail(f"spread of {row.group(1)} at {corner} is not its greatest less its least insertion")
        if tuple(figures) != CORNERS:
            fail(f"corners of {row.group(1)}: {list(figures)}")
        report["repeaters"].append({
            "name": row.group(1),
            "sinks": int(row.group(2)),
            "levels": int(row.group(3)),
            "fanout": int(row.group(4)),
            "corners": figures,
        })
        where += 1
    if not report["repeaters"]:
        fail("no repeater in the table")

    # reset pins behind no repeater, then the checks on them
    blank("reset pins behind no repeater")
    report["unrepeated"] = []
    while where < len(lines) and lines[where].strip():
        match = UNREPEATED.fullmatch(lines[where].strip())
        if not match:
            fail(f"unparsed line among the reset pins behind no repeater: {lines[where]!r}")
        report["unrepeated"].append((match.group(1), match.group(2)))
        where += 1
    blank("checks of the reset pins behind no tree")
    take(CHECK_HEADER, "check table header")
    report["checks"] = []
    for corner in CORNERS:
        for check in CHECKS:
            row = take(CHECK_ROW, f"{corner} {check} check")
            if (row.group(1), row.group(2)) != (corner, check):
                fail(f"expected the {corner} {check} check, found {row.group(1)} {row.group(2)}")
            report["checks"].append({
                "corner": corner,
                "check": check,
                "pins": int(row.group(3)),
                "worst": number(row.group(4)),
                "failing": int(row.group(5)),
                "endpoint": row.group(6) or "-",
            })
    totals = take(TOTALS, "reset pin totals")
    report["pins"] = int(totals.group(1))
    report["in_trees"] = int(totals.group(2))
    sinks = sum(repeater["sinks"] for repeater in report["repeaters"])
    if sinks != report["in_trees"]:
        fail(f"the repeaters' sinks add up to {sinks}, the totals give {report['in_trees']} in repeater trees")

    # verdict: the pass line alone, or one line for each miss
    verdict = [line.strip() for line in lines[where:]]
    if not verdict:
        raise Failure(f"{path}: ends before the verdict")
    report["misses"] = []
    if verdict != [PASS_LINE]:
        for offset, line in enumerate(verdict):
            where = len(lines) - len(verdict) + offset
            if not any(pattern.fullmatch(line) for pattern in MISSES):
                fail(f"unparsed verdict line: {line!r}")
            report["misses"].append(line)

    # every repeater has a known clock
    for repeater in report["repeaters"]:
        for pattern, clock, region in REPEATER_CLOCKS[level]:
            if re.match(pattern, repeater["name"]):
                repeater["clock"] = clock
                repeater["region"] = region
                break
        else:
            raise Failure(f"{path}: repeater {repeater['name']} has no known clock")
    return report


def display_name(name):
    # the report keeps the netlist's escapes; the tables show the instance as the RTL names it
    name = name.replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\.repeat_n\$_DFF_\w+$", "", name)


def figure(value, limit=None, at_least=True):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "–"
    text = f"{value:.3f}"
    if limit is not None and (value < limit if at_least else value > limit):
        text += " (miss)"
    return text


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for values in [header] + rows:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def level_tables(report):
    level = report["level"]
    targets = report["targets"]
    lines = heading(f"``{level}``, stage ``{report['stage']}``", "-")
    lines += [
        f"Figures from ``{report['path']}``.",
        "Insertion is in ns from the repeater's output to each reset pin, slack in ns. A figure outside",
        "its target is marked as a miss.",
        "",
    ]
    rows = []
    for repeater in report["repeaters"]:
        rows.append([f"``{display_name(repeater['name'])}``", repeater["clock"], repeater["region"],
                     str(repeater["sinks"]),
                     f"{repeater['levels']}" + (" (miss)" if repeater["levels"] > targets["levels"] else ""),
                     str(repeater["fanout"])])
    lines += list_table(["repeater", "clock", "region", "reset pins", "buffer levels", "widest fanout"], rows)

    rows = []
    for repeater in report["repeaters"]:
        for corner in CORNERS:
            values = repeater["corners"][corner]
            rows.append([f"``{display_name(repeater['name'])}``", corner, figure(values["ins_min"]),
                         figure(values["ins_max"]), figure(values["spread"], targets["spread"], at_least=False),
                         figure(values["recovery"], targets["recovery"]), figure(values["removal"], targets["removal"])])
    lines += list_table(["repeater", "corner", "insertion min", "insertion max", "spread", "recovery", "removal"], rows)

    lines += [
        f"Reset pins: {report['pins']}, of which {report['in_trees']} stand in repeater trees. The others are the",
        "synchronizer and repeater flops and the pins below.",
        "",
    ]
    if report["unrepeated"]:
        rows = [[f"``{display_name(pin)}``", reason] for pin, reason in report["unrepeated"]]
        lines += list_table(["reset pin behind no repeater", "reason given by the flow"], rows)
    else:
        lines += ["No reset pin stands behind no repeater.", ""]

    rows = []
    for check in report["checks"]:
        limit = targets[check["check"]]
        rows.append([check["corner"], check["check"], str(check["pins"]), figure(check["worst"], limit),
                     str(check["failing"]), f"``{display_name(check['endpoint'])}``" if check["endpoint"] != "-" else "–"])
    lines += ["Recovery and removal on the reset pins outside the repeater trees (synchronizers, repeaters and",
              "the pins above), as the report counts them:", ""]
    lines += list_table(["corner", "check", "timed", "worst slack", "failing", "worst endpoint"], rows)

    if report["misses"]:
        lines += ["The report lists these misses:", ""]
        lines += [f"- ``{miss}``" for miss in report["misses"]]
        lines.append("")
    else:
        lines += ["The report lists no miss.", ""]
    return lines


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="reset report of a level, once for each of " + " and ".join(LEVELS))
    parser.add_argument("--out", default="doc/reset_tables.rst")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    try:
        paths = {}
        for item in args.report:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                raise Failure(f"--report {item}: expected LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
            if level in paths:
                raise Failure(f"--report {level} given twice")
            paths[level] = pathlib.Path(path)
        for level in LEVELS:
            if level not in paths:
                raise Failure(f"no --report for {level}")
        reports = [parse(level, paths[level]) for level in LEVELS]
    except Failure as failure:
        # a failed run leaves no table behind, so that none stands for reports it did not read
        out.unlink(missing_ok=True)
        print(f"reset_tables: {failure}", file=sys.stderr)
        return 1

    command = "python3 scripts/reset_tables.py " + " ".join(
        f"--report {report['level']}={report['path']}" for report in reports) + f" --out {out}"
    lines = [".. generated by scripts/reset_tables.py; do not edit", f".. command: {command}"]
    for report in reports:
        lines.append(f".. {report['level']}: {report['path']} (sha256 {sha256(report['path'])})")
    lines.append("")
    for report in reports:
        lines += level_tables(report)

    out.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=out.parent, prefix=f".{out.name}.")
    with os.fdopen(handle, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, out)
    print(f"wrote {out} from " + ", ".join(f"{report['level']} {report['stage']}" for report in reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
