#!/usr/bin/env python3
"""Insertion delay and skew of each clock at the slow corner, from the registers' clock pin arrivals."""

import argparse
import collections
import statistics
import sys


def read_table(path):
    targets = {}
    rows = []
    with open(path) as table:
        header = None
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# target":
                targets[fields[1]] = [float(value) for value in fields[2:6]]
            elif header is None:
                header = fields
            else:
                row = dict(zip(header, fields))
                for key in ("early_ns", "late_ns"):
                    row[key] = float(row[key])
                row["mid_ns"] = (row["early_ns"] + row["late_ns"]) / 2
                rows.append(row)
    return targets, rows


def partition_spans(path):
    """Each partition clock's register arrivals from its own pin: (earliest mid, latest mid, latest late)."""
    _, rows = read_table(path)
    spans = {}
    for clock in {row["clock"] for row in rows}:
        sinks = [row for row in rows if row["clock"] == clock and row["kind"] in ("register", "pipe_output")]
        spans[clock] = (min(row["mid_ns"] for row in sinks), max(row["mid_ns"] for row in sinks),
                        max(row["late_ns"] for row in sinks))
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock pin arrivals of a level (clock_STAGE.tsv)")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=TABLE",
                        help="a hardened block's own table, whose registers are counted behind its clock pins")
    parser.add_argument("--report", help="file for the report; printed as well")
    parser.add_argument("--scale", type=float, default=1.0, help="scales every limit, for the self-test")
    args = parser.parse_args()

    targets, rows = read_table(args.table)
    partitions = {}
    for item in args.partition:
        master, path = item.split("=", 1)
        partitions[master] = partition_spans(path)

    # each sink as (mid, late) from the clock port, a block's registers behind its pin
    sinks = collections.defaultdict(list)
    extra = collections.defaultdict(list)
    for row in rows:
        clock, kind = row["clock"], row["kind"]
        if kind in ("register", "pipe_output"):
            sinks[clock].append((row["mid_ns"], row["late_ns"], row["pin"]))
        elif kind.startswith("block:"):
            master = kind.split(":", 1)[1]
            inner_clock = row["pin"].rsplit("/", 1)[1]
            if master not in partitions or inner_clock not in partitions[master]:
                print(f"no table of {master} for its pin {row['pin']}", file=sys.stderr)
                return 2
            first, last, latest = partitions[master][inner_clock]
            sinks[clock].append((row["mid_ns"] + first, row["mid_ns"] + first, row["pin"] + " first"))
            sinks[clock].append((row["mid_ns"] + last, row["late_ns"] + latest, row["pin"] + " last"))
        else:
            extra[clock].append(row)

    lines = ["clock       sinks  insertion  limit  plan   skew   limit  plan   mean   result"]
    failures = []
    for clock in sorted(set(targets) | set(sinks)):
        if clock not in sinks:
            if clock in targets:
                failures.append(f"{clock}: no sinks")
            continue
        mids = [sink[0] for sink in sinks[clock]]
        insertion = max(sink[1] for sink in sinks[clock])
        skew = max(mids) - min(mids)
        mean = statistics.fmean(mids)
        if clock in targets:
            limit_insertion, limit_skew, plan_insertion, plan_skew = targets[clock]
            limit_insertion *= args.scale
            limit_skew *= args.scale
            result = "pass"
            if insertion > limit_insertion:
                failures.append(f"{clock}: insertion {insertion:.3f} ns over {limit_insertion:.3f}")
                result = "FAIL"
            if skew > limit_skew:
                failures.append(f"{clock}: skew {skew:.3f} ns over {limit_skew:.3f}")
                result = "FAIL"
            if result == "pass" and (insertion > plan_insertion or skew > plan_skew):
                result = "over plan"
            lines.append(f"{clock:11s} {len(mids):5d}  {insertion:9.3f}  {limit_insertion:5.2f}  {plan_insertion:4.2f}"
                         f"  {skew:5.3f}  {limit_skew:5.2f}  {plan_skew:4.2f}  {mean:5.3f}  {result}")
        else:
            lines.append(f"{clock:11s} {len(mids):5d}  {insertion:9.3f}  {'-':>5s}  {'-':>4s}  {skew:5.3f}"
                         f"  {'-':>5s}  {'-':>4s}  {mean:5.3f}  no target")
        early = min(sinks[clock])
        late = max(sinks[clock])
        lines.append(f"    earliest {early[0]:.3f} {early[2]}")
        lines.append(f"    latest   {late[0]:.3f} {late[2]}")

    # PIPE output registers against their tree's mean, SRAM and block pins as they stand
    lines.append("")
    lines.append("clock       pin kind      count  from mean (min, max) ns")
    for clock in sorted(sinks):
        mean = statistics.fmean(sink[0] for sink in sinks[clock])
        pipe = [row["mid_ns"] - mean for row in rows if row["clock"] == clock and row["kind"] == "pipe_output"]
        if pipe:
            lines.append(f"{clock:11s} pipe_output {len(pipe):5d}  {min(pipe):+.3f} {max(pipe):+.3f}")
        srams = [row["mid_ns"] - mean for row in extra[clock] if row["kind"] == "sram"]
        if srams:
            lines.append(f"{clock:11s} sram        {len(srams):5d}  {min(srams):+.3f} {max(srams):+.3f}")

    lines.append("")
    lines.extend(failures or ["every clock within its limits"])
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
