#!/usr/bin/env python3
"""Add the worst static IR drop of the partition and of the top for each rail.

Each run folder holds summary.txt, NET.voltage.csv for VDD and VSS and the analysis log
run.log. The worst drop is taken from the voltage files and must agree with the drop that
the log reports, to the three digits that it prints.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


class ReportError(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("level", "instance", "supply_v", "own_power_w", "activity", "sources"):
        if key not in summary:
            raise ReportError(f"{path} has no {key}")
    return summary


def worst_from_voltages(path, net, supply):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    worst = None
    count = 0
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                raise ReportError(f"{path}: unreadable row {row}")
            drop = supply - volts if net == "VDD" else volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if count == 0:
        raise ReportError(f"{path} has no pins")
    return worst, count


def worst_from_log(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    if re.search(r"^\[ERROR|^Error:", text, re.MULTILINE):
        raise ReportError(f"{path} reports an error")
    drops = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.DOTALL):
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.MULTILINE)
        drop = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", block, re.MULTILINE)
        if not net or not drop:
            raise ReportError(f"{path}: IR report without net or worst drop")
        drops[net.group(1)] = float(drop.group(1))
    for net in NETS:
        if net not in drops:
            raise ReportError(f"{path} has no IR report for {net}")
    return drops


def read_run(folder):
    summary = read_summary(folder)
    supply = float(summary["supply_v"])
    logged = worst_from_log(folder / "run.log")
    run = {"summary": summary, "supply": supply, "nets": {}}
    for net in NETS:
        worst, count = worst_from_voltages(folder / f"{net}.voltage.csv", net, supply)
        if abs(worst[0] - logged[net]) > 0.006 * abs(logged[net]) + 1e-6:
            raise ReportError(f"{folder}: {net} worst drop {worst[0]:.6f} V from the pins, "
                              f"{logged[net]:.6f} V in the log")
        run["nets"][net] = {"worst": worst, "pins": count}
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", required=True, type=Path,
                        help="run folder of one partition instance")
    parser.add_argument("--top", required=True, type=Path, help="run folder of the top")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--level-limit", type=float, default=1.5, help="percent of the supply")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        partitions = [read_run(folder) for folder in args.partition]
        top = read_run(args.top)
    except ReportError as error:
        print(f"ir drop FAIL: {error}")
        return 1

    for run in partitions + [top]:
        if abs(run["supply"] - args.supply) > 1e-9:
            print(f"ir drop FAIL: {run['summary']['instance']} analysed at {run['supply']} V, not {args.supply} V")
            return 1

    lines = []
    failures = []
    lines.append(f"{'rail':<5} {'level':<9} {'instance':<9} {'drop mV':>8} {'% of supply':>11} {'limit %':>7}  worst pin")
    for net in NETS:
        worst_partition = max(partitions, key=lambda run: run["nets"][net]["worst"][0])
        rows = [("hub_port", worst_partition, args.level_limit), ("hub_top", top, args.level_limit)]
        total = 0.0
        for level, run, limit in rows:
            drop, pin, x, y = run["nets"][net]["worst"]
            percent = 100.0 * drop / args.supply
            total += drop
            verdict = ""
            if percent > limit:
                verdict = "  over"
                failures.append(f"{net} {level} {percent:.3f}% > {limit}%")
            lines.append(f"{net:<5} {level:<9} {run['summary']['instance']:<9} {1000 * drop:8.2f} "
                         f"{percent:11.3f} {limit:7.2f}  {pin} ({x:.1f}, {y:.1f}){verdict}")
        percent = 100.0 * total / args.supply
        verdict = ""
        if percent > args.total_limit:
            verdict = "  over"
            failures.append(f"{net} sum {percent:.3f}% > {args.total_limit}%")
        lines.append(f"{net:<5} {'sum':<9} {'':<9} {1000 * total:8.2f} {percent:11.3f} {args.total_limit:7.2f}{verdict}")

    lines.append("")
    for run in partitions + [top]:
        summary = run["summary"]
        lines.append(f"{summary['instance']}: own power {1000 * float(summary['own_power_w']):.2f} mW, "
                     f"partitions {1000 * float(summary.get('partition_power_w', 0)):.2f} mW, "
                     f"activity {summary['activity']}, sources {summary['sources']}")

    lines.append("")
    if failures:
        lines.append("ir drop FAIL: " + "; ".join(failures))
    else:
        lines.append("ir drop PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
