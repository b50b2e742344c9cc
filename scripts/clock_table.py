#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROLES = ["trunk", "branch stages", "branch padding", "tap padding", "register buffers", "leaves",
         "port balance", "clock gates"]
CORNERS = ["slow", "fast"]


def fail(message):
    print(f"FAIL clock table {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"input {path} is missing")
    return path


def read_netlist(path):
    cells = {}
    pins = defaultdict(dict)
    text = need(path).read_text()
    body = re.search(r"\bmodule pdr_top\b(.*?)\bendmodule", text, re.S)
    if not body:
        fail(f"{path} holds no module pdr_top")
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body[1], re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[name][f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[name][pin] = net.lstrip("\\").strip()
    if not cells:
        fail(f"{path} holds no instance")
    return cells, pins


def role_of(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    if name in ("clock_trunk", "clock_root"):
        return "trunk"
    if name.startswith("clock_load_delay"):
        return "tap padding"
    if name.startswith("port_clock") or name.startswith("port_gate"):
        return "port balance"
    if name.startswith("clkbuf"):
        return "leaves"
    if re.fullmatch(r"clock_\w+_registers(_far)?", name):
        return "register buffers"
    if re.fullmatch(r"clock_\w+_delay\w*", name):
        return "branch padding"
    if re.fullmatch(r"clock_\w+_\d+", name):
        return "branch stages"
    return None


def read_power(path):
    power = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header not understood: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: row not understood: {line.strip()}")
    return power


def read_branch_report(path):
    table = defaultdict(dict)
    means = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[1:2] == ["branch"]:
            continue
        if words[1:3] == ["mean", "over"] and len(words) == 7:
            means[words[0]] = float(words[5])
            continue
        if len(words) != 6 or words[0] not in CORNERS:
            fail(f"{path}:{number}: line not understood: {line}")
        table[words[1]][words[0]] = (int(words[2]), *map(float, words[3:]))
    if set(means) != set(CORNERS) or not table:
        fail(f"{path} lacks a corner's branches or mean")
    return table, means


def read_cts_log(path):
    branches = {}
    first_round = {}
    taps = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"clock branch (\S+)\s+(\d+) sinks, tap at \S+ \S+, (\d+) um from its node", line)
        if match:
            branches[match[1]] = (int(match[2]), int(match[3]))
        match = re.match(r"clock balance round 1: (\S+)\s+slow ([\d.]+) ps \(aim ([\d.]+).*fast ([\d.]+) ps \(aim ([\d.]+).*, (\d+) buffers", line)
        if match:
            first_round[match[1]] = tuple(float(value) for value in match.groups()[1:5]) + (int(match[6]),)
        match = re.match(r"clock tap balance: (\S+)\s+(\d+) loads, latest ([\d.]+) ps slow and ([\d.]+) ps fast, (\d+) buffers", line)
        if match:
            taps[match[1]] = (int(match[2]), float(match[3]), float(match[4]), int(match[5]))
    if not branches or not first_round:
        fail(f"{path} holds no branch or balance line of the tree stage")
    return branches, first_round, taps


parser = argparse.ArgumentParser()
parser.add_argument("--layout", type=Path, required=True)
parser.add_argument("--power", type=Path, required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()

cells, pins = read_netlist(arguments.layout / "6_eco.v")
power = read_power(arguments.power)
routed, routed_means = read_branch_report(arguments.layout / "reports" / "6_eco.clock_tree")
branches, first_round, taps = read_cts_log(arguments.layout / "logs" / "4_cts.log")

drivers = {}
for name, connections in pins.items():
    for pin in ("Y", "GCLK", "Q", "QN", "CON", "SN", "L", "H"):
        if pin in connections:
            drivers[connections[pin]] = name


def input_net(name):
    return pins[name].get("CLK" if cells[name].startswith("ICG") else "A")


def branch_of(name):
    seen = set()
    while name and name not in seen:
        seen.add(name)
        match = re.fullmatch(r"clock_(\w+?)_(\d+|registers(?:_far)?|delay\w*)", name)
        if match and not name.startswith("clock_load_delay"):
            return match[1]
        name = drivers.get(input_net(name)) if name in cells else None
    return "none"


roles = {name: role_of(name, master) for name, master in cells.items()}
tree = [name for name, role in roles.items() if role]
missing = [name for name in tree if name not in power]
if missing:
    fail(f"{len(missing)} clock cells have no power row, first {missing[0]}")

lines = [f"Clock tree of the routed top, {arguments.label}", ""]
lines.append(f"{'role':<18}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>8}  masters")
totals = [0.0] * 4
for role in ROLES:
    names = [name for name in tree if roles[name] == role]
    values = [sum(power[name][index] for name in names) for index in range(4)]
    totals = [total + value for total, value in zip(totals, values)]
    masters = ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count
                        in Counter(cells[name] for name in names).most_common(3))
    lines.append(f"{role:<18}{len(names):>7}{values[0]:>10.4f}{values[1]:>11.4f}{values[2]:>9.4f}{values[3]:>8.4f}  {masters}")
lines.append(f"{'total':<18}{len(tree):>7}{totals[0]:>10.4f}{totals[1]:>11.4f}{totals[2]:>9.4f}{totals[3]:>8.4f}")
lines.append("")

padding = Counter(branch_of(name) for name in tree if roles[name] == "tap padding")
ahead = Counter(branch_of(name) for name in tree if roles[name] == "branch padding")
stages = Counter(branch_of(name) for name in tree if roles[name] == "branch stages")
lines.append("Branches: the tree stage's chain (stages, length from its node, sinks at the tap), its first balance")
lines.append("round's arrival before padding (slow and fast, ps), the padding ahead of the chain and below the tap,")
lines.append("and each branch's least, mean and most register arrival on the routed top's extraction (ps).")
lines.append("")
lines.append(f"{'branch':<18}{'stages':>7}{'um':>5}{'sinks':>6}{'natural SS':>11}{'FF':>7}{'ahead':>6}{'below':>6}"
             f"{'regs':>6}{'SS least':>9}{'mean':>7}{'most':>7}{'FF least':>9}{'mean':>7}{'most':>7}")
for name in sorted(branches):
    if name not in routed or name not in first_round:
        fail(f"branch {name} has no routed arrival or no balance line")
    sinks, length = branches[name]
    slow, _, fast, _, _ = first_round[name]
    registers = routed[name]["slow"][0]
    figures = "".join(f"{value:>9.1f}" if index == 0 else f"{value:>7.1f}"
                      for corner in CORNERS for index, value in enumerate(routed[name][corner][1:]))
    lines.append(f"{name:<18}{stages[name]:>7}{length:>5}{sinks:>6}{slow:>11.1f}{fast:>7.1f}{ahead[name]:>6}{padding[name]:>6}"
                 f"{registers:>6}{figures}")
aim_slow, aim_fast = next(iter(first_round.values()))[1:4:2]
setters = [name for name, values in first_round.items() if abs(values[0] - aim_slow) < 0.05]
aim = ", ".join(setters) or "none of the branches"
later = [name for name, values in first_round.items() if values[0] > aim_slow + 0.05]
lines.append("")
lines.append(f"Aim of the balance: {aim_slow:.1f} ps slow, {aim_fast:.1f} ps fast, set by {aim}; "
             f"mean over registers after routing {routed_means['slow']:.1f} ps slow, {routed_means['fast']:.1f} ps fast.")
if later:
    lines.append(f"Estimated later than the aim, and not padded: {', '.join(later)}.")
lines.append("")
lines.append("Taps: loads, the latest load's arrival (slow, fast) to which the others were padded, and the padding.")
for name in sorted(taps):
    count, slow, fast, added = taps[name]
    lines.append(f"  {name:<18}{count:>4} loads, latest {slow:6.1f} / {fast:6.1f} ps, {added:3d} buffers")


# hold buffers by the path they stand on
loads = defaultdict(list)
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin not in ("Y", "GCLK", "Q", "QN", "L", "H"):
            loads[net].append((name, pin))
one_way = {name for name, master in cells.items() if re.match(r"(BUF|HB|INV)", master) and not roles[name]}


def ends_of(name):
    found, stack, seen = [], [name], set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for load, pin in loads.get(pins[name].get("Y"), []):
            if load in one_way:
                stack.append(load)
            else:
                found.append((load, pin))
    return found


port_inputs = set()
for match in re.finditer(r"^\s*input\s+(?:\[[^]]*\]\s*)?([^;]+);", need(arguments.layout / "6_eco.v").read_text(), re.M):
    port_inputs.update(word.strip().lstrip("\\") for word in match[1].split(","))
macro_pins = defaultdict(list)
for name, connections in pins.items():
    if cells[name] == "pdr_tile" or cells[name].startswith("fakeram"):
        for pin, net in connections.items():
            macro_pins[net].append(name)


# the first driver that is not a buffer of the one-way kind: a cell, a
# macro whose pin alone drives the net, or "port"
def source_of(name):
    seen = set()
    while name in one_way and name not in seen:
        seen.add(name)
        net = pins[name].get("A")
        driver = drivers.get(net)
        if driver is None:
            if net.split("[")[0] in port_inputs:
                return "port"
            return macro_pins[net][0] if macro_pins.get(net) else None
        name = driver
    return name


def register_branch(name):
    net = pins[name].get("CLK")
    driver = drivers.get(net)
    return branch_of(driver) if driver else "none"


classes = Counter()
for name in cells:
    if not name.startswith("hold") or name not in one_way:
        continue
    ends = ends_of(name)
    source = source_of(name)
    masters = {cells[end] for end, _ in ends}
    if any(master.startswith("fakeram") for master in masters):
        kind = "memory inputs"
    elif source == "port":
        kind = "stream and other inputs"
    elif "pdr_tile" in masters or cells.get(source) == "pdr_tile":
        kind = "tile pins"
    elif ends and all(pin == "SI" for _, pin in ends):
        sinks = {register_branch(end) for end, _ in ends}
        kind = "scan links within a branch" if source in cells and sinks == {register_branch(source)} else "scan links between branches"
    else:
        kind = "the rest"
    classes[kind] += 1
lines.append("")
lines.append("Hold buffers by the path they stand on (traced through buffers to the loads and the driver):")
for kind in ["memory inputs", "stream and other inputs", "tile pins", "scan links within a branch",
             "scan links between branches", "the rest"]:
    lines.append(f"  {kind:<30}{classes[kind]:>6}")
lines.append(f"  {'total':<30}{sum(classes.values()):>6}")
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")
print(f"RECORD clock table {arguments.label} tree_cells {len(tree)} power_mw {totals[3]:.3f} aim {aim_slow:.1f}")
