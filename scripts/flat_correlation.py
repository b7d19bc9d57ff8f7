#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from boundary_report import CORNERS, MODES, Failure, load_session, number, rst_table  # noqa: E402

CLASS_ORDER = ("streams", "PIPE", "scan", "reset", "sideband", "clocks")

# the flat view may be worse than the top's own by this much before the class is flagged
TOLERANCE_NS = 0.1
# differences below this are rounding and parasitic reduction
EQUAL_NS = 0.005


def class_slacks(build, view, mode, corner):
    rows = load_session(build, view, mode, corner)
    latency = clock_latency(build, view, mode, corner)
    found = {}
    for fields in rows:
        if fields[0] != "class":
            continue
        if len(fields) != 14:
            raise Failure(f"{view} {mode} {corner}: class row not understood: {fields}")
        (interface, direction, _, slack, start, end, pins, start_clock, end_clock, bound, inner,
         port_arrival, port_required) = fields[1:]
        slack = number(slack, f"{view} {mode} {corner}")
        port_arrival = number(port_arrival, f"{view} {mode} {corner}")
        port_required = number(port_required, f"{view} {mode} {corner}")
        if bound in ("0", "-"):
            inner = None
        elif re.fullmatch(r"u_port\d+:(clk_core|pclk_dn)", bound):
            # a bound into a partition register: its clock insertion from the partition's clock pin
            arrival = number(inner, f"{view} {mode} {corner}")
            pin = latency.get(tuple(bound.split(":")))
            if arrival is None or pin is None:
                raise Failure(f"{view} {mode} {corner}: a bound without the partition's clock insertion: {fields}")
            inner = arrival - pin[0]
        else:
            raise Failure(f"{view} {mode} {corner}: bound not understood: {fields}")
        entry = found.setdefault(interface, dict(slack=None, path="no path", pins=0, clocks="-", inner=None,
                                                 directions={}))
        entry["pins"] += int(pins)
        path = dict(slack=slack, path=f"{start} -> {end}", clocks=f"{start_clock} -> {end_clock}", inner=inner,
                    start_clock=start_clock, end_clock=end_clock, port_arrival=port_arrival,
                    port_required=port_required)
        if direction in entry["directions"]:
            raise Failure(f"{view} {mode} {corner}: two {direction} rows for class {interface}")
        entry["directions"][direction] = path
        if slack is not None and (entry["slack"] is None or slack < entry["slack"]):
            entry.update(slack=slack, path=path["path"], clocks=path["clocks"], inner=inner)
    if not found:
        raise Failure(f"{view} {mode} {corner}: no class rows")
    return found


# clock latency at the partitions' clock pins: late at the slow corner, early at the fast one
def clock_latency(build, view, mode, corner):
    rows = load_session(build, view, mode, corner)
    late = corner == "slow"
    found = {}
    for fields in rows:
        if fields[0] != "latency":
            continue
        instance, port, clock = fields[1:4]
        value = number(fields[5] if late else fields[4], f"{view} {mode} {corner}")
        if value is None:
            continue
        key = (instance, port)
        if key not in found or (value > found[key][0] if late else value < found[key][0]):
            found[key] = (value, clock)
    if not found:
        raise Failure(f"{view} {mode} {corner}: no clock latency at the partition pins")
    return found


# the budgets' frame: a port budget counts from the clock's arrival at the register nearest its
# mean, which at the top can be a view's clock pin and flat a register inside the partition. Where
# both views' worst paths start at input ports of one clock, or end at output ports of one clock,
# the difference of the port's arrival or required time is that frame, and the rest is the views'.
# Returns the frame's share of flat less top, and what moved, or (0.0, None)
def port_frame(top, flat, corner):
    setup = corner == "slow"
    if (top["port_arrival"] is not None and flat["port_arrival"] is not None
            and top["start_clock"] == flat["start_clock"]):
        shift = flat["port_arrival"] - top["port_arrival"]
        # a later arrival at an input port takes setup slack and gives hold slack
        return (-shift if setup else shift), f"port arrival {shift:+.3f} flat"
    if (top["port_required"] is not None and flat["port_required"] is not None
            and top["end_clock"] == flat["end_clock"]):
        shift = flat["port_required"] - top["port_required"]
        # a later required time at an output port gives setup slack and takes hold slack
        return (shift if setup else -shift), f"port required {shift:+.3f} flat"
    return 0.0, None


def difference_class(hier, whole, flagged):
    if hier is None and whole is None:
        return "no path in either view"
    if hier is None:
        return "path flat only"
    if whole is None:
        return "path at the top only"
    if flagged:
        return "flat worse beyond tolerance"
    if abs(whole - hier) <= EQUAL_NS:
        return "equal"
    return "flat better" if whole > hier else "flat worse within tolerance"


def correlate(args):
    build = pathlib.Path(args.build)
    rows = []
    flagged = []
    sessions = {(view, mode, corner): (class_slacks(build, view, mode, corner), clock_latency(build, view, mode, corner))
                for view in ("top", "flat") for mode in MODES for corner in CORNERS}
    for interface in CLASS_ORDER:
        for mode in MODES:
            for corner in CORNERS:
                top, top_clocks = sessions[("top", mode, corner)]
                flat, flat_clocks = sessions[("flat", mode, corner)]
                if interface not in top or interface not in flat:
                    raise Failure(f"class {interface} missing in {mode} {corner}")
                if top[interface]["pins"] != flat[interface]["pins"]:
                    raise Failure(f"class {interface} {mode} {corner}: {top[interface]['pins']} pins at the top, "
                                  f"{flat[interface]['pins']} flat")
                hier, whole = top[interface]["slack"], flat[interface]["slack"]
                path, clocks, measure = flat[interface]["path"], flat[interface]["clocks"], "slack"
                problem = False
                if interface == "clocks" and hier is None and whole is None:
                    # no data path ends at a clock pin, so the clock arrival at the pin is compared instead
                    if set(top_clocks) != set(flat_clocks):
                        raise Failure(f"clock pins {mode} {corner}: {sorted(top_clocks)} at the top, "
                                      f"{sorted(flat_clocks)} flat")
                    worst = max if corner == "slow" else min
                    key = worst(flat_clocks, key=lambda pin: flat_clocks[pin][0] - top_clocks[pin][0]
                                if corner == "slow" else top_clocks[pin][0] - flat_clocks[pin][0])
                    hier, whole = top_clocks[key][0], flat_clocks[key][0]
                    path, clocks, measure = "/".join(key), flat_clocks[key][1], "latency"
                    # a later clock at a pin moves every partition path alike, so it is bounded both ways
                    problem = abs(whole - hier) > TOLERANCE_NS
                elif hier is None and whole is not None:
                    problem = True
                # each direction against its own kind of path: inputs with inputs, outputs with outputs
                judged = None
                by_direction = {}
                if measure == "slack" and hier is not None and whole is not None:
                    for direction in sorted(set(top[interface]["directions"]) | set(flat[interface]["directions"])):
                        mine = top[interface]["directions"].get(direction)
                        theirs = flat[interface]["directions"].get(direction)
                        if theirs is None or theirs["slack"] is None:
                            continue
                        if mine is None or mine["slack"] is None:
                            problem = True
                            continue
                        frame, moved = port_frame(mine, theirs, corner)
                        # a bound into a partition register: the view credits the insertion to it
                        credit = theirs["inner"] or 0.0
                        views = theirs["slack"] - mine["slack"] - frame + credit
                        by_direction[direction] = views
                        if judged is None or views < judged[0]:
                            judged = (views, frame, moved, theirs["inner"], direction)
                    if judged is None:
                        raise Failure(f"class {interface} {mode} {corner}: no direction with a path in both views")
                    problem = problem or judged[0] < -TOLERANCE_NS or whole < 0 <= hier
                difference = None if hier is None or whole is None else whole - hier
                if problem:
                    flagged.append(f"{interface} {mode} {corner}: flat {whole} against top {hier}")
                kind = difference_class(hier, whole, problem)
                if judged is not None:
                    views, frame, moved, inner, direction = judged
                    tail = ", beyond tolerance" if problem else ""
                    if inner is not None:
                        kind = f"{direction}s: bound; view credits {inner:.3f} of insertion{tail}"
                    elif moved is not None and abs(frame) > EQUAL_NS:
                        kind = f"{direction}s: budget frame ({moved}); views {views:+.3f}{tail}"
                    elif abs(views - (whole - hier)) > EQUAL_NS:
                        kind = f"{direction}s: views {views:+.3f}{tail}"
                if measure == "latency" and kind == "flat better":
                    kind = "clock later flat" if corner == "slow" else "clock earlier flat"
                views_text = " / ".join(f"{'in' if direction == 'input' else 'out'} {value:+.3f}"
                                        for direction, value in sorted(by_direction.items())) or "-"
                rows.append([interface, mode, corner, measure, top[interface]["pins"],
                             "-" if hier is None else f"{hier:+.3f}", "-" if whole is None else f"{whole:+.3f}",
                             "-" if difference is None else f"{difference:+.3f}", views_text, kind, clocks, path])

    check = {"slow": "setup", "fast": "hold"}
    body = []
    for interface, mode, corner, measure, pins, hier, whole, difference, views, kind, clocks, path in rows:
        what = check[corner] if measure == "slack" else ("late latency" if corner == "slow" else "early latency")
        body.append([interface, f"{mode} {corner}", what, str(pins), hier, whole, difference, views, kind, clocks])
    lines = [f"Generated by ``make flat-correlation`` (``scripts/flat_correlation.py``) from the sessions in "
             f"``{build}``.", ""]
    lines += rst_table(["class", "mode", "check", "pins", "top (ns)", "flat (ns)", "flat less top",
                        "views, by direction", "difference class", "clocks of the flat path"], body)
    lines += ["", "\"Views, by direction\" is flat less top for the worst input path and the worst output path "
              "apiece, less the budgets' frame and with a bound's insertion credited; a class is flagged when "
              f"either is below -{TOLERANCE_NS} ns, when a direction has a path flat only, or when flat "
              "timing misses where the top meets."]
    lines += ["", f"FLAT CORRELATION {'FAIL' if flagged else 'PASS'}: {len(rows)} class rows, {len(flagged)} flagged "
              f"(tolerance {TOLERANCE_NS} ns)"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    for interface, mode, corner, measure, pins, hier, whole, difference, views, kind, clocks, path in rows:
        print(f"{interface:9} {mode:5} {corner:4} {measure:7} {pins:4} top {hier:>7} flat {whole:>7} "
              f"diff {difference:>7}  views {views:22} {kind:28} {clocks:20} {path}")
    for item in flagged:
        print(f"  flat worse than the top's view: {item}")
    print(f"FLAT CORRELATION {'FAIL' if flagged else 'PASS'}: {len(rows)} class rows, {len(flagged)} flagged "
          f"(tolerance {TOLERANCE_NS} ns)")
    return 1 if flagged else 0


# a copy of a SPEF without the net on one partition pin, for the self-test
def drop_net(args):
    instance, pin = args.pin.split(":")
    text = pathlib.Path(args.spef).read_text()
    index = re.search(r"^\*(\d+) " + re.escape(instance) + "$", text, re.M)
    if not index:
        raise Failure(f"{instance} not in the name map of {args.spef}")
    connection = f"*I *{index.group(1)}:{pin} "
    sections = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    dropped = [section for section in sections if section.startswith("*D_NET") and connection in section]
    if len(dropped) != 1:
        raise Failure(f"{len(dropped)} nets found on {instance}/{pin} in {args.spef}")
    pathlib.Path(args.out).write_text("".join(section for section in sections if section is not dropped[0]))
    print(f"dropped {dropped[0].splitlines()[0]} from {args.spef}")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("command", nargs="?", default="table", choices=("table", "drop-net"))
    parser.add_argument("--build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--pin")
    args = parser.parse_args()
    try:
        sys.exit(drop_net(args) if args.command == "drop-net" else correlate(args))
    except (Failure, OSError) as error:
        print(f"FLAT CORRELATION ERROR: {error}")
        sys.exit(2)
