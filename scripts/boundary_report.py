#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# interface classes by port name, first match wins
CLASS_PATTERNS = (
    ("clocks", r"(clk_.*|pclk_.*)"),
    ("reset", r"(rst_n|.*reset.*)"),
    ("scan", r"(scan_.*|test_mode)"),
    ("PIPE", r"pipe_.*"),
    ("streams", r"(down_.*|up_.*)"),
    ("sideband", r"(cfg_.*|sts_.*|link_.*)"),
)


class Failure(Exception):
    pass


def port_class(name):
    base = name.split("[")[0]
    for label, pattern in CLASS_PATTERNS:
        if re.fullmatch(pattern, base):
            return label
    raise Failure(f"port {name} fits no interface class")


def rtl_ports(rtl):
    text = pathlib.Path(rtl).read_text()
    header = re.search(r"module\s+hub_port\b(.*?)\);", text, re.S)
    if not header:
        raise Failure(f"no module hub_port in {rtl}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not re.match(r"(input|output)\b", line):
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?", line)
        if not match:
            raise Failure(f"port line not understood: {line}")
        ports.append((match.group(3), match.group(1), match.group(2) is not None))
    if not ports:
        raise Failure(f"no ports found in {rtl}")
    return ports


def write_classes(args):
    doc = pathlib.Path(args.doc).read_text()
    lines = []
    for name, _, bus in rtl_ports(args.rtl):
        # every port must be described, by name or by its group's wildcard
        if f"``{name}``" not in doc and f"``{name.split('_')[0]}_*``" not in doc:
            raise Failure(f"port {name} is not in {args.doc}")
        lines.append(f"{port_class(name)}\t{name}[*]" if bus else f"{port_class(name)}\t{name}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} ports in {len({line.split(chr(9))[0] for line in lines})} classes written to {args.out}")


def number(text, where):
    if text in ("-", "---"):
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")


def read_table(path, view, mode, corner):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    status = path.parent / "status"
    if not status.is_file() or status.read_text().strip() != "0":
        log = path.parent / "session.log"
        last = [line for line in log.read_text().splitlines() if "BOUNDARY" in line] if log.is_file() else []
        raise Failure(f"{path.parent.name}: session status {status.read_text().strip() if status.is_file() else 'missing'}"
                      + (f" ({last[-1]})" if last else ""))
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not rows or rows[-1] != ["end", view, mode, corner]:
        raise Failure(f"{path} is incomplete")
    for fields in rows:
        if fields[0] == "error":
            raise Failure(f"{path}: {fields[1]}")
    return rows


def load_session(build, view, mode, corner):
    return read_table(build / f"{view}_{mode}_{corner}" / f"{view}.tsv", view, mode, corner)


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(field.ljust(width) for field, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() for line in body]
    return text + [rule]


def margin_text(value):
    return "-" if value is None else f"{value:+.3f}"


def value_text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def strength(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else None


# cause of a miss on an input, from the top's net into the pin
WEAK_DRIVE = 2
LONG_WIRE_PF = 0.05


def input_cause(electrical):
    first, pin_wire, chain_length = electrical["driver"], electrical["pin_wire"], electrical["chain"]
    causes = []
    drive = strength(first)
    if drive is not None and drive <= WEAK_DRIVE:
        causes.append(f"weak driver ({first})")
    if pin_wire > LONG_WIRE_PF:
        causes.append(f"long wire ({pin_wire * 1000:.0f} fF)")
    if chain_length >= 2:
        causes.append(f"buffer chain ({chain_length})")
    return ", ".join(causes) or f"driver {first}, wire {pin_wire * 1000:.0f} fF"


def output_cause(electrical):
    return f"wire {electrical['wire'] * 1000:.0f} fF to {electrical['loads']}"


# a timing miss either starts at the top's own budget, which already lies past the partition's, or
# comes from the top's wire and cells between that budget and the pin
def timing_cause(row, paths, side):
    clocked = [path for path in paths if path["how"] == "clocked" and path["slack"] is not None]
    if not clocked:
        return "no clocked path at the top"
    path = min(clocked, key=lambda path: path["slack"])
    late = side == "max"
    if row["direction"] == "in":
        reference, where = path["start_arrival"], path["start_pin"]
        beyond = reference > row["budget"] if late else reference < row["budget"]
        span = abs(row["top"] - reference)
    else:
        reference, where = path["end_required"], path["end_pin"]
        beyond = reference < row["budget"] if late else reference > row["budget"]
        span = abs(reference - row["top"])
    if beyond:
        return f"top budget {reference:.3f} at {where} already past the partition's {row['budget']:.3f}"
    return f"top wire and cells {span:.3f} ns between the pin and {where}"


# cause classes of a miss, for the summary
def cause_classes(row):
    if row["note"].startswith("timed "):
        return ["clock of the top's constraints"]
    if row["note"] in MISSING_NOTES:
        return [row["note"]]
    labels = []
    hold = " (hold)" if row["corner"] == "fast" else ""
    if row["cause"].startswith("top budget"):
        labels.append("top budget past the partition's" + hold)
    if row["cause"].startswith("top wire and cells"):
        labels.append("top wire and cells" + hold)
    if row["margin_e"] is None or row["margin_e"] >= 0:
        return labels
    electrical = [label for label in ("weak driver", "long wire", "buffer chain") if label in row["cause"]]
    if row["direction"] == "out":
        electrical.append("output load")
    return labels + (electrical or ["slew on a short strong net"])


def pin_rows(build, mode, corner, related):
    port = load_session(build, "port", mode, corner)
    top = load_session(build, "top", mode, corner)
    side = "max" if corner == "slow" else "min"
    where = f"{mode} {corner}"

    clock_port = {}
    budgets = {}
    for fields in port:
        if fields[0] == "clock":
            clock_port[fields[1]] = fields[2]
        elif fields[0] == "input":
            name, kind, clock, _, arrival, required, _, _, slew = fields[1:10]
            budgets[name] = dict(direction="input", kind=kind, clock=clock, arrival=number(arrival, where),
                                 required=number(required, where), slew=number(slew, where))
        elif fields[0] == "output":
            name, kind, clock, _, _, required, _, _, load = fields[1:10]
            budget = budgets.setdefault(name, dict(direction="output", kind=kind, required={}, load=number(load, where)))
            if kind == "timed":
                budget["required"][clock] = number(required, where)
        elif fields[0] not in ("annotation", "run_time_s", "end"):
            raise Failure(f"port {where}: row not understood: {fields}")
    if not budgets:
        raise Failure(f"port {where}: no ports")

    latency, arrivals, requireds, electrical, unconnected, paths = {}, {}, {}, {}, set(), {}
    for fields in top:
        kind = fields[0]
        if kind == "latency":
            latency[(fields[1], fields[2])] = (fields[3], number(fields[4], where), number(fields[5], where))
        elif kind == "arrival":
            arrivals.setdefault((fields[1], fields[2]), []).append(
                (fields[3], number(fields[5], where), number(fields[6], where)))
        elif kind == "required":
            requireds.setdefault((fields[1], fields[2]), []).append(
                (fields[3], number(fields[5], where), number(fields[6], where)))
        elif kind == "electrical" and fields[3] == "input":
            electrical[(fields[1], fields[2])] = dict(value=fields[4], slew=number(fields[5], where), driver=fields[6],
                                                      pin_wire=float(fields[7]), wire_total=float(fields[8]),
                                                      chain=int(fields[9]), cells=fields[10], origin=fields[11])
        elif kind == "electrical":
            electrical[(fields[1], fields[2])] = dict(value=fields[4], slew=number(fields[5], where), loads=fields[6],
                                                      wire=float(fields[7]), load=float(fields[8]))
        elif kind == "unconnected":
            unconnected.add((fields[1], fields[2]))
        elif kind == "path":
            paths.setdefault((fields[1], fields[2]), []).append(
                dict(start=fields[4], end=fields[5], how=fields[6], slack=number(fields[7], where),
                     start_pin=fields[8], start_arrival=number(fields[9], where),
                     end_pin=fields[10], end_required=number(fields[11], where)))
        elif kind not in ("slack", "class", "annotation", "run_time_s", "end"):
            raise Failure(f"top {where}: row not understood: {fields}")
    instances = sorted({instance for instance, _ in electrical} | {instance for instance, _ in unconnected})
    if not instances:
        raise Failure(f"top {where}: no partition pins")

    rows = []
    for instance in instances:
        for name, budget in sorted(budgets.items()):
            key = (instance, name)
            row = dict(instance=instance, pin=name, direction="in" if budget["direction"] == "input" else "out",
                       kind=budget["kind"], interface=port_class(name), mode=mode, corner=corner, clock="-",
                       budget=None, top=None, margin=None, budget_e=None, top_e=None, margin_e=None,
                       verdict="pass", cause="", note="")
            rows.append(row)
            if key in unconnected:
                row.update(verdict="MISS", note="not connected at the top")
                continue
            if key not in electrical:
                raise Failure(f"top {where}: no figures for {instance}/{name}")
            figures = electrical[key]
            constant_at_top = figures["value"] in ("0", "1")

            def top_clocks(partition_clock):
                source = clock_port.get(partition_clock)
                if source is None or (instance, source) not in latency:
                    raise Failure(f"top {where}: no clock at {instance}/{source} for {partition_clock}")
                clock, early, late = latency[(instance, source)]
                return {clock} | {other for other, base in related.items() if base == clock}, early, late

            # the top must time a pin between the clocks that the partition gives it, and never as a crossing
            def clock_conflict(accepted, partition_clocks):
                wrong = sorted({f"{path['start']} to {path['end']}" + (" bounded" if path["how"] == "bounded" else "")
                                for path in paths.get(key, [])
                                if path["start"] not in accepted or path["end"] not in accepted | {"-"}
                                or path["how"] == "bounded"})
                if wrong:
                    return (f"timed {', '.join(wrong)} at the top, where the partition gives {partition_clocks} "
                            f"({', '.join(sorted(accepted))} at the top)")
                return ""

            timed_note = ""
            if budget["direction"] == "input":
                if budget["kind"] == "timed":
                    accepted, early, late = top_clocks(budget["clock"])
                    timed_note = clock_conflict(accepted, budget["clock"])
                    found = [a for a in arrivals.get(key, []) if a[0] in accepted]
                    row["clock"] = ",".join(sorted({a[0] for a in found})) or "-"
                    if side == "max":
                        row["budget"] = budget["arrival"] + early
                        row["top"] = max((a[2] for a in found if a[2] is not None), default=None)
                        if row["top"] is not None:
                            row["margin"] = row["budget"] - row["top"]
                    else:
                        row["budget"] = budget["arrival"] + late
                        row["top"] = min((a[1] for a in found if a[1] is not None), default=None)
                        if row["top"] is not None:
                            row["margin"] = row["top"] - row["budget"]
                    if row["top"] is None and not timed_note:
                        timed_note = "constant at the top" if constant_at_top else "no arrival at the top"
                elif budget["kind"] == "bounded":
                    # the partition bounds the path from its pin alone, so the top may take what it leaves
                    found = [a for a in arrivals.get(key, []) if a[2] is not None]
                    row["clock"] = ",".join(sorted({a[0] for a in found})) or "-"
                    row["budget"] = budget["required"]
                    row["top"] = max((a[2] for a in found), default=None)
                    if row["top"] is not None:
                        row["margin"] = row["budget"] - row["top"]
                    else:
                        timed_note = "constant at the top" if constant_at_top else "no arrival at the top"
                elif budget["kind"] == "untimed":
                    timed_note = "no budget in the partition" if side == "max" else "no hold check in the partition"
                else:
                    timed_note = budget["kind"]
                if side == "max":
                    row["budget_e"], row["top_e"] = budget["slew"], figures["slew"]
                    row["margin_e"] = row["budget_e"] - row["top_e"]
            else:
                if budget["kind"] == "timed":
                    margins = []
                    every_accepted = set()
                    for partition_clock in budget["required"]:
                        every_accepted |= top_clocks(partition_clock)[0]
                    timed_note = clock_conflict(every_accepted, ", ".join(sorted(budget["required"])))
                    for partition_clock, required in budget["required"].items():
                        accepted, early, late = top_clocks(partition_clock)
                        found = [r for r in requireds.get(key, []) if r[0] in accepted]
                        row["clock"] = ",".join(sorted({r[0] for r in found})) or "-"
                        if side == "max":
                            allowed = required + late
                            top = min((r[2] for r in found if r[2] is not None), default=None)
                            if top is not None:
                                margins.append((top - allowed, allowed, top))
                        else:
                            allowed = required + early
                            top = max((r[1] for r in found if r[1] is not None), default=None)
                            if top is not None:
                                margins.append((allowed - top, allowed, top))
                    if margins:
                        row["margin"], row["budget"], row["top"] = min(margins)
                    elif not timed_note:
                        timed_note = "constant at the top" if constant_at_top else "no required time at the top"
                elif budget["kind"] == "untimed":
                    timed_note = "no budget in the partition" if side == "max" else "no hold check in the partition"
                else:
                    timed_note = budget["kind"]
                if side == "max":
                    row["budget_e"], row["top_e"] = budget["load"], figures["load"]
                    row["margin_e"] = row["budget_e"] - row["top_e"]
            row["note"] = timed_note
            if timed_note in MISSING_NOTES or timed_note.startswith("timed "):
                row["verdict"] = "MISS"
            if (row["margin"] is not None and row["margin"] < 0) or (row["margin_e"] is not None and row["margin_e"] < 0):
                row["verdict"] = "MISS"
            causes = []
            if row["verdict"] == "MISS" and row["margin"] is not None and row["margin"] < 0:
                causes.append(timing_cause(row, paths.get(key, []), side))
            if row["verdict"] == "MISS" and side == "max":
                causes.append(input_cause(figures) if row["direction"] == "in" else output_cause(figures))
            row["cause"] = "; ".join(causes)
    return rows


MISSING_NOTES = ("no arrival at the top", "no required time at the top", "no budget in the partition",
                 "not connected at the top")


COLUMNS = ("instance", "pin", "dir", "class", "clock", "mode", "corner", "budget", "top", "margin",
           "budget_e", "top_e", "margin_e", "verdict", "note")


def text_line(row):
    return [row["instance"], row["pin"], row["direction"], row["interface"], row["clock"], row["mode"], row["corner"],
            value_text(row["budget"]), value_text(row["top"]), margin_text(row["margin"]),
            value_text(row["budget_e"], 4), value_text(row["top_e"], 4), margin_text(row["margin_e"]),
            row["verdict"], "; ".join(part for part in (row["note"], row["cause"]) if part)]


def write_report(args):
    build = pathlib.Path(args.build)
    related = dict(pair.split("=") for pair in args.related)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows.extend(pin_rows(build, mode, corner, related))

    lines = [f"generated by scripts/boundary_report.py from the sessions in {build}",
             "times in ns at the top, counted from each clock's source edge; slews in ns, loads in pF",
             "slow: latest arrival or required time, slew and load; fast: earliest arrival or required time",
             ""]
    table = [list(COLUMNS)] + [text_line(row) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(COLUMNS) - 1)]
    for line in table:
        lines.append("  ".join(field.ljust(width) for field, width in zip(line, widths)) + "  " + line[-1])

    # summary per instance and interface class
    summary = {}
    for row in rows:
        entry = summary.setdefault((row["instance"], row["interface"]), dict(pins=set(), timing=set(), electrical=set(),
                                                                         worst=None, worst_e=None))
        entry["pins"].add(row["pin"])
        failed = row["verdict"] == "MISS"
        if failed and (row["margin_e"] is None or row["margin_e"] >= 0):
            entry["timing"].add(row["pin"])
        if failed and row["margin"] is not None and row["margin"] < 0:
            entry["timing"].add(row["pin"])
        if row["margin_e"] is not None and row["margin_e"] < 0:
            entry["electrical"].add(row["pin"])
        for field, target in (("margin", "worst"), ("margin_e", "worst_e")):
            if row[field] is not None and (entry[target] is None or row[field] < entry[target]):
                entry[target] = row[field]
    lines += ["", "summary per instance and interface class (pins missing in any mode or corner)", ""]
    header = ["instance", "class", "pins", "timing misses", "slew/load misses", "worst timing margin",
              "worst slew/load margin"]
    body = [[instance, interface, str(len(entry["pins"])), str(len(entry["timing"])), str(len(entry["electrical"])),
             margin_text(entry["worst"]), margin_text(entry["worst_e"])]
            for (instance, interface), entry in sorted(summary.items())]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    for line in [header] + body:
        lines.append("  ".join(field.ljust(width) for field, width in zip(line, widths)))

    misses = [row for row in rows if row["verdict"] == "MISS"]
    causes = {}
    for row in misses:
        for label in cause_classes(row):
            causes.setdefault(label, set()).add((row["instance"], row["pin"]))
    lines += ["", "pins missing in any mode or corner, by cause (a pin may have several)", ""]
    lines += [f"{len(pins):5}  {label}" for label, pins in sorted(causes.items(), key=lambda item: -len(item[1]))]
    timing = sum(1 for row in misses if row["margin"] is not None and row["margin"] < 0
                 or row["note"] in MISSING_NOTES or row["note"].startswith("timed "))
    electrical = sum(1 for row in misses if row["margin_e"] is not None and row["margin_e"] < 0)
    verdict = (f"BOUNDARY REPORT {'FAIL' if misses else 'PASS'}: {len(rows)} pin checks, {len(misses)} misses "
               f"({timing} timing, {electrical} slew or load)")
    lines += ["", verdict]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    with open(pathlib.Path(args.out).with_suffix(".tsv"), "w") as table_file:
        table_file.write("\t".join(COLUMNS + ("cause",)) + "\n")
        for row in rows:
            table_file.write("\t".join(text_line(row)[:-1] + [row["note"], row["cause"]]) + "\n")
    # every instance together, for the run record
    by_class = {}
    for (instance, interface), entry in summary.items():
        merged = by_class.setdefault(interface, dict(pins=0, timing=0, electrical=0, worst=None, worst_e=None))
        merged["pins"] += len(entry["pins"])
        merged["timing"] += len(entry["timing"])
        merged["electrical"] += len(entry["electrical"])
        for field in ("worst", "worst_e"):
            if entry[field] is not None and (merged[field] is None or entry[field] < merged[field]):
                merged[field] = entry[field]
    class_body = [[interface, str(entry["pins"]), str(entry["timing"]), str(entry["electrical"]),
                   margin_text(entry["worst"]), margin_text(entry["worst_e"])]
                  for interface, entry in sorted(by_class.items())]
    rst = [f"Generated by ``make boundary-report`` (``scripts/boundary_report.py``) from the sessions in "
           f"``{build}``.", ""]
    rst += rst_table(["class", "pins", "timing misses", "slew/load misses", "worst timing (ns)",
                      "worst slew (ns) or load (pF)"], class_body)
    rst += [""] + rst_table(["pins", "cause of the miss"],
                            [[str(len(pins)), label] for label, pins in sorted(causes.items(), key=lambda item: -len(item[1]))])
    rst += ["", verdict]
    pathlib.Path(args.out).with_suffix(".rst").write_text("\n".join(rst) + "\n")
    for (instance, interface), entry in sorted(summary.items()):
        if entry["timing"] or entry["electrical"]:
            print(f"{instance:8} {interface:9} timing misses {len(entry['timing']):3}  slew/load misses "
                  f"{len(entry['electrical']):3}  worst {margin_text(entry['worst'])} / {margin_text(entry['worst_e'])}")
    for label, pins in sorted(causes.items(), key=lambda item: -len(item[1])):
        print(f"{len(pins):5} pins  {label}")
    print(verdict)
    return 1 if misses else 0


# the self-test's tightened stream budget must move every stream input's budget at func slow by the
# cut, and turn some of them into timing misses that the true budgets pass
def stream_misses(args):
    tables = []
    for path in (args.true, args.tight):
        rows = [dict(zip(COLUMNS + ("cause",), line.split("\t")))
                for line in pathlib.Path(path).read_text().splitlines()[1:]]
        tables.append({(row["instance"], row["pin"]): row for row in rows
                       if row["class"] == "streams" and row["dir"] == "in" and row["mode"] == "func"
                       and row["corner"] == "slow"})
    true, tight = tables
    if not true or set(true) != set(tight):
        print("BOUNDARY REPORT SELF-TEST FAIL: the two reports list different stream inputs")
        return 1
    moved = [key for key in true if true[key]["budget"] != "-" and tight[key]["budget"] != "-"
             and abs(float(tight[key]["budget"]) - float(true[key]["budget"]) + args.cut) < 0.01]
    late = [sum(1 for row in table.values() if row["margin"] != "-" and float(row["margin"]) < 0)
            for table in tables]
    print(f"{len(moved)} of {len(true)} stream input budgets at func slow moved by -{args.cut} ns; "
          f"timing misses {late[0]} on the true budgets, {late[1]} on the tightened ones")
    if len(moved) != len(true) or late[1] <= late[0]:
        print("BOUNDARY REPORT SELF-TEST FAIL: the tightened budget did not show")
        return 1
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    classes = commands.add_parser("classes")
    classes.add_argument("--rtl", required=True)
    classes.add_argument("--doc", required=True)
    classes.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--build", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--related", action="append", default=[], help="top clock=clock it is timed with")
    check = commands.add_parser("stream-misses")
    check.add_argument("true")
    check.add_argument("tight")
    check.add_argument("--cut", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "classes":
            write_classes(args)
        elif args.command == "stream-misses":
            sys.exit(stream_misses(args))
        else:
            sys.exit(write_report(args))
    except (Failure, OSError) as error:
        print(f"BOUNDARY REPORT ERROR: {error}")
        sys.exit(2)
