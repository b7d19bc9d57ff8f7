#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)]
CLOCK_PORTS = re.compile(r"^(clk_core|aclk|pclk_\w+)$")
SCAN_PERIOD_NS = 40

# the reader of Liberty leaves out cells described by a state table, which are the clock gates
CLOCK_GATE_MODELS = """\
module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {limit} s (log {log})")
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {process.returncode} (log {log})")


def cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "sg13g2_cells.v"
    gates = folder / "sg13g2_clock_gates.v"
    if not LIBERTY.is_file():
        fail(f"no Liberty at {LIBERTY}")
    if not models.is_file() or models.stat().st_mtime < LIBERTY.stat().st_mtime:
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}.new"
        run(["yosys", "-q", "-p", script], folder / "cells.log", 300)
        os.replace(f"{models}.new", models)
    gates.write_text(CLOCK_GATE_MODELS)
    return [models, gates]


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain report at {path}")
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+)", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4).replace("\\", ""))
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_ports(netlist, module):
    text = Path(netlist).read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        fail(f"no module {module} in {netlist}")
    end = text.find("\n wire ", start)
    ports = []
    for kind, low, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                            text[start:end], re.M):
        width = int(low) - int(high) + 1 if low else 1
        ports.append((kind, name, width))
    if not ports:
        fail(f"no ports of {module} in {netlist}")
    return ports


def cut_chain(netlist, copy, head):
    text = Path(netlist).read_text()
    match = re.search(r"\\" + re.escape(head) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no flop {head} in {netlist}")
    cell = match.group(0)
    broken = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
    if broken == cell:
        fail(f"flop {head} has no SCD pin")
    Path(copy).write_text(text.replace(cell, broken, 1))
    print(f"chain cut: SCD of {head} tied low in {copy}")


def patterns(count, length):
    walking = [1] + [0] * 31 + [0] + [1] * 31
    chains = []
    for index in range(count):
        draw = random.Random(1000 + index)
        chains.append(walking + [draw.randint(0, 1) for _ in range(length - len(walking))])
    return chains


def write_bench(path, module, ports, width, cycles, pattern_file):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic scan_clock = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "",
        f"  always #{SCAN_PERIOD_NS // 2} scan_clock = ~scan_clock;",
        "",
    ]
    connections = []
    for kind, name, port_width in ports:
        if name in ("scan_in", "scan_out", "rst_n", "scan_en"):
            connections.append(f".{name}({name})")
        elif name == "test_mode":
            connections.append(f".{name}(1'b1)")
        elif CLOCK_PORTS.match(name):
            connections.append(f".{name}(scan_clock)")
        elif kind == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        "    repeat (4) @(negedge scan_clock);",
        "    rst_n = 1'b1;",
        "    repeat (2) @(negedge scan_clock);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge scan_clock);",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    scan_en = 1'b0;",
        "    repeat (2) @(negedge scan_clock);",
        "    $display(\"gated %b\", scan_out);",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", help="the partition's module name, netlist and chain report, as NAME:V:TXT")
    parser.add_argument("--cells", required=True, help="folder for the cell models made at run time")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, help="tie low the scan input of this chain's first flop in a copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # expected chains: the level's own first, then each partition's, as its report lists them
    expected = read_chains(args.chains)
    own = len(expected)
    netlists = []
    if args.partition:
        partition_name, partition_netlist, partition_report = args.partition.split(":")
        if not Path(partition_netlist).is_file():
            fail(f"no netlist at {partition_netlist}")
        instances = re.findall(rf"^\s*{partition_name}\s+(\w+)\s*\(", Path(args.netlist).read_text(), re.M)
        partition_chains = read_chains(partition_report)
        for k, instance in enumerate(sorted(instances)):
            for chain, (clock, length, head) in partition_chains.items():
                expected[own + len(partition_chains) * k + chain] = (f"{instance}.{clock}", length, head)
        netlists.append(Path(partition_netlist))
    if not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")
    netlist = Path(args.netlist)
    if args.cut_chain is not None:
        if args.cut_chain not in expected or args.cut_chain >= own:
            fail(f"chain {args.cut_chain} is not one of the level's own")
        copy = out / "cut.v"
        cut_chain(netlist, copy, expected[args.cut_chain][2])
        netlist = copy
    netlists.append(netlist)

    ports = read_ports(netlist, args.level)
    width = next((w for kind, name, w in ports if name == "scan_in"), 0)
    if width == 0 or sorted(expected) != list(range(width)):
        fail(f"scan_in has {width} bits, the reports give chains {sorted(expected)}")
    longest = max(length for clock, length, head in expected.values())
    pattern_length = longest + 256
    cycles = pattern_length + longest + longest // 4 + 64

    # stimulus and bench
    chain_patterns = patterns(width, pattern_length)
    pattern_file = out / "pattern.txt"
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            bits = [chain_patterns[i][cycle] if cycle < pattern_length else 0 for i in range(width)]
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, args.level, ports, width, cycles, pattern_file.resolve())

    # build and run
    models = cell_models(Path(args.cells))
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Mdir", str(build), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-O1"]
    command += [str(path) for path in models + SRAM_MODELS + netlists] + [str(bench)]
    run(command, out / "build.log", args.timeout)
    built = time.time()
    log = out / "shift.log"
    run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"], log, args.timeout)
    finished = time.time()

    # each chain's stream against its pattern
    samples = {}
    gated = None
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"shift (\d+) ([01xz]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)
        elif line.startswith("gated "):
            gated = line.split()[1]
        elif line.startswith("shift done"):
            done = True
    if not done or len(samples) != cycles:
        fail(f"the bench gave {len(samples)} of {cycles} samples (log {log})")
    rows = []
    failures = []
    for chain in range(width):
        clock, length, head = expected[chain]
        stream = "".join(samples[cycle][width - 1 - chain] for cycle in range(cycles))
        wanted = "".join(str(bit) for bit in chain_patterns[chain])
        measured = stream.find(wanted)
        if measured < 0:
            result = "pattern not seen"
            failures.append(chain)
        elif measured != length:
            result = "length differs"
            failures.append(chain)
        else:
            result = "pass"
        if gated is None or gated[width - 1 - chain] != "0":
            result += ", scan_out not low with scan_en low"
            failures.append(chain)
        rows.append((chain, clock, length, "-" if measured < 0 else str(measured), result))

    report = out / "scan_shift.txt"
    with open(report, "w") as stream:
        stream.write(f"{args.level}: {width} chains, {cycles} shift cycles of {SCAN_PERIOD_NS} ns, "
                     f"pattern of {pattern_length} bits\n")
        stream.write(f"{'chain':>5}  {'clock':<20} {'report':>6} {'measured':>8}  result\n")
        for chain, clock, length, measured, result in rows:
            stream.write(f"{chain:>5}  {clock:<20} {length:>6} {measured:>8}  {result}\n")
        stream.write(f"build {built - started:.0f} s, simulation {finished - built:.0f} s\n")
    print(report.read_text(), end="")
    if failures:
        fail(f"{args.level} chains {', '.join(str(chain) for chain in sorted(set(failures)))}")
    print(f"scan shift PASS: {args.level}, {width} chains")


if __name__ == "__main__":
    main()
