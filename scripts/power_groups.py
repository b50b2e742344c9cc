#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [("u_input", "pdr_tile_input"), ("u_weight", "pdr_weight_gen"), ("u_correlator", "pdr_correlator"),
         ("u_select", "pdr_depth_select"), ("u_smoother", "pdr_line_smoother"), ("u_output", "pdr_tile_output"),
         ("u_ctrl", "pdr_tile_ctrl"), ("", "pdr_tile")]
VTS = [("_SL", "SLVT"), ("_R", "RVT"), ("_L", "LVT")]
VT_ORDER = ["RVT", "LVT", "SLVT"]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"DFF|SDF|DHL|DLL")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NOT_DATA = ("CLK", "SE", "SI")
TOLERANCE = 1e-3

# the top's added cells by name prefix, tried in this order as in scripts/top_cells.py
TOP_KINDS = [("rebuffer", ("rebuffer",)), ("load_slew", ("load_slew",)), ("hold", ("hold",)),
             ("input/output", ("input", "output")), ("clkbuf", ("clkbuf",)), ("clock branch", ("clock_",)),
             ("port delay", ("port_clock_delay", "port_gate_delay")), ("scan_en_tree", ("scan_en_tree",)),
             ("scan_lockup", ("scan_lockup",)), ("scan_out_driver", ("scan_out_driver",)), ("remap", ("remap",))]
TOP_CLOCK = {"clkbuf", "clock branch", "port delay"}
TOP_REPAIR = {"rebuffer", "load_slew", "remap", "input/output", "scan_en_tree", "scan_out_driver"}
TOP_GROUPS = ["clock network", "registers", "logic", "repair buffers", "hold buffers", "physical"]


def fail(message):
    print(f"FAIL power_groups {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"input {path} is missing")
    return Path(path)


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def vt_of(cell):
    return next((vt for suffix, vt in VTS if cell.endswith(suffix)), None)


# per-instance power in mW
def read_power(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: column {', '.join(missing)} is missing from the header")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell, *values = [fields[index] for index in where]
                values = [float(value) * 1e3 for value in values]
            except ValueError:
                fail(f"{path}:{number}: row not understood: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of internal, switching and leakage")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# toggle rate and static probability by port or instance.pin
def read_activity(path):
    activity = {}
    lines = need(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            if line.startswith("foreach {objects setter}"):
                break
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path}:{number}: activity not understood: {line}")
    else:
        fail(f"{path} ends before the block that applies the activity")
    if "clk" not in activity:
        fail(f"{path} has no activity for clk")
    return activity


def read_lefs(paths):
    masters = {}
    macro = pin = None
    for path in paths:
        for line in need(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                masters[macro][pin] = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro].pop(pin, None)
            elif len(words) == 2 and words[0] == "END":
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_def(path):
    components = {}
    ports = {}
    nets = defaultdict(list)
    section = net = None
    for number, line in enumerate(open(need(path)), 1):
        text = line.strip()
        if re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", text):
            section = text.split()[0]
        elif text.startswith("END "):
            section = net = None
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", text)
            if not match:
                fail(f"{path}:{number}: component not understood: {text}")
            components[match[1].replace("\\", "")] = match[2]
        elif section == "PINS" and text.startswith("- "):
            match = re.match(r"- (\S+) .*\+ DIRECTION (\w+)", text)
            if not match:
                fail(f"{path}:{number}: pin not understood: {text}")
            ports[match[1].replace("\\", "")] = match[2]
        elif section == "NETS":
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1].replace("\\", "")
                text = words[2] if len(words) > 2 else ""
            if net is None:
                continue
            head = re.split(r"[+;]", text)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if head != text:
                net = None
    if not components or not nets:
        fail(f"{path} holds no components or nets")
    return components, ports, nets


def read_figures(path):
    try:
        return json.loads(need(path).read_text())["figures"]
    except (ValueError, KeyError):
        fail(f"{path} has no figures")


def fixed(values, width=9, digits=4):
    return "".join(f"{value:>{width}.{digits}f}" for value in values)


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=Path, required=True)
parser.add_argument("--tile-layout", type=Path, required=True)
parser.add_argument("--top-netlist", type=Path, required=True)
parser.add_argument("--lefs", type=Path, nargs="+", required=True)
parser.add_argument("--models", type=Path, nargs="+", required=True)
parser.add_argument("--limits", type=Path, required=True)
parser.add_argument("--levels", nargs=2, default=["pdr_tile", "pdr_top"], metavar=("TILE", "TOP"))
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()
sys.setrecursionlimit(100000)

tile_dir = arguments.signoff / arguments.levels[0]
top_dir = arguments.signoff / arguments.levels[1]
tile_power = read_power(tile_dir / "power/instances.tsv")
tile_activity = read_activity(tile_dir / "activity/activity.tcl")
tile_figures = read_figures(tile_dir / "report.json")
masters = read_lefs(arguments.lefs)
components, ports, nets = read_def(arguments.tile_layout)

# the bench run and the tile instance that the activity was sampled on
run_log = need(top_dir / "activity/run.log").read_text()
workload = re.search(r"case workload: (\d+) patches of (\d+) passes", run_log)
counted = re.search(r"^SIGNOFF clock clk (\S+) (\d+)$", run_log, re.M)
patch_cycles = re.search(r"^FIGURE patch_cycles (\d+)$", run_log, re.M)
if not (workload and counted and patch_cycles):
    fail(f"{top_dir / 'activity/run.log'} lacks the workload, its clock count or its patch_cycles figure")
patches, passes = int(workload[1]), int(workload[2])
cycles = int(counted[2])
sampled = re.search(r'so_here = \$sformatf\("%m"\) == "([^"]+)"', need(tile_dir / "activity/flat.sv").read_text())
if not sampled:
    fail(f"{tile_dir / 'activity/flat.sv'} does not name the tile instance it samples")

# the power table and the layout must hold the same instances
for name, (cell, _) in tile_power.items():
    if components.get(name) != cell:
        fail(f"{name} ({cell}) of the tile's power table is not in {arguments.tile_layout} as that cell")
if len(components) != len(tile_power):
    fail(f"{arguments.tile_layout} holds {len(components)} instances, the power table {len(tile_power)}")
unknown = {cell for cell in components.values() if cell not in masters}
if unknown:
    fail(f"masters {', '.join(sorted(unknown))} are not in the LEFs read")

# drivers and loads
drivers = {}
loads = defaultdict(list)
pin_nets = defaultdict(dict)
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            if pin not in ports:
                fail(f"net {net} connects port {pin}, which is not in the pins")
            output = ports[pin] == "INPUT"
        else:
            direction = masters[components[instance]].get(pin)
            if direction is None:
                fail(f"net {net}: pin {pin} of {components[instance]} has no direction in the LEFs read")
            pin_nets[instance][pin] = net
            output = direction == "OUTPUT"
        if output:
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))


def pins(instance, direction):
    cell = components[instance]
    return [net for pin, net in pin_nets[instance].items() if masters[cell][pin] == direction]


def unit_of(name):
    prefix = name.split(".")[0]
    return prefix if prefix in dict(UNITS) else ""


# clock network from clk
registers = {name for name, cell in components.items() if REGISTER.search(cell)}
gates = {name for name, cell in components.items() if cell.startswith("ICG")}
one_way = {name for name, cell in components.items()
           if sorted(masters[cell].values()) == ["INPUT", "OUTPUT"] and name not in registers}
clock_cells = set(gates)
clock_source = {}
queue = [(net, "clk") for net, connections in nets.items() if ("PIN", "clk") in connections]
if not queue:
    fail(f"{arguments.tile_layout} has no net on port clk")
while queue:
    net, source = queue.pop()
    for instance, pin in loads[net]:
        if instance in gates and pin == "CLK":
            queue += [(out, instance.removesuffix(".u_icg")) for out in pins(instance, "OUTPUT")]
        elif instance in one_way and instance not in clock_cells:
            clock_cells.add(instance)
            queue += [(out, source) for out in pins(instance, "OUTPUT")]
        elif instance in registers and pin == "CLK":
            clock_source[instance] = source
unclocked = registers - set(clock_source)
if unclocked:
    fail(f"{len(unclocked)} registers are not reached from clk through the clock network, first {min(unclocked)}")


# registers and gates below a clock buffer
def clocked_by(instance, seen):
    found = set()
    for net in pins(instance, "OUTPUT"):
        for load, pin in loads[net]:
            if load in registers or load in gates and pin == "CLK":
                found.add(load)
            elif load in clock_cells and load not in gates and load not in seen:
                seen.add(load)
                found |= clocked_by(load, seen)
    return found


# fan-out and fan-in through logic, data pins only
sinks = sorted(registers | gates)
bit = {name: 1 << index for index, name in enumerate(sinks)}
masks = {unit: sum(bit[name] for name in sinks if unit_of(name) == unit) for unit, _ in UNITS}
logic = {name for name in components if name not in registers and name not in clock_cells
         and not PHYSICAL.match(components[name])}
ahead = {}
behind = {}


def forward(instance):
    if instance not in ahead:
        ahead[instance] = 0
        found = 0
        for net in pins(instance, "OUTPUT"):
            for load, pin in loads[net]:
                if load in bit and pin not in NOT_DATA:
                    found |= bit[load]
                elif load in logic:
                    found |= forward(load)
        ahead[instance] = found
    return ahead[instance]


def backward(instance):
    if instance not in behind:
        behind[instance] = 0
        found = 0
        for net in pins(instance, "INPUT"):
            driver = drivers.get(net, ("PIN", ""))[0]
            if driver in registers:
                found |= bit[driver]
            elif driver in logic:
                found |= backward(driver)
        behind[instance] = found
    return behind[instance]


def majority(bits):
    counts = [((bits & masks[unit]).bit_count(), unit) for unit, _ in UNITS]
    best = max(counts, key=lambda item: item[0])
    return best[1] if best[0] else None


unit = {}
shares = {}
rules = Counter()
split = 0
for name in components:
    if name in registers or name in gates:
        unit[name] = unit_of(name)
    elif name in clock_cells:
        below = Counter(unit_of(leaf) for leaf in clocked_by(name, set()))
        unit[name] = max((part for part, _ in UNITS if below[part]), key=below.get, default="")
        shares[name] = {part: count / below.total() for part, count in below.items()}
        rules["clock buffers shared" if len(below) > 1 else "clock buffers"] += 1
    elif name in logic:
        reached = forward(name)
        if reached:
            unit[name] = majority(reached)
            split += sum(1 for other, _ in UNITS if reached & masks[other]) > 1
            rules["loads"] += 1
        elif majority(backward(name)) is not None:
            unit[name] = majority(backward(name))
            rules["drivers"] += 1
        else:
            unit[name] = ""
            rules["unassigned"] += 1
    else:
        unit[name] = ""


def kind_of(name):
    if name in registers:
        return "registers"
    if name in clock_cells:
        return "clock network"
    return "physical" if PHYSICAL.match(components[name]) else "logic"


# power by unit and kind
KINDS = ["registers", "logic", "clock network"]
table = {label: Counter() for _, label in UNITS}
cells = Counter()
with_leakage = Counter()
physical = [0, 0.0]
for name, (cell, (internal, switching, leakage, total)) in tile_power.items():
    label = dict(UNITS)[unit[name]]
    kind = kind_of(name)
    if kind == "physical":
        physical[0] += 1
        physical[1] += total
        kind = "logic"
    else:
        cells[label] += 1
    vt = vt_of(cell)
    if vt is None:
        fail(f"cell {cell} of {name} has no threshold voltage suffix")
    for part, weight in (shares.get(name) or {unit[name]: 1.0}).items():
        table[dict(UNITS)[part]][kind] += weight * (internal + switching)
        table[dict(UNITS)[part]][vt] += weight * leakage
    with_leakage[kind] += internal + switching + leakage
tile_total = sum(values[3] for _, values in tile_power.values())
grouped = sum(sum(row.values()) for row in table.values())
if not close(grouped, tile_total):
    fail(f"the tile's power by unit {grouped:.6f} mW disagrees with the file's {tile_total:.6f} mW")
if not close(tile_total, tile_figures.get("power_mw", 0.0)):
    fail(f"the tile's file total {tile_total:.6f} mW disagrees with the sign-off's power_mw "
         f"{tile_figures.get('power_mw')}")

# register groups, generate-loop indices folded
clk_rate = tile_activity["clk"][0]
groups = defaultdict(lambda: {"bits": 0, "power": 0.0, "lanes": set(), "clocks": set(), "clocked": [], "loads": []})
for name in sorted(registers):
    base = re.sub(r"\$_\w+_$", "", name)
    path, _, register = base.rpartition(".")
    label = re.sub(r"\[\d+\]", "[*]", path) + "." + re.sub(r"(\[\d+\])+$", "", register)
    group = groups[label.lstrip(".")]
    group["bits"] += 1
    group["power"] += tile_power[name][1][3]
    group["lanes"].add(tuple(re.findall(r"\[(\d+)\]", path)))
    group["clocks"].add(clock_source[name])
    outputs = [pin for pin, way in masters[components[name]].items() if way == "OUTPUT"]
    for pin, share in [("CLK", group["clocked"])] + [(pin, group["loads"]) for pin in outputs]:
        if f"{name}.{pin}" not in tile_activity:
            fail(f"no activity for {name}.{pin}")
        share.append(tile_activity[f"{name}.{pin}"][0] / clk_rate * (1 if pin == "CLK" else 2))

# top: power of the memories and of the top's own cells
top_power = read_power(top_dir / "power/instances.tsv")
top_activity = read_activity(top_dir / "activity/activity.tcl")
top_figures = read_figures(top_dir / "report.json")

# the sign-off counts only edges of clk at the design file's period, so a
# count far from the workload's length and period means the bench ran at
# another clock than the one stated
if not (top_figures.get("workload_ns") and top_figures.get("period_clk_ns")):
    fail(f"{top_dir / 'report.json'} lacks workload_ns or period_clk_ns")
timed_cycles = round(top_figures["workload_ns"] / top_figures["period_clk_ns"])
if abs(cycles - timed_cycles) > 0.01 * timed_cycles:
    fail(f"the sign-off counted {cycles} cycles of clk, the workload's length gives {timed_cycles}")
cycle_source = f"{cycles} cycles of clk"
try:
    macro_mw = tomllib.loads(need(arguments.limits).read_text())["power"]["macro_mw"]
except (tomllib.TOMLDecodeError, KeyError):
    fail(f"{arguments.limits} has no [power] macro_mw")
synthesized = set()
inside = False
for line in need(arguments.top_netlist).read_text().splitlines():
    if re.match(r"module pdr_top\b", line):
        inside = True
    elif line.startswith("endmodule"):
        inside = False
    elif inside:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match:
            synthesized.add(match[2].lstrip("\\"))
if not synthesized:
    fail(f"{arguments.top_netlist} holds no instance of module pdr_top")

# enables of each macro kind and their active level in the project's model
levels = {}
for model in arguments.models:
    text = need(model).read_text()
    module = re.search(r"module (\w+)", text)
    found = {pin: re.search(rf"if \((!?)\s*{pin}\)", text) for pin in ("ce_in", "we_in")}
    if not module or not all(found.values()):
        fail(f"{model} does not show how ce_in and we_in act")
    levels[module[1]] = {pin: match[1] != "!" for pin, match in found.items()}


def asserted(macro, pin):
    key = f"{macro}.{pin}"
    if key not in top_activity:
        fail(f"no activity for {key}")
    high = top_activity[key][1]
    return high if levels[top_power[macro][0]][pin] else 1 - high


macros = sorted(name for name, (cell, _) in top_power.items() if cell.startswith("fakeram"))
for name in macros:
    if top_power[name][0] not in levels or top_power[name][0] not in macro_mw:
        fail(f"macro {name} ({top_power[name][0]}) has no model among --models or no stated power")
tiles = [name for name, (cell, _) in top_power.items() if cell == "pdr_tile"]
top_clk_rate = top_activity["clk"][0]

# accesses per bank, as scheduled and as needed; the first pass reads state words that it ignores
pixels_per_bank = 1024 // 8
needs = {
    "fakeram_256x128": (patches * (passes + 1) * 2 * pixels_per_bank,) * 2,
    "fakeram7_128x64": (patches * (2 * passes + 1) * pixels_per_bank, patches * 2 * passes * pixels_per_bank),
}


def top_kind(name):
    if name in synthesized:
        return None
    return next((kind for kind, prefixes in TOP_KINDS if name.startswith(prefixes)), "other")


def top_group(name, cell):
    kind = top_kind(name)
    if PHYSICAL.match(cell):
        return "physical"
    if kind in TOP_CLOCK or cell.startswith("ICG"):
        return "clock network"
    if kind == "hold":
        return "hold buffers"
    if kind in TOP_REPAIR:
        return "repair buffers"
    if kind is None and REGISTER.search(cell):
        return "registers"
    return "logic"


top_table = {group: Counter() for group in TOP_GROUPS + ["memories", "tiles"]}
for name, (cell, (internal, switching, leakage, total)) in top_power.items():
    group = "tiles" if cell == "pdr_tile" else "memories" if cell.startswith("fakeram") else top_group(name, cell)
    vt = vt_of(cell) or "none"
    if vt == "none" and group not in ("memories", "tiles"):
        fail(f"cell {cell} of {name} has no threshold voltage suffix")
    top_table[group]["cells"] += 1
    top_table[group]["dynamic"] += internal + switching
    top_table[group][vt] += leakage
top_total = sum(values[3] for _, values in top_power.values())
top_grouped = sum(row["dynamic"] + sum(row[vt] for vt in VT_ORDER + ["none"]) for row in top_table.values())
if not close(top_grouped, top_total):
    fail(f"the top's power by kind {top_grouped:.6f} mW disagrees with the file's {top_total:.6f} mW")
stated = sum(macro_mw[top_power[name][0]] for name in macros)
block_total = top_total + len(tiles) * tile_total + stated
if not close(block_total, top_figures.get("power_mw", 0.0)):
    fail(f"the top's file {top_total:.4f} mW, {len(tiles)} tiles of {tile_total:.4f} mW and the stated macro "
         f"powers {stated:.1f} mW make {block_total:.4f} mW, the sign-off's power_mw is {top_figures.get('power_mw')}")

# report
mhz = clk_rate / 2 / 1e6
lines = ["Generated by scripts/power_groups.py (make power-groups); not edited by hand.",
         "",
         f"Power by group, read from the sign-off in {arguments.signoff} and the tile's layout {arguments.tile_layout}",
         "",
         f"Power is the sign-off's per-instance power at the typical corner with the workload's activity: "
         f"{patches} patches of {passes} passes,",
         f"back to back, {cycle_source} at {mhz:.1f} MHz (FIGURE patch_cycles {patch_cycles[1]}). "
         f"The tile's activity was sampled on {sampled[1]}.",
         "",
         "1. Tile power by unit and kind (mW)",
         "",
         "Registers, logic and the clock network give internal and switching power, and leakage is split by the",
         "cell's threshold voltage. The clock network holds the ICG cells and the buffers and inverters on the clock",
         "nets traced from clk. Registers are placed by their names. A combinational cell goes to the unit that",
         "holds most of the registers and clock gate enables that its output reaches through logic alone (scan",
         "enable and scan input pins not counted). A cell that reaches none, such as an output port buffer or a",
         "hold buffer on a scan link, goes to the unit that holds most of the registers driving it through logic.",
         "What is left stands under the tile's own level. The power of a clock buffer or inverter is split over the",
         "units in proportion to the registers and clock gates below it, and the cell is counted in the largest.",
         "",
         f"{'unit':<32}{'cells':>7}{'regs':>9}{'logic':>9}{'clock':>9}{'lk RVT':>9}{'lk LVT':>9}{'lk SLVT':>9}"
         f"{'total':>9}{'share':>8}"]
columns = KINDS + VT_ORDER
for instance, module in UNITS:
    row = table[module]
    label = f"{module} {instance}" if instance else f"{module} (own level)"
    total = sum(row.values())
    lines.append(f"{label:<32}{cells[module]:>7}{fixed(row[column] for column in columns)}{total:>9.4f}"
                 f"{100 * total / tile_total:>7.1f}%")
sums = [sum(table[module][column] for _, module in UNITS) for column in columns]
lines += [f"{'total':<32}{sum(cells.values()):>7}{fixed(sums)}{grouped:>9.4f}{100.0:>7.1f}%", "",
          f"File total {tile_total:.4f} mW, the sign-off's power_mw {tile_figures['power_mw']:.4f} mW. With leakage "
          f"included: registers {with_leakage['registers']:.4f},",
          f"logic {with_leakage['logic']:.4f}, clock network "
          f"{with_leakage['clock network']:.4f} mW (the sign-off's own split: sequential "
          f"{tile_figures.get('sequential_power_mw', 0):.4f},",
          f"combinational {tile_figures.get('combinational_power_mw', 0):.4f}, clock "
          f"{tile_figures.get('clock_power_mw', 0):.4f} mW).",
          f"Combinational cells placed by their loads {rules['loads']} ({split} of them reach more than one unit), "
          f"by their drivers {rules['drivers']},",
          f"unassigned {rules['unassigned']}. Clock buffers and inverters "
          f"{rules['clock buffers'] + rules['clock buffers shared']}, {rules['clock buffers shared']} of them "
          f"clocking more than one unit.",
          f"Taps, fillers and decaps ({physical[0]} cells, "
          f"{physical[1]:.4f} mW) stand under the tile's own level and are not counted as cells.",
          "",
          "2. Tile register groups",
          "",
          "A group is a register without its bit and array indices, with generate-loop indices folded to [*]",
          "(lanes gives their count). Clocked is the clock pin's toggle rate over clk's, loads the output's",
          "toggles per cycle, the mean and the largest over the group's bits. Power is the registers' own.",
          "",
          f"{'group':<44}{'lanes':>6}{'bits':>6}{'mW':>9}{'clocked':>9}{'loads':>8}{'max':>7}  clock"]
ordered = sorted(groups.items(), key=lambda item: -item[1]["power"])
for label, group in ordered:
    lanes = len(group["lanes"]) if any(group["lanes"]) else ""
    clock = ", ".join(sorted(group["clocks"]))
    lines.append(f"{label:<44}{lanes:>6}{group['bits']:>6}{group['power']:>9.4f}"
                 f"{sum(group['clocked']) / group['bits']:>9.3f}{sum(group['loads']) / group['bits']:>8.3f}"
                 f"{max(group['loads']):>7.3f}  {clock}")
register_total = sum(group["power"] for group in groups.values())
all_bits = sum(group["bits"] for group in groups.values())
gated_bits = sum(group["bits"] for group in groups.values() if group["clocks"] != {"clk"})
clocked_bits = sum(sum(group["clocked"]) for group in groups.values())
free = [(label, group) for label, group in ordered if group["clocks"] == {"clk"}]
idle = [(label, group) for label, group in free if max(group["loads"]) < 0.25]
never = [(label, group) for label, group in free if max(group["loads"]) < 1e-3]
lines += [f"{'total':<44}{'':>6}{sum(group['bits'] for group in groups.values()):>6}{register_total:>9.4f}", "",
          f"Behind clock gates: {gated_bits} of {all_bits} bits ({100.0 * gated_bits / all_bits:.1f}%). Clock edges "
          f"that reach register clock pins: {100.0 * clocked_bits / all_bits:.1f}% of those of a free-running clock, so "
          f"gating removes {100.0 * (1 - clocked_bits / all_bits):.1f}% of them.",
          f"On the free-running clk: {sum(group['bits'] for _, group in free)} bits, "
          f"{sum(group['power'] for _, group in free):.4f} mW. Of these, {len(idle)} groups whose every bit loads "
          f"in under a quarter",
          f"of the cycles hold {sum(group['bits'] for _, group in idle)} bits and "
          f"{sum(group['power'] for _, group in idle):.4f} mW."]
lines += textwrap.wrap(f"{len(never)} groups on clk load in under 0.1% of the cycles "
                       f"({sum(group['bits'] for _, group in never)} bits, "
                       f"{sum(group['power'] for _, group in never):.4f} mW): "
                       f"{', '.join(label for label, _ in never)}.", 105) + [""]

lines += ["3. Memories at the top", "",
          "Clocked is the macro clock pin's rising edges per cycle, enabled the share of cycles with ce_in",
          "asserted and writes with we_in asserted, from their static probability (both active high in the",
          "project's models). Accesses counts enabled cycles over the workload, needs what the schedule requires.",
          "Power is the macro's library power in the sign-off's table, without the stated estimate that the",
          f"sign-off adds ({', '.join(f'{cell} {value} mW' for cell, value in macro_mw.items())}).", "",
          f"Histogram banks: each pass reads both words of every pixel once, {2 * pixels_per_bank} reads per bank, "
          f"and each load writes",
          f"both words, {2 * pixels_per_bank} writes per bank, so {patches} patches of {passes} passes need "
          f"{needs['fakeram_256x128'][1]} accesses per bank.",
          f"State banks: each pass writes every pixel once, {pixels_per_bank} writes per bank, and reads it once, "
          f"but the first pass ignores",
          f"what it reads, and each read-out reads every word once, so the workload needs "
          f"{patches} x ({passes} + {passes - 1} + 1) x {pixels_per_bank}",
          f"= {needs['fakeram7_128x64'][1]} accesses per bank, against {needs['fakeram7_128x64'][0]} "
          f"where the first pass reads its state too (pass 0).", "",
          f"{'macro':<22}{'mW':>8}{'clocked':>9}{'enabled':>9}{'writes':>8}{'accesses':>10}{'pass 0':>10}"
          f"{'needs':>8}{'extra':>7}"]
extras = Counter()
for name in macros:
    cell = top_power[name][0]
    scheduled, needed = needs[cell]
    enabled = asserted(name, "ce_in")
    accesses = round(enabled * cycles)
    extras[cell] += accesses - needed
    clocked = top_activity.get(f"{name}.clk", (None,))[0]
    if clocked is None:
        fail(f"no activity for {name}.clk")
    lines.append(f"{name:<22}{top_power[name][1][3]:>8.4f}{clocked / top_clk_rate:>9.4f}{enabled:>9.4f}"
                 f"{asserted(name, 'we_in'):>8.4f}{accesses:>10}{scheduled:>10}{needed:>8}{accesses - needed:>7}")

lines += ["", "4. The top's own cells by kind (mW)", "",
          "Kinds follow the pdr_top cells report: cells absent from the synthesized netlist are named by the step",
          "that added them, the clock network holds the clock tree, port delay and ICG cells.", "",
          f"{'kind':<18}{'cells':>7}{'dynamic':>10}{'lk RVT':>9}{'lk LVT':>9}{'lk SLVT':>9}{'lk macro':>9}"
          f"{'total':>10}"]
for group in TOP_GROUPS + ["memories", "tiles"]:
    row = top_table[group]
    total = row["dynamic"] + sum(row[vt] for vt in VT_ORDER + ["none"])
    lines.append(f"{group:<18}{row['cells']:>7}{row['dynamic']:>10.4f}{fixed(row[vt] for vt in VT_ORDER + ['none'])}"
                 f"{total:>10.4f}")
lines += [f"{'total':<18}{sum(row['cells'] for row in top_table.values()):>7}{'':>46}{top_grouped:>10.4f}", "",
          f"The tiles stand at 0 in the top's table. The file's {top_total:.4f} mW, {len(tiles)} tiles of "
          f"{tile_total:.4f} mW and the stated",
          f"macro powers of {stated:.1f} mW make {block_total:.4f} mW, the sign-off's power_mw "
          f"{top_figures['power_mw']:.4f} mW."]
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")

own = sum(top_table[group]["dynamic"] + sum(top_table[group][vt] for vt in VT_ORDER) for group in TOP_GROUPS)
records = [("tile_power_mw", f"{tile_total:.4f}"),
           ("tile_clock_network_mw", f"{with_leakage['clock network']:.4f}"),
           ("tile_registers_mw", f"{with_leakage['registers']:.4f}"),
           ("tile_free_idle_register_mw", f"{sum(group['power'] for _, group in idle):.4f}"),
           ("top_own_mw", f"{own:.4f}"),
           ("block_power_mw", f"{block_total:.4f}")]
records += [(f"{cell}_extra_accesses", extra) for cell, extra in extras.items()]
for name, value in records:
    print(f"RECORD power_groups {name} {value}")
print(f"report {arguments.report}")
