#!/usr/bin/env python3
"""Crosstalk estimates against transistor-level simulation of whole nets."""

import argparse
import collections
import concurrent.futures
import csv
import json
import pathlib
import subprocess
import sys

import noise_report as report


def pick(rows, per_class):
    """The worst sink of each class, the one nearest under its limit, then the median."""
    chosen = []
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[(row["corner"], row["scope"], row["class"])].append(row)
    for key, group in sorted(by_class.items()):
        nets = []
        ordered = sorted(group, key=lambda row: float(row["own"]), reverse=True)
        under = sorted([row for row in group if float(row["slack"]) >= 0], key=lambda row: float(row["slack"]))
        for candidate in [ordered[0]] + under[:1] + [ordered[len(ordered) // 2]] + ordered[1:]:
            if len(nets) >= per_class:
                break
            if all(candidate["net"] != other["net"] for other in nets):
                nets.append(candidate)
        chosen.extend(nets)
    return chosen


def description(level, row, corner, port_driver):
    net = level.nets[row["net"]]
    spef_net = level.spef[row["net"]]
    result = level.solve(row["net"])
    driver = net["driver"]
    driver_node = result["driver_node"]
    if driver["kind"] == "port":
        driver_entry = {"instance": None, "cell": port_driver, "pin": "X", "node": driver_node}
    else:
        driver_entry = {"instance": driver["inst"], "cell": driver["cell"], "pin": driver["pin"], "node": driver_node}
    receivers = []
    for load in net["loads"]:
        if load["inside"] and load["kind"] == "pin" and load["cell"] != level.partition_master:
            receivers.append({"instance": load["inst"], "cell": load["cell"], "pin": load["pin"],
                              "node": result["pin_nodes"][load["full"]]})
    aggressors = {}
    coupling = []
    for own, _, value, aggressor in spef_net["coupling"]:
        aggressors[aggressor] = {"slew_ns": level.slews.get(aggressor, level.default_slew)}
        coupling.append([own, aggressor, value * 1e12])
    # a session on the flow's extraction simulates its cells' corner
    return {"net": row["net"], "corner": corner.removesuffix("_flow"), "level": row["held"], "store": "both", "clock": "low",
            "aggressors": {"slew_ns": level.default_slew, "time_ns": 1.0, "direction": "against",
                           "nets": aggressors},
            "elements": {"driver": driver_entry, "receivers": receivers,
                         "res": [[a, b, value] for a, b, value in spef_net["res"]],
                         "cap": [[a, value * 1e12] for a, value in spef_net["cap"]],
                         "coupling": coupling}}


def simulate(job):
    path, work, result = job
    command = [sys.executable, str(pathlib.Path(__file__).parent / "noise_spice.py"), str(path),
               "--work", str(work), "--json", str(result)]
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    return done.returncode, done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--port-driver", default="sg13g2_buf_4")
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("--per-class", type=int, default=2)
    parser.add_argument("--simulated-corners", default="slow,fast")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    wanted = arguments.simulated_corners.split(",")

    with open(arguments.sinks) as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t")
                if row["corner"] in wanted and row["scope"] in ("hub_port alone", "hub_top")]
    chosen = pick(rows, arguments.per_class)

    jobs = []
    estimates = {}
    levels = {}
    for spec in arguments.corner:
        corner, cells_path, port_folder, port_spef, top_folder, top_spef = spec.split(":")
        if corner not in wanted:
            continue
        cells = report.Cells(cells_path, arguments.margin, 1.0)
        levels[(corner, "hub_port alone")] = report.Level("hub_port", port_folder, port_spef, cells,
                                                          arguments.port_driver)
        levels[(corner, "hub_top")] = report.Level("hub_top", top_folder, top_spef, cells, arguments.port_driver,
                                                   "hub_port")
    for row in chosen:
        level = levels[(row["corner"], row["scope"])]
        tag = f"{row['corner']}_{level.name}_{len(jobs):03d}"
        path = work / f"{tag}.json"
        path.write_text(json.dumps(description(level, row, row["corner"], arguments.port_driver), indent=1))
        jobs.append((path, work / tag, work / f"{tag}.result.json"))
        for other in rows:
            if (other["corner"], other["scope"], other["net"], other["held"]) == \
                    (row["corner"], row["scope"], row["net"], row["held"]):
                estimates[(tag, other["pin"])] = other

    lines = []
    failed = []
    worse = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, jobs))
    for (path, folder, result), (code, text), row in zip(jobs, outcomes, chosen):
        tag = path.stem
        if code != 0:
            failed.append(f"{tag} {row['net']}: {text.strip().splitlines()[-1] if text.strip() else 'no output'}")
            continue
        simulated = json.loads(result.read_text())
        peaks = {}
        for receiver in simulated["receivers"]:
            pin = f"{receiver['instance']}/{receiver['pin']}"
            height, width = peaks.get(pin, (0.0, 0.0))
            peaks[pin] = (max(height, receiver["height_v"]), max(width, receiver["width_ns"]))
        for pin, (height, width) in sorted(peaks.items()):
            estimate = estimates.get((tag, pin))
            if estimate is None:
                continue
            own = float(estimate["own"])
            lines.append((row["corner"], row["scope"], row["class"], row["net"], pin, row["held"], own,
                          float(estimate["own_width"]), height, width))
            if own < height:
                worse.append(lines[-1])

    command = "python3 scripts/noise_correlation.py " + " ".join(sys.argv[1:])
    title = "Crosstalk estimate against simulation"
    text = [".. generated by scripts/noise_correlation.py; do not edit",
            f".. command: {command}", "", "=" * len(title), title, "=" * len(title), "",
            "Estimate (own glitch of the net, linear model) against transistor-level simulation of the whole net,",
            "per receiver pin, in V away from the held level. The estimate's width is its time above a fifth of",
            "its peak, the simulation's its width at half height, both in ns.", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - corner", "     - level", "     - class", "     - net", "     - pin", "     - held",
            "     - estimate V", "     - simulated V", "     - estimate ns", "     - simulated ns"]
    for corner, scope, group, net, pin, held, own, own_width, height, width in lines:
        text += [f"   * - {corner}", f"     - {scope}", f"     - {group}", f"     - ``{net}``", f"     - ``{pin}``",
                 f"     - {held}", f"     - {own:.3f}", f"     - {height:.3f}", f"     - {own_width:.3f}",
                 f"     - {width:.3f}"]
    ratios = [own / height for *_, own, _, height, _ in lines if height > 0.01]
    narrow = [line for line in lines if line[7] < line[9]]
    summary = [f"{len(lines)} pins of {len(jobs) - len(failed)} nets compared, {len(failed)} simulations failed, "
               f"{len(worse)} estimates below the simulation, {len(narrow)} estimated widths below the simulated "
               f"(greatest simulated height among them {max([line[8] for line in narrow] or [0.0]):.3f} V)"]
    if ratios:
        summary.append(f"estimate over simulation: least {min(ratios):.2f}, median {sorted(ratios)[len(ratios) // 2]:.2f}, "
                       f"greatest {max(ratios):.2f}")
    text = text[:7] + summary + [""] + text[7:]
    if failed:
        text += ["", "Simulations that failed:", ""] + [f"- {item}" for item in failed]
    pathlib.Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(summary))
    for item in failed:
        print("FAILED", item)
    for item in worse:
        print("ESTIMATE BELOW SIMULATION", item)
    if failed or worse or not lines:
        print("NOISE CORRELATION FAIL")
        return 1
    print("NOISE CORRELATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
