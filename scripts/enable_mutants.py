#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

MAX_JOBS = 4
GATE_MODULE = "pdr_clock_gate"

# the group of the specification's table that each gate clocks
GROUPS = {
    "u_input.u_word_gate": ["input word"],
    "u_input.u_state_gate": ["input state"],
    "u_input.u_low_gate": ["pixel state", "histogram buffer, weights"],
    "u_input.u_high_gate": ["histogram buffer, weights"],
    "u_input.u_buffer_gate": ["histogram buffer, weights"],
    "u_ctrl.u_slot1_gate": ["pixel state"],
    "u_ctrl.u_slot2_gate": ["slot 2, slot 3"],
    "u_ctrl.u_slot3_gate": ["slot 2, slot 3"],
    "u_weight.u_stage_gate": ["weight pipeline"],
    "u_weight.u_weight_gate": ["histogram buffer, weights"],
    "u_correlator.u_lane_gate": ["correlator lanes"],
    "u_select.u_base_gate": ["candidate base"],
    "u_select.u_penalty_gate": ["penalty units"],
    "u_select.g_level.u_level_gate": ["best-candidate tree, level L (1 to 4)"],
    "u_select.u_result_gate": ["result"],
    "u_smoother.u_pending_gate": ["smoother pending, current"],
    "u_smoother.u_current_gate": ["smoother pending, current"],
    "u_smoother.u_stage_gate": ["smoothing stages"],
    "u_output.u_data_gate": ["output"],
}

# survivors on groups that release 1.1 held or gated, by gate and stuck value
REASONS = {
    ("u_input.u_high_gate", 1): "the high half differs only in cycle 1 of the next pixel, when it takes that "
                                "pixel's word 0, and the buffer reads it only in cycle 3",
    ("u_weight.u_weight_gate", 1): "the weight differs only outside cycles 5 to 12 of every pixel, and only "
                                   "products of those cycles reach a score",
    ("u_select.u_base_gate", 1): "the pixel state, the base's only input, loads in cycle 0 and the gate opens in "
                                 "cycle 1, so every extra load copies the value already held",
    ("u_output.u_data_gate", 1): "ret_data then follows the smoother between results, where the top's return "
                                 "register and the tile bench read it only with ret_valid",
}


@dataclass
class Gate:
    path: str
    key: str
    file: str
    instance: str
    enable: str
    count: int


def fail(message):
    print(f"FAIL pdr_tile enable_mutants {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"input {path} is missing")
    return Path(path)


# comments blanked in place, so that offsets still hold
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def integer(text, constants, where):
    text = text.strip()
    if re.fullmatch(r"\d+", text):
        return int(text)
    if text in constants:
        return constants[text]
    fail(f"{where}: loop bound {text} is no integer or local parameter")


# labels and sizes of the generate blocks open at an offset
def open_blocks(text, offset, where):
    constants = {name: int(value) for name, value in
                 re.findall(r"\blocalparam\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*;", text)}
    stack = []
    for match in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b", text[:offset]):
        if match.group(0) == "end":
            if not stack:
                fail(f"{where}: an end without a begin at offset {match.start()}")
            stack.pop()
        else:
            stack.append((match.group(2), text[:match.start()].rstrip()))
    blocks = []
    for label, header in stack:
        if not label:
            continue
        loop = re.search(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*(\w+)\s*(<=|<)\s*([^;]+);[^)]*\)$", header)
        if loop:
            first = integer(loop.group(2), constants, where)
            last = integer(loop.group(5), constants, where) - (loop.group(4) == "<")
            blocks.append((f"{label}[{first}:{last}]", last - first + 1))
        else:
            blocks.append((label, 1))
    return blocks


def modules_of(files):
    modules = {}
    for name in files:
        text = strip_comments(need(name).read_text())
        for module in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modules[module] = (name, text)
    return modules


# every clock gate under the top, with its path, enable and instance count
def find_gates(modules, module, prefix=""):
    name, text = modules[module]
    gates = []
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, flags=re.M | re.S):
        kind, instance = match.groups()
        if kind == GATE_MODULE:
            blocks = open_blocks(text, match.start(), name)
            path = ".".join([prefix] + [label for label, _ in blocks] + [instance]).lstrip(".")
            key = ".".join([prefix] + [re.sub(r"\[.*\]", "", label) for label, _ in blocks] + [instance]).lstrip(".")
            count = 1
            for _, size in blocks:
                count *= size
            end = text.find(");", match.end())
            enable = re.search(r"\.enable\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", text[match.end():end])
            expression = enable.group(1).strip() if enable else "?"
            driver = re.search(rf"\bassign\s+{re.escape(expression)}\s*=\s*([^;]+);", text)
            if driver:
                expression += f" = {' '.join(driver.group(1).split())}"
            gates.append(Gate(path, key, name, instance, expression, count))
        elif kind in modules:
            gates += find_gates(modules, kind, f"{prefix}.{instance}".lstrip("."))
    return gates


# the enable of one named instance replaced by a constant, in the copy
def patch(root, gate, value):
    path = root / gate.file
    text = path.read_text()
    starts = [match.end() for match in re.finditer(rf"\b{GATE_MODULE}\s+{re.escape(gate.instance)}\s*\(", text)]
    if len(starts) != 1:
        fail(f"the patch of {gate.path} matches {'nothing' if not starts else f'{len(starts)} places'} in {gate.file}")
    end = text.find(");", starts[0])
    port = re.compile(r"(\.enable\s*\()([^()]*(?:\([^()]*\)[^()]*)*)(\))")
    found = list(port.finditer(text, starts[0], end))
    if len(found) != 1:
        fail(f"the patch of {gate.path} matches {'nothing' if not found else f'{len(found)} places'} in {gate.file}")
    match = found[0]
    path.write_text(text[:match.start(2)] + f"1'b{value}" + text[match.end(2):])


def spec_groups(spec):
    text = need(spec).read_text()
    section = re.search(r"^Tile clock gating\n~+\n(.*?)(?=^\S[^\n]*\n[~\-=]+\n)", text, flags=re.M | re.S)
    if not section:
        fail(f"{spec} has no section Tile clock gating")
    rows = []
    for line in section.group(1).splitlines():
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows and re.match(r"\s*- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows and line.strip() and not line.lstrip().startswith(".."):
            if line.startswith("     "):
                rows[-1][-1] += " " + line.strip()
            else:
                break
    if not rows or "Group" not in rows[0] or "Release 1.1" not in rows[0]:
        fail(f"{spec}: the table of the section Tile clock gating has no Group or Release 1.1 column")
    group, release = rows[0].index("Group"), rows[0].index("Release 1.1")
    if any(len(row) != len(rows[0]) for row in rows):
        fail(f"{spec}: a row of the table of the section Tile clock gating has the wrong number of cells")
    return {row[group]: row[release] for row in rows[1:]}


def run(command, log, timeout):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", None
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return "fail", failures[0]
    if code == 0 and lines and lines[-1].strip() == "BENCH PASS":
        return "pass", None
    return "crash", f"exit {code}, last line {lines[-1] if lines else 'none'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--tile", type=Path, required=True)
    parser.add_argument("--extra-bench", type=Path, required=True)
    parser.add_argument("--spec", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--extra-sim", required=True)
    parser.add_argument("--gates", nargs="+")
    parser.add_argument("-j", "--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        fail(f"--jobs {args.jobs} lies outside 1 to {MAX_JOBS}")
    started = time.monotonic()

    # the top's bench and the tile's own, with the tests that signoff runs
    design = json.loads(need(args.design).read_text())
    tile = json.loads(need(args.tile).read_text())
    extra = tomllib.loads(need(args.extra_bench).read_text()).get("extra_bench", [])
    if not extra:
        fail(f"{args.extra_bench} names no extra bench")
    rtl = Path("rtl")
    for name in design["files"] + tile["files"] + [str(model) for model in args.models]:
        if Path(name).parts[0] != "rtl":
            fail(f"{name} lies outside rtl/, so the copy would miss it")
    benches = [(design["bench"]["top"], design["files"] + [str(model) for model in args.models] +
                design["bench"]["files"], design["bench"]["plusargs"], design["clocks"][0]["period_ns"], args.sim)]
    for bench in extra:
        benches.append((bench["top"], tile["files"] + [str(model) for model in args.models] + bench["files"],
                        bench["plusargs"], tile["clocks"][0]["period_ns"], args.extra_sim))
    for _, files, _, _, _ in benches:
        for name in files:
            need(name)
    tests = [(top, files, plusargs, period, sim) for top, files, runs, period, sim in benches
             for plusargs in runs]

    # gates of the tile, all or those named
    modules = modules_of(tile["files"])
    if tile["top"] not in modules:
        fail(f"module {tile['top']} is not in the tile's files")
    gates = find_gates(modules, tile["top"])
    if args.gates:
        chosen = []
        units = {gate.path.split(".")[0]: gate.file for gate in gates}
        for name in args.gates:
            known = [gate for gate in gates if name in (gate.path, gate.key)]
            if known:
                chosen += known
            elif name.split(".")[0] in units:
                chosen.append(Gate(name, name, units[name.split(".")[0]], name.split(".")[-1], "?", 1))
            else:
                fail(f"{name} names no unit of {tile['top']}")
        gates = list({gate.path: gate for gate in chosen}.values())
    # a fresh copy of rtl/ for each run, with at most one enable patched
    runs = args.out / "runs"
    shutil.rmtree(runs, ignore_errors=True)

    def prepare(name, gate=None, value=None):
        root = runs / name
        shutil.copytree(rtl, root / "rtl")
        if gate:
            patch(root, gate, value)
        return root

    def simulate(root):
        for index, (top, files, plusargs, period, sim) in enumerate(tests):
            file_list = root / f"{top}.f"
            file_list.write_text("\n".join(str(root / name) if Path(name).parts[0] == "rtl" else name
                                           for name in files) + "\n")
            command = shlex.split(sim.format(files=file_list, top=top)) + plusargs.split() + [f"+period_ns={period}"]
            words = "_".join(word.lstrip("+").replace("=", "-") for word in plusargs.split())
            log = root / f"{index:02d}_{top}_{words}.log"
            with open(root / "commands.txt", "a") as stream:
                stream.write(shlex.join(command) + "\n")
            verdict, line = run(command, log, args.timeout)
            if verdict in ("timeout", "crash"):
                return verdict, f"{top} {plusargs}", f"{line + ', ' if line else ''}see {log}"
            if verdict == "fail":
                return "caught", f"{top} {plusargs}", line
        return "survived", None, None

    mutants = [(gate, value) for gate in gates for value in (0, 1)]
    for gate, value in mutants:
        prepare(f"{gate.key}_sa{value}", gate, value)

    # each gate's group and what release 1.1 did with it
    release = spec_groups(args.spec)
    for gate in gates:
        if gate.key not in GROUPS:
            fail(f"{gate.path} has no group of the specification's table here")
        for group in GROUPS[gate.key]:
            if group not in release:
                fail(f"group {group} of {gate.path} is not in the specification's table")

    # the unmutated copy passes every test first
    verdict, test, line = simulate(prepare("unmutated"))
    if verdict != "survived":
        fail(f"the unmutated RTL does not pass: {verdict} in {test}: {line}")
    print(f"the unmutated RTL passes {len(tests)} tests")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: simulate(runs / f"{mutant[0].key}_sa{mutant[1]}"), mutants))
    broken = [(gate, value, result) for (gate, value), result in zip(mutants, results)
              if result[0] in ("timeout", "crash")]
    for gate, value, (verdict, test, line) in broken:
        print(f"FAIL pdr_tile enable_mutants {gate.path} stuck-at-{value}: {verdict} in {test}: {line}")
    if broken:
        sys.exit(1)

    # report
    verdicts = {(gate.path, value): result for (gate, value), result in zip(mutants, results)}

    def shown(result):
        verdict, test, _ = result
        if verdict != "caught":
            return verdict
        top, plusargs = test.split(" ", 1)
        name = plusargs.replace("+test=", "")
        return f"caught ({'tile ' if top != design['bench']['top'] else ''}{name})"

    width = max(len(gate.path) for gate in gates) + 2
    enable_width = max(len(gate.enable) for gate in gates) + 2
    lines = [f"Stuck-at mutants of the tile's clock-gate enables, {sum(gate.count for gate in gates)} gate "
             f"instances from {len(gates)} enable connections, each on its own copy of the RTL.",
             f"Tests in order, the first failure counts: {', '.join(f'{top} {plusargs}' for top, _, plusargs, _, _ in tests)}.",
             f"The unmutated RTL passed every test. {len(mutants)} mutants, {args.jobs} at a time, "
             f"took {time.monotonic() - started:.0f} s.",
             f"Top bench: {args.sim}", f"Tile bench: {args.extra_sim}", "",
             f"{'gate instance':<{width}}{'enable':<{enable_width}}{'stuck-at-0':<28}stuck-at-1"]
    for gate in gates:
        lines.append(f"{gate.path:<{width}}{gate.enable:<{enable_width}}"
                     f"{shown(verdicts[(gate.path, 0)]):<28}{shown(verdicts[(gate.path, 1)]):<28}".rstrip())
    survivors = [(gate, value) for gate, value in mutants if verdicts[(gate.path, value)][0] == "survived"]
    lines += ["", f"Survivors ({len(survivors)})", ""]
    for gate, value in survivors:
        groups = GROUPS[gate.key]
        kinds = {release[group] for group in groups}
        if (gate.key, value) in REASONS:
            reason = REASONS[(gate.key, value)]
        elif value == 1 and kinds == {"every cycle"}:
            reason = (f"stuck-at-1 gives release 1.1's free clock to the {' and '.join(groups)}, which loaded in "
                      f"every cycle there, so only power changes")
        else:
            reason = (f"no known reason; the {' and '.join(groups)} was {' and '.join(sorted(kinds))} in "
                      f"release 1.1, so a test is missing")
        lines.append(f"{gate.path} stuck-at-{value}: {reason}")
    lines += ["", "First failure of each caught mutant", ""]
    for gate, value in mutants:
        verdict, test, line = verdicts[(gate.path, value)]
        if verdict == "caught":
            lines.append(f"{gate.path} stuck-at-{value}: {test}: {line}")
    lines += ["", f"Runs, logs and commands: {runs}"]
    report = args.out / "report.txt"
    report.write_text("\n".join(lines) + "\n")

    for gate, value in survivors:
        print(f"RECORD pdr_tile enable_mutants survivor {gate.path} stuck-at-{value}")
    caught = len(mutants) - len(survivors)
    print(f"PASS pdr_tile enable_mutants {caught} of {len(mutants)} caught, {len(survivors)} survived, "
          f"{time.monotonic() - started:.0f} s, report {report}")


if __name__ == "__main__":
    main()
