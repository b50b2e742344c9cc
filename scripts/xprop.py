#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

MONITOR = Path(__file__).resolve().parent / "pdr_xprop_monitor.sv"
OUTPUTS = 13


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # the RTL top, the models of its macros and clock gates, the bench and the monitor
    design = json.loads(args.design.read_text())
    files = [Path(name) for name in design["files"]] + args.models
    files += [Path(name) for name in design["bench"]["files"]] + [MONITOR]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"FAIL pdr_top xprop inputs missing: {' '.join(missing)}")
        sys.exit(1)
    (args.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    log = args.out / "sim.log"
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(args.sim), stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) pdr_top xprop ", line)]
    for line in verdicts:
        print(line)
    if code != 0 or "xprop: done" not in lines or len(verdicts) != OUTPUTS:
        print(f"FAIL pdr_top xprop the simulation ended with {code} and {len(verdicts)} of {OUTPUTS} verdicts, see {log}")
        sys.exit(1)
    failures = sum(line.startswith("FAIL") for line in verdicts)
    print(f"pdr_top: {failures} control outputs unknown after reset")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
