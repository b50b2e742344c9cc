#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

# a chain's lag counts only where this many random bits or more agree
COMPARED_CYCLES = 300


def fail(level, message):
    print(f"FAIL {level} scan_shift {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode


# the chains of one netlist or database as the trace script finds them
def trace(level, router, layout, design, chains, out):
    trace_file = out / f"{design}.trace"
    env = dict(os.environ, LAYOUT=str(layout), DESIGN=design, CHAINS=str(chains), TRACE_FILE=str(trace_file))
    netlist = layout
    if layout.suffix != ".v":
        netlist = out / f"{design}.v"
        env["NETLIST_OUT"] = str(netlist)
    trace_file.unlink(missing_ok=True)
    if run(shlex.split(router) + [str(SCRIPTS / "scan_trace.tcl")], out / f"{design}_trace.log", env) != 0:
        fail(level, f"the trace of {layout} failed, see {out / (design + '_trace.log')}")
    rows = {}
    for line in trace_file.read_text().splitlines():
        match = re.fullmatch(r"(\d+) (\d+) (\d+) (\S+) (\S+)", line)
        if not match:
            fail(level, f"{trace_file}: row not understood: {line}")
        blocks = [] if match[5] == "-" else [tuple(item.split(":")) for item in match[5].split(",")]
        rows[int(match[1])] = (int(match[2]), int(match[3]), match[4], blocks)
    if sorted(rows) != list(range(chains)):
        fail(level, f"{trace_file} holds chains {sorted(rows)}, not {chains}")
    return rows, netlist


# flops a chain in the flow's record
def recorded_lengths(level, path):
    if not path.is_file():
        fail(level, f"the record {path} is missing")
    lengths = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"(\d+) (\d+|tile|lockup) \S+( \d+)?", line)
        if not match:
            fail(level, f"{path}: row not understood: {line}")
        chain = int(match[1])
        lengths.setdefault(chain, 0)
        if match[2].isdigit():
            lengths[chain] += 1
    return lengths


# the kit has models of the regular cells only; the other flavours get a
# run-time wrapper of the regular model
def write_wrappers(level, models, netlists, path):
    ports = {}
    for model in models:
        text = model.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            names = [name.strip() for name in (match[3] or "").split(",") if name.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match[4], re.M):
                for name in declaration[2].split(","):
                    directions[name.strip()] = declaration[1]
            ports[match[1]] = [(name, directions[name]) for name in names]
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", netlist.read_text(), re.M))
    with open(path, "w") as stream:
        for cell, flavour in sorted(used):
            if cell not in ports:
                fail(level, f"the kit has no model of {cell}")
            if flavour == "R":
                continue
            names = [name for name, _ in ports[cell]]
            stream.write(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(names)});\n")
            for name, direction in ports[cell]:
                stream.write(f"  {direction} {name};\n")
            connections = ", ".join(f".{name}({name})" for name in names)
            stream.write(f"  {cell}_ASAP7_75t_R u_cell ({connections});\nendmodule\n")


def module_ports(level, netlist, design):
    text = netlist.read_text()
    match = re.search(rf"^module {design}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(level, f"{netlist} has no module {design}")
    ports = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", match[1], re.M):
        width = abs(int(declaration[3]) - int(declaration[4])) + 1 if declaration[2] else 1
        for name in declaration[5].split(","):
            ports.append((name.strip(), declaration[1], width))
    return ports


def write_bench(path, design, ports, clocks, chains, cycles, pattern_file):
    connections = []
    for name, direction, width in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    path.write_text(f"""`timescale 1ns / 1ps
module scan_bench;

  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];

  {design} dut (
    {(","  + chr(10) + "    ").join(connections)}
  );

  // shift clock of 10 ns; inputs change and outputs are read at the falling edge
  always #5 clock = ~clock;

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", nargs=4, metavar=("NAME", "NETLIST", "RECORD", "CHAINS"))
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    level = args.design
    args.out.mkdir(parents=True, exist_ok=True)
    for path in [args.layout, *args.models] + ([Path(args.block[1])] if args.block else []):
        if not path.is_file():
            fail(level, f"input {path} is missing")

    rows, netlist = trace(level, args.router, args.layout, args.design, args.chains, args.out)
    record = recorded_lengths(level, args.record)
    netlists = [netlist]
    block_rows = {}
    block_record = {}
    if args.block:
        name, block_netlist, block_record_path, block_chains = args.block
        block_rows, _ = trace(level, args.router, Path(block_netlist), name, int(block_chains), args.out)
        block_record = recorded_lengths(level, Path(block_record_path))
        netlists.append(Path(block_netlist))

    # flops, inversions and recorded flops of each chain, the blocks' chains included
    expected = {}
    for chain, (flops, inversions, out_port, blocks) in rows.items():
        recorded = record.get(chain, 0)
        for _, block_chain in blocks:
            block_flops, block_inversions, _, _ = block_rows[int(block_chain)]
            flops += block_flops
            inversions += block_inversions
            recorded += block_record.get(int(block_chain), 0)
        expected[chain] = (flops, inversions % 2, recorded, out_port)

    wrappers = args.out / "wrappers.v"
    write_wrappers(level, args.models, netlists, wrappers)
    cycles = max(flops for flops, _, _, _ in expected.values()) + COMPARED_CYCLES
    generator = random.Random(1)
    pattern_file = args.out / "pattern.txt"
    pattern = ["".join(generator.choice("01") for _ in range(args.chains)) for _ in range(cycles)]
    pattern_file.write_text("\n".join(pattern) + "\n")
    bench = args.out / "scan_bench.sv"
    write_bench(bench, args.design, module_ports(level, netlist, args.design), args.clocks, args.chains,
                cycles, pattern_file.resolve())
    files = [*args.models, wrappers, *netlists[1:], netlist, bench]
    (args.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    log = args.out / "sim.log"
    code = run(shlex.split(args.sim), log)
    lines = log.read_text(errors="replace").splitlines()
    rows_seen = [line.split() for line in lines if re.fullmatch(r"shift \d+ [01xz]+ [01xz]+", line)]
    if code != 0 or "shift done" not in lines or len(rows_seen) != cycles:
        fail(level, f"the simulation ended with {code} after {len(rows_seen)} of {cycles} cycles, see {log}")

    # the lags at which a chain's output repeats its input, true or inverted
    failures = 0
    for chain, (flops, inversion, recorded, out_port) in sorted(expected.items()):
        bit = args.chains - 1 - chain
        sent = "".join(row[2][bit] for row in rows_seen)
        seen = "".join(row[3][bit] for row in rows_seen)
        inverted = sent.translate(str.maketrans("01", "10"))
        matches = [(lag, polarity) for lag in range(cycles - COMPARED_CYCLES + 1)
                   for polarity, source in ((0, sent), (1, inverted)) if seen[lag:] == source[:cycles - lag]]
        passed = matches == [(flops, inversion)] and recorded == flops and out_port == f"scan_out[{chain}]"
        failures += not passed
        found = ", ".join(f"after {lag} cycles {'inverted' if polarity else 'true'}" for lag, polarity in matches)
        print(f"{'PASS' if passed else 'FAIL'} {level} scan_shift chain {chain}: out on {out_port} {found or 'at no lag'}; "
              f"traced {flops} flops, {'inverted' if inversion else 'true'}; recorded {recorded} flops")
    print(f"{level}: {failures} chains failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
