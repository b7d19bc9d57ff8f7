#!/usr/bin/env python3
"""Stop and restart campaign of the system testbench over many seeds, with its table."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import textwrap
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the folder with rtl/, tb/ and tests/ that the bench is built from: the checkout, or a patched copy
SOURCE = ROOT
CASE = "stop_restart_campaign"
CLOCKS = ["pclk_us", "pclk_dn0", "pclk_dn1", "pclk_dn2", "pclk_dn3"]
PHASES = ["header", "payload", "replay", "resend", "nrdy_erdy", "release", "double", "settle", "idle"]
REQUIRED = PHASES[:7]
MIN_STOPS = 100
MAX_PROCESSES = 4

# keys of each line kind; a line with other keys, or a value that is not a count, is unparsed
LINE_KEYS = {
    "clock": ["clock", "stops", "short"] + PHASES,
    "phases": PHASES,
    "traffic": ["direction", "sent", "checked", "nrdy", "allowed_lost", "lost"],
    "integrity": ["losses", "duplicates", "reorders"],
    "allowed": ["early_ack_bad_payload"],
    "recovered": ["cut_down", "cut_up", "nrdy", "erdy"],
    "credits": ["clock", "full", "restarts", "settled", "reached_full", "advert_min", "peak_min", "final"],
    "end": [],
}
NAMED = {"clock", "direction"}


def kit():
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("PDK_ROOT is not set")
    return pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"


def sram_models():
    folder = kit() / "sg13g2_sram/verilog"
    return [str(folder / name) for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
                                            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def cell_models(out):
    """The kit's cell models at zero delay, as a copy in the build folder.

    The models clock each flop from the delayed nets of their timing checks, which Verilator
    leaves undriven, so every flop would stay in reset. The copy drops the specify blocks and
    drives each delayed net straight from its pin.
    """
    folder = kit() / "sg13g2_stdcell/verilog"
    text = (folder / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

    def drive(match):
        body = match.group(0)
        names = dict.fromkeys(re.findall(r"\bdelayed_(\w+)", body))
        return body.replace("endmodule", "".join(f"\tassign delayed_{name} = {name};\n" for name in names) + "endmodule")

    copy = out / "sg13g2_stdcell_zero_delay.v"
    copy.write_text(re.sub(r"^module\b.*?^endmodule\b", drive, text, flags=re.S | re.M))
    return [str(folder / "sg13g2_udp.v"), str(copy)]


def bench_files(rtl_dir, netlists, out):
    """The bench's file list, with the RTL taken from rtl_dir, or replaced by gate-level netlists."""
    files = []
    for line in (SOURCE / "tb/hub_tb.f").read_text().split():
        path = pathlib.Path(line)
        if path.parts[0] == "rtl":
            if not netlists:
                files.append(str(pathlib.Path(rtl_dir) / path.name) if rtl_dir else line)
            continue
        if netlists:
            # the cell models replace the bench's own clock gate, and checkers bound into the RTL
            # hierarchy have nothing to bind to in a netlist
            if path.parts[:2] == ("tb", "models") or re.search(r"^\s*bind\s", (SOURCE / path).read_text(), re.M):
                continue
        files.append(line)
    if netlists:
        files = cell_models(out) + [str(pathlib.Path(n).resolve()) for n in netlists] + files
    return files


def build(out, threads, rtl_dir, netlists, limit):
    log = out / "build.log"
    command = ["timeout", str(limit), "verilator", "--binary", "--timing", "--assert", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "hub_tb",
               "-Mdir", str(out / "obj"), "+define+FUNCTIONAL"] + sram_models() + bench_files(rtl_dir, netlists, out)
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=SOURCE, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        raise SystemExit(f"bench build failed ({log})")
    return seconds


def parse(text):
    """The campaign's lines of one log as a dictionary, and a list of problems."""
    found = {"clock": {}, "credits": {}, "traffic": {}}
    problems = []
    for line in text.splitlines():
        if not line.startswith("CAMPAIGN"):
            continue
        # a line names its kind, or leads with the item it describes (clock=NAME)
        words = line.split()[1:]
        kind = words[0].partition("=")[0] if words else ""
        if words and "=" not in words[0]:
            words = words[1:]
        keys = LINE_KEYS.get(kind)
        values = {}
        good = keys is not None
        for word in words:
            key, _, value = word.partition("=")
            if not good or key not in keys or key in values:
                good = False
                break
            if key in NAMED:
                values[key] = value
            elif re.fullmatch(r"-?\d+", value):
                values[key] = int(value)
            else:
                good = False
        if not good or set(values) != set(keys):
            problems.append(f"unparsed line: {line.strip()[:120]}")
            continue
        if kind in ("clock", "credits"):
            found[kind][values["clock"]] = values
        elif kind == "traffic":
            found[kind][values["direction"]] = values
        else:
            found[kind] = values
    if not any(line.startswith("CAMPAIGN") for line in text.splitlines()):
        return found, ["no CAMPAIGN lines, the bench ended before its report"]
    for kind in ("phases", "integrity", "allowed", "recovered", "end"):
        if kind not in found:
            problems.append(f"no CAMPAIGN {kind} line")
    for kind in ("clock", "credits"):
        for clock in CLOCKS:
            if clock not in found[kind]:
                problems.append(f"no CAMPAIGN {kind} line for {clock}")
    for direction in ("down", "up"):
        if direction not in found["traffic"]:
            problems.append(f"no CAMPAIGN traffic line for {direction}")
    return found, problems


def judge(found, problems):
    """Problems that the numbers show, added to those of the parse."""
    problems = list(problems)
    for clock, values in found["clock"].items():
        if values["stops"] < MIN_STOPS:
            problems.append(f"{clock} stopped {values['stops']} times, {MIN_STOPS} required")
    if "phases" in found:
        missed = [phase for phase in REQUIRED if found["phases"][phase] == 0]
        if missed:
            problems.append("missed phase " + ", ".join(missed))
    if "integrity" in found:
        for key in ("losses", "duplicates", "reorders"):
            if found["integrity"][key] != 0:
                problems.append(f"{found['integrity'][key]} {key}")
    for clock, values in found["credits"].items():
        if values["final"] != values["full"]:
            problems.append(f"{clock} ends with {values['final']} of {values['full']} credits")
    return problems


def run_seed(binary, seed, out, limit):
    log = out / f"seed_{seed}.log"
    command = ["timeout", str(limit), str(binary), f"+test={CASE}", f"+seed={seed}", f"+verilator+seed+{seed}",
               "+period_ns=8"]
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=SOURCE, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    bench = [line for line in text.splitlines() if not line.startswith("- ")]
    found, problems = parse(text)
    errors = [line for line in bench if line.startswith("ERROR")]
    causes = []
    if result.returncode == 124:
        causes.append(f"timed out after {limit} s")
    elif result.returncode != 0:
        causes.append(f"exit code {result.returncode}")
    if errors:
        causes.append(errors[0])
    if not bench or bench[-1] != "BENCH PASS" or "BENCH FAIL" in bench:
        causes.append("no BENCH PASS as the bench's last line")
    causes += judge(found, problems)
    return {"seed": seed, "found": found, "causes": causes, "seconds": seconds, "log": log}


def cell(values, key, default="-"):
    return str(values[key]) if values and key in values else default


def row(result):
    found = result["found"]
    clocks = found["clock"]
    credits = found["credits"]
    phases = found.get("phases")
    traffic = found["traffic"]
    integrity = found.get("integrity")
    stops = "/".join(cell(clocks.get(clock), "stops") for clock in CLOCKS)
    reached = sum(values["reached_full"] for values in credits.values())
    restarts = sum(values["restarts"] for values in credits.values())
    lowest = "/".join(cell(credits.get(clock), "advert_min") for clock in CLOCKS)
    lowest = lowest.replace("99", "-")
    return [str(result["seed"]), "pass" if not result["causes"] else "FAIL", stops] + \
        [cell(phases, phase) for phase in REQUIRED] + \
        [f"{cell(traffic.get('down'), 'sent')}/{cell(traffic.get('down'), 'checked')}/{cell(traffic.get('down'), 'nrdy')}",
         f"{cell(traffic.get('up'), 'sent')}/{cell(traffic.get('up'), 'checked')}",
         cell(found.get("allowed"), "early_ack_bad_payload"),
         f"{cell(integrity, 'losses')}/{cell(integrity, 'duplicates')}/{cell(integrity, 'reorders')}",
         f"{reached}/{restarts}" if credits else "-", lowest, f"{result['seconds']:.1f}",
         "; ".join(result["causes"])[:200] or "-"]


def totals(results):
    def add(getter):
        total = 0
        for result in results:
            try:
                total += getter(result["found"])
            except (KeyError, TypeError):
                pass
        return total

    failed = sum(1 for result in results if result["causes"])
    stops = "/".join(str(add(lambda f, c=clock: f["clock"][c]["stops"])) for clock in CLOCKS)
    phases = [str(add(lambda f, p=phase: f["phases"][p])) for phase in REQUIRED]
    down = "/".join(str(add(lambda f, k=key: f["traffic"]["down"][k])) for key in ("sent", "checked", "nrdy"))
    up = "/".join(str(add(lambda f, k=key: f["traffic"]["up"][k])) for key in ("sent", "checked"))
    allowed = str(add(lambda f: f["allowed"]["early_ack_bad_payload"]))
    integrity = "/".join(str(add(lambda f, k=key: f["integrity"][k])) for key in ("losses", "duplicates", "reorders"))
    reached = add(lambda f: sum(v["reached_full"] for v in f["credits"].values()))
    restarts = add(lambda f: sum(v["restarts"] for v in f["credits"].values()))
    lowest = []
    for clock in CLOCKS:
        values = [r["found"]["credits"][clock]["advert_min"] for r in results if clock in r["found"]["credits"]]
        values = [v for v in values if v != 99]
        lowest.append(str(min(values)) if values else "-")
    seconds = sum(result["seconds"] for result in results)
    return ["all", f"{len(results) - failed} of {len(results)} pass", stops] + phases + \
        [down, up, allowed, integrity, f"{reached}/{restarts}", "/".join(lowest), f"{seconds:.0f}",
         f"{failed} failed" if failed else "-"]


HEADER = ["seed", "result", "stops us/dn0/dn1/dn2/dn3", "header", "payload", "replay", "resend", "NRDY/ERDY",
          "release", "double", "down sent/checked/NRDY", "up sent/checked", "allowed losses",
          "losses/duplicates/reorders", "restarts at full credits", "lowest advertisement", "time (s)", "cause"]


def table(results, command, commit, level, build_seconds, wall):
    title = "Stop and restart campaign"
    lines = [
        ".. generated by scripts/stop_restart_campaign.py; do not edit",
        f".. command: {command}",
        f".. commit: {commit}",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    text = (
        f"The system testbench ran the case ``{CASE}`` on the {level} once for each seed. Within "
        "50,000 ``clk_core`` cycles of traffic both ways, every PCLK is stopped at random and each stop "
        "aims at a phase of its link. The phase is counted where the stop lands, as the link partner "
        "and the PHY model see the link, and a stop counts in every phase it lands in. A stop lands in "
        "the release when it comes within the 16 cycles after PhyStatus, and it is a double stop when "
        "another PCLK is stopped at the same time. Gaps too short to be seen as a stop are not counted."
        "\n\n"
        "A seed passes when the bench passes, every PCLK is stopped at least 100 times, a stop lands in "
        "each of the seven phases of the table, nothing is lost, duplicated or reordered, and every link "
        "ends with its full credits. Allowed losses are data packets whose payload a far end that "
        "acknowledges headers at once (devices 1 and 3) drops as bad, which the hub cannot see. The "
        "downstream figures count a packet answered with NRDY as resolved, and its copy sent again after "
        "the ERDY as a new packet. A restart is at full credits when the partner held all of the hub's "
        "credits at some point before the next stop. The lowest advertisement is the fewest credits "
        "advertised after a restart, for ``pclk_us`` and ``pclk_dn0`` to ``pclk_dn3``. A failing seed "
        "names its first error."
        "\n\n"
        + (f"The build took {build_seconds:.0f} s. " if build_seconds >= 5 else "The bench was already built. ")
        + f"The seeds took {sum(r['seconds'] for r in results):.0f} s of simulation, {wall:.0f} s on the "
        "wall clock."
    )
    for paragraph in text.split("\n\n"):
        lines += textwrap.wrap(paragraph, 92) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for values in [HEADER] + [row(result) for result in results] + [totals(results)]:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    return "\n".join(lines) + "\n"


def commit_text(netlists, rtl_dir):
    """The commit, and the files of the run that differ from it."""
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    commit = head.stdout.strip() or "unknown"
    inputs = [line for line in (ROOT / "tb/hub_tb.f").read_text().split()]
    inputs += ["tb/hub_tb.f", f"tests/cases/{CASE}.hex", "scripts/stop_restart_campaign.py"]
    if SOURCE != ROOT:
        inputs += [str(path.relative_to(ROOT)) for path in sorted((ROOT / "eco").glob("*.patch"))]
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + inputs, cwd=ROOT,
                             capture_output=True, text=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    text = commit
    if changed:
        text += ", with uncommitted changes in " + ", ".join(changed)
    if SOURCE != ROOT:
        text += ", with the ECO's patches applied"
    if rtl_dir:
        text += f", RTL from {rtl_dir}"
    if netlists:
        text += ", netlists " + ", ".join(netlists)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=100, help="number of seeds, from the first")
    parser.add_argument("--first", type=int, default=1, help="first seed")
    parser.add_argument("--jobs", type=int, default=MAX_PROCESSES, help="simulations at a time, at most 4")
    parser.add_argument("--threads", type=int, default=3, help="build threads")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one seed")
    parser.add_argument("--out", default="build/campaign/rtl", help="build and log folder")
    parser.add_argument("--table", help="table to write; runs/stop_restart.rst for the RTL, else in the build folder")
    parser.add_argument("--rtl-dir", help="read the RTL from this folder, for a mutant copy")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL, zero delay with the kit's cell models; "
                             "give each level's netlist")
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in the folder")
    parser.add_argument("--source", help="folder with rtl/, tb/ and tests/ in place of the checkout's, such as the ECO's copy")
    args = parser.parse_args()
    global SOURCE
    if args.source:
        SOURCE = (ROOT / args.source).resolve()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj/Vhub_tb"
    jobs = max(1, min(args.jobs, MAX_PROCESSES))
    command = " ".join(["scripts/stop_restart_campaign.py"] + sys.argv[1:])
    commit = commit_text(args.netlist, args.rtl_dir)
    level = "gate-level netlist" if args.netlist else ("RTL of " + args.rtl_dir if args.rtl_dir else "RTL")

    build_seconds = 0.0
    if not (args.reuse and binary.exists()):
        limit = 7200 if args.netlist else 1200
        build_seconds = build(out, args.threads, args.rtl_dir, args.netlist, limit)
        print(f"built in {build_seconds:.0f} s")

    seeds = range(args.first, args.first + args.seeds)
    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_seed, binary, seed, out, args.timeout) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            verdict = "pass" if not result["causes"] else "FAIL " + "; ".join(result["causes"])[:160]
            print(f"seed {result['seed']}: {verdict} ({result['seconds']:.1f} s)", flush=True)
    wall = time.monotonic() - start
    results.sort(key=lambda result: result["seed"])

    table_name = args.table
    if not table_name:
        table_name = str(pathlib.Path(args.out) / "stop_restart.rst") if args.netlist or args.rtl_dir else "runs/stop_restart.rst"
    path = ROOT / table_name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(table(results, command, commit, level, build_seconds, wall))
    failed = [result["seed"] for result in results if result["causes"]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print(f"{sum(r['seconds'] for r in results):.0f} s of simulation, {wall:.0f} s wall clock; table {table_name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
