#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)]
MONITORS = ["hub_tb.dut.u_xcheck"] + [f"hub_tb.dut.u_port{k}.u_xcheck" for k in range(4)]

# poppy's own words for an unknown value, and the bench's
UNKNOWN = re.compile(r"x or z|xread|unknown|\bX\b", re.I)


def drop_assignment(source, register, copy):
    lines = Path(source).read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*[^;]*;\s*$")
    for index, line in enumerate(lines):
        if pattern.match(line):
            del lines[index]
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text("".join(lines))
            return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a test name of tb/runs.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--drop", help="FILE:SIGNAL, simulate a copy of FILE without its first assignment of SIGNAL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = args.run + ("_dropped" if args.drop else "")
    log = out / f"{name}.log"
    verdict = out / f"{name}.txt"
    verdict.unlink(missing_ok=True)

    def finish(passed, message):
        verdict.write_text(f"{'pass' if passed else 'FAIL'} {name}: {message}\n")
        print(f"xcheck {'PASS' if passed else 'FAIL'}: {name}: {message}")
        sys.exit(0 if passed else 1)

    plusargs = None
    for line in Path("tb/runs.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == f"+test={args.run}":
            plusargs = words
    if plusargs is None:
        finish(False, "not a run of tb/runs.txt")

    sources = [line.strip() for line in Path("tb/hub_tb.f").read_text().splitlines() if line.strip()]
    if args.drop:
        source, register = args.drop.split(":")
        copy = out / "dropped" / Path(source).name
        removed = drop_assignment(source, register, copy)
        if removed is None or source not in sources:
            finish(False, f"no assignment of {register} in {source} of the bench's list")
        print(f"removed from a copy of {source}: {removed}")
        sources[sources.index(source)] = str(copy)
    missing = [str(path) for path in SRAM_MODELS if not path.is_file()]
    missing += [path for path in sources if not Path(path).is_file()]
    if missing:
        finish(False, f"missing sources: {' '.join(missing)}")
    files = out / f"{name}.f"
    files.write_text("\n".join(["+define+FUNCTIONAL"] + [str(path) for path in SRAM_MODELS] + sources
                               + ["tb/hub_xcheck.sv"]) + "\n")

    command = [args.simulator, "sim", "-f", str(files), "--top", "hub_tb", "--seed", str(args.seed),
               "--threads", str(args.threads), "--build-threads", str(args.threads),
               "--cache", str(out / "cache")] + plusargs
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            finish(False, f"ran past {args.timeout} s (log {log})")
    seconds = time.time() - started

    lines = log.read_text(errors="replace").splitlines()
    problems = []
    if process.returncode != 0:
        problems.append(f"exit {process.returncode}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    unknown_lines = [line for line in lines if UNKNOWN.search(line) and not line.startswith("xcheck hub_tb.")]
    if unknown_lines:
        problems.append(f"{len(unknown_lines)} reports of unknown values, first: {unknown_lines[0].strip()}")
    samples = 0
    for monitor in MONITORS:
        match = next((re.match(rf"xcheck {re.escape(monitor)}: (\d+) samples, (\d+) unknown$", line)
                      for line in lines if line.startswith(f"xcheck {monitor}:")), None)
        if match is None:
            problems.append(f"no summary from {monitor}")
        elif int(match.group(1)) == 0 or int(match.group(2)) != 0:
            problems.append(f"{monitor}: {match.group(1)} samples, {match.group(2)} unknown")
        else:
            samples += int(match.group(1))
    if problems:
        finish(False, f"{'; '.join(problems)} ({seconds:.0f} s, log {log})")
    finish(True, f"{samples} samples of control outputs, none unknown ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
