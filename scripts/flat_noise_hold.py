#!/usr/bin/env python3
"""Judges flat hold into the partitions with the coupling of clock and reset nets bounded.

Only the bounded sessions are judged, and the plain ones on the flow's own extraction give the
figures without coupling. The exit code is 1 on a slack under the limit and 2 on a session that is
missing, incomplete or not bounded as it claims.
"""

import argparse
import csv
import pathlib
import sys

KINDS = ("plain", "bounded")
ROWS = (
    ("hold_worst_ns", "hold, every path"),
    ("hold_registers_worst_ns", "hold between registers"),
    ("crossing_worst_ns", "hold into the partitions"),
    ("crossing_register_worst_ns", "from registers"),
    ("crossing_port_worst_ns", "from the top's input ports"),
    ("crpr_path_credit_ns", "common path credit, shown path"),
)


class SessionError(Exception):
    pass


def read_session(folder):
    status = folder / "status"
    if not status.is_file():
        raise SessionError(f"{status} is missing")
    code = status.read_text().strip()
    figures = {}
    table = folder / "figures.tsv"
    if table.is_file():
        for line in table.read_text().splitlines():
            name, _, value = line.partition("\t")
            figures[name] = value
    if code != "0" or figures.get("complete") != "1":
        reason = ""
        log = folder / "session.log"
        if log.is_file():
            errors = [line for line in log.read_text().splitlines() if "ERROR" in line or "Error" in line]
            reason = errors[0] if errors else ""
        raise SessionError(f"{folder.name} ended with status {code or '?'} before its figures were complete"
                           + (f": {reason}" if reason else ""))
    paths = folder / "crossing.tsv"
    if not paths.is_file():
        raise SessionError(f"{paths} is missing")
    with open(paths) as handle:
        crossing = list(csv.DictReader(handle, delimiter="\t"))
    if not crossing:
        raise SessionError(f"{paths} lists no path")
    for line, path in enumerate(crossing, 2):
        try:
            path["slack"] = float(path["slack_ns"])
        except (KeyError, TypeError, ValueError):
            raise SessionError(f"{paths}:{line}: unparsed line")
    return figures, crossing


def number(figures, name, folder):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        raise SessionError(f"{folder}: figure {name} is missing or not a number")


def check_session(kind, figures, folder):
    """The session's parasitics are those its kind claims, and every driver is annotated."""
    for side in ("early", "late"):
        for name in (f"unannotated_drivers_{side}", f"partially_annotated_drivers_{side}"):
            if number(figures, name, folder) != 0:
                raise SessionError(f"{folder}: {name} is {figures[name]}")
    ratios = {name: number(figures, name, folder) for name in figures if name.startswith("bound_ratio_")}
    if len(ratios) < 3:
        raise SessionError(f"{folder}: the bound was measured on {len(ratios)} parts")
    for name, ratio in ratios.items():
        if kind == "bounded" and ratio <= 1.0:
            raise SessionError(f"{folder}: {name} is {ratio}, so the clock nets there carry no bound")
        if kind == "plain" and abs(ratio - 1.0) > 1e-4:
            raise SessionError(f"{folder}: {name} is {ratio} on the flow's own extraction")
    if kind == "bounded" and number(figures, "crpr_path_credit_ns", folder) == 0.0:
        raise SessionError(f"{folder}: the shown path has no common path credit")


def via(path):
    return path["partition_pin"] if path["partition_pin"] != "-" else path["entry_pin"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--limit", type=float, default=0.0, help="least hold slack in ns")
    parser.add_argument("--worst", type=int, default=10, help="paths listed for each corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    lines = []
    failures = []
    try:
        sessions = {}
        for corner in arguments.corner:
            for kind in KINDS:
                folder = build / f"{kind}_{corner}"
                figures, crossing = read_session(folder)
                check_session(kind, figures, folder)
                sessions[kind, corner] = figures, crossing

        lines.append(f"flat hold, {build}, limit {arguments.limit:+.3f} ns")
        lines.append("")
        header = f"{'figure (ns), plain -> bounded':34}" + "".join(f"{corner:>22}" for corner in arguments.corner)
        lines.append(header)
        for name, label in ROWS:
            cells = []
            for corner in arguments.corner:
                values = [sessions[kind, corner][0].get(name, "-") for kind in KINDS]
                cells.append(f"{values[0]:>9} -> {values[1]:>8}")
            lines.append(f"{label:34}" + "".join(f"{cell:>22}" for cell in cells))
        lines.append(f"{'paths into the partitions':34}" + "".join(
            f"{len(sessions['bounded', corner][1]):>22}" for corner in arguments.corner))

        for corner in arguments.corner:
            figures, crossing = sessions["bounded", corner]
            folder = build / f"bounded_{corner}"
            for name in ("crossing_worst_ns", "hold_registers_worst_ns"):
                value = number(figures, name, folder)
                if value < arguments.limit:
                    failures.append(f"{corner} {name} {value:+.4f}")
            below = [path for path in crossing if path["slack"] < arguments.limit]
            lines.append("")
            worst = figures.get("hold_registers_worst_path", "-")
            lines.append(f"bounded {corner}: {len(below)} of {len(crossing)} paths into the partitions under "
                         f"{arguments.limit:+.3f} ns; worst between registers {worst}")
            for path in crossing[:arguments.worst]:
                lines.append(f"  {path['slack']:+.4f}  {path['startpoint']} ({path['start_kind']}, "
                             f"{path['launch_clock']}) -> {via(path)} -> {path['endpoint']} "
                             f"({path['capture_clock']})")
    except SessionError as error:
        lines.append(f"ERROR: {error}")
        lines.append("FLAT NOISE HOLD ERROR")
        text = "\n".join(lines) + "\n"
        pathlib.Path(arguments.out).write_text(text)
        print(text, end="")
        return 2

    lines.append("")
    if failures:
        lines.append("FLAT NOISE HOLD FAIL: " + ", ".join(failures))
    else:
        lines.append("FLAT NOISE HOLD PASS")
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
