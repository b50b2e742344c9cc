#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import write_wrappers

SCRIPTS = Path(__file__).resolve().parent

# design, bench or monitor, and verdicts of each level
LEVELS = {
    "top": ("pdr_top", SCRIPTS / "pdr_xprop_monitor.sv", 13),
    "tile": ("pdr_tile", SCRIPTS / "pdr_tile_xprop_bench.sv", 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, default="top")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path)
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    name, bench, outputs = LEVELS[args.level]
    args.out.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"FAIL {name} xprop {message}")
        sys.exit(1)

    if args.netlist and args.level == "top":
        fail("runs on the RTL only")
    inputs = [args.design or args.netlist, *args.models, bench]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"inputs missing: {' '.join(missing)}")

    # the RTL or netlist, the models of its macros and cells, and the bench or monitor
    if args.design:
        design = json.loads(args.design.read_text())
        files = [Path(path) for path in design["files"]] + args.models
        if args.level == "top":
            files += [Path(path) for path in design["bench"]["files"]]
    else:
        wrappers = args.out / "cell_wrappers.v"
        write_wrappers(name, args.models, [args.netlist], wrappers)
        files = [*args.models, wrappers, args.netlist]
    files.append(bench)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"inputs missing: {' '.join(missing)}")
    (args.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    log = args.out / "sim.log"
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(args.sim), stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {name} xprop ", line)]
    for line in verdicts:
        print(line)
    if code != 0 or "xprop: done" not in lines or len(verdicts) != outputs:
        fail(f"the simulation ended with {code} and {len(verdicts)} of {outputs} verdicts, see {log}")
    failures = sum(line.startswith("FAIL") for line in verdicts)
    if args.level == "top":
        print(f"pdr_top: {failures} control outputs unknown after reset")
    else:
        print(f"pdr_tile: {failures} of {outputs} outputs wrong from the first edge of reset on, {args.design or args.netlist}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
