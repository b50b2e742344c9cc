#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["3_place", "4_cts", "5_route", "6_eco"]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
VTS = [("_R", "RVT"), ("_L", "LVT"), ("_SL", "SLVT")]

# added cells by instance name prefix, tried in this order
KINDS = [
    ("rebuffer", ("rebuffer",), "timing-driven placement and setup repair"),
    ("load_slew", ("load_slew",), "design repair (slew, capacitance, fanout)"),
    ("hold", ("hold",), "hold repair"),
    ("input/output", ("input", "output"), "port buffers"),
    ("clkbuf", ("clkbuf",), "clock tree: leaves"),
    ("clock branch", ("clock_",), "clock tree: trunk, branches, balance"),
    ("port delay", ("port_clock_delay", "port_gate_delay"), "port-register clock balancing"),
    ("scan_en_tree", ("scan_en_tree",), "scan enable tree"),
    ("scan_lockup", ("scan_lockup",), "scan lockup latches"),
    ("scan_out_driver", ("scan_out_driver",), "scan output drivers"),
    ("remap", ("remap",), "logic rebuilt by repair"),
    ("other", (), "none of the above"),
]
CLOCK_KINDS = {"clkbuf", "clock branch", "port delay"}
REPAIR_KINDS = {"rebuffer", "load_slew", "remap", "input/output", "scan_en_tree", "scan_out_driver"}

REGIONS = ["west strip", "east strip", "tile rows", "bank clusters", "centre", "band west", "band east"]
CLASSES = ["stream inputs", "band wires", "bank feeders", "scan", "end strips", "other", "not a buffer"]
POWER_GROUPS = ["clock network", "registers", "logic", "repair buffers", "hold buffers", "physical"]


def fail(message):
    print(f"FAIL pdr_top cells {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"input {path} is missing")
    return path


def read_lefs(paths):
    masters = {}
    macro = pin = None
    for path in paths:
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: size not understood: {line.strip()}")
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del masters[macro]["pins"][pin]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"master {name} has no size in the LEFs read")
    return masters


def read_synthesized(path):
    names = set()
    inside = False
    for line in need(path).read_text().splitlines():
        if re.match(r"module pdr_top\b", line):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        elif inside:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                names.add(match[2].lstrip("\\"))
    if not names:
        fail(f"{path} holds no instance of module pdr_top")
    return names


# components of a stage, and of the last one also the die, ports and nets
def read_def(path, whole):
    components = {}
    ports = {}
    nets = defaultdict(list)
    units = die = section = net = None
    for number, line in enumerate(open(need(path)), 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", text)]
        elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", text):
            section = text.split()[0]
        elif text.startswith("END "):
            if text == "END COMPONENTS" and not whole:
                break
            section = net = None
        elif section == "COMPONENTS":
            match = re.fullmatch(r"- (\S+) (\S+)((?: \+ [^+;]+)*) ;", text)
            if not match:
                fail(f"{path}:{number}: component not understood: {text}")
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match[3])
            if whole and not place:
                fail(f"{path}:{number}: component is not placed: {text}")
            name = match[1].replace("\\", "")
            components[name] = (match[2], int(place[1]), int(place[2]), place[3]) if place else (match[2],)
        elif section == "PINS" and text.startswith("- "):
            match = re.match(r"- (\S+) .*\+ DIRECTION (\w+)", text)
            if not match:
                fail(f"{path}:{number}: pin not understood: {text}")
            ports[match[1].replace("\\", "")] = match[2]
        elif section == "NETS":
            # connections may run over several lines, and the wiring follows the first +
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
    if whole and (units is None or die is None or len(die) != 4 or not components or not nets):
        fail(f"{path} lacks its units, die area, components or nets")
    return components, ports, nets, units, die


def table(label, columns, rows, width):
    lines = [f"{label:<16}" + "".join(f"{column:>{width}}" for column in columns) + f"{'total':>8}"]
    for name, counts in rows:
        lines.append(f"{name:<16}" + "".join(f"{counts[column]:>{width}}" for column in columns)
                     + f"{sum(counts.values()):>8}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--layout", type=Path, required=True)
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--power", type=Path, required=True)
parser.add_argument("--lefs", type=Path, nargs="+", required=True)
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()

masters = read_lefs(arguments.lefs)
synthesized = read_synthesized(arguments.netlist)
stage_names = {stage: set(read_def(arguments.layout / f"{stage}.def", False)[0]) for stage in STAGES[:-1]}
components, ports, nets, units, die = read_def(arguments.layout / f"{STAGES[-1]}.def", True)

# sizes and places in microns
area = {}
for name, (master, *_) in components.items():
    if master not in masters:
        fail(f"master {master} of {name} is not in the LEFs read")
    width, height = masters[master]["size"]
    area[name] = width * height


def box(name):
    master, x, y, orientation = components[name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def master_of(instance):
    return "port" if instance == "PIN" else components[instance][0]


def vt_of(name):
    master = master_of(name)
    for suffix, vt in VTS:
        if master.endswith(suffix):
            return vt
    fail(f"master {master} of {name} has no threshold voltage suffix")


# added cells
own = [name for name, (master, *_) in components.items() if master != "pdr_tile" and not master.startswith("fakeram")]
standard = [name for name in own if not PHYSICAL.match(master_of(name))]
added = [name for name in standard if name not in synthesized]
kinds = {}
for name in added:
    kinds[name] = next(kind for kind, prefixes, _ in KINDS if name.startswith(prefixes) or kind == "other")
kind_counts = Counter(kinds.values())
first_stage = {name: next((stage for stage in STAGES[:-1] if name in stage_names[stage]), STAGES[-1])
               for name in added}

# region edges from the tiles and banks
middle_x = (die[0] + die[2]) / 2 / units
middle_y = (die[1] + die[3]) / 2 / units
tiles = [box(name) for name in components if master_of(name) == "pdr_tile"]
south = [tile for tile in tiles if tile[3] <= middle_y]
north = [tile for tile in tiles if tile[1] >= middle_y]
state_banks = [box(name) for name in components if master_of(name) == "fakeram7_128x64"]
banks = state_banks + [box(name) for name in components if master_of(name) == "fakeram_256x128"]
state_west = [bank for bank in state_banks if bank[2] <= middle_x]
state_east = [bank for bank in state_banks if bank[0] >= middle_x]
if not (south and north and state_west and state_east):
    fail("the routed top lacks a tile row or a state bank column")
edges = {
    "west": min(tile[0] for tile in tiles),
    "east": max(tile[2] for tile in tiles),
    "band bottom": max(tile[3] for tile in south),
    "band top": min(tile[1] for tile in north),
    "centre west": max(bank[2] for bank in state_west),
    "centre east": min(bank[0] for bank in state_east),
    "cluster west": min(bank[0] for bank in banks),
    "cluster east": max(bank[2] for bank in banks),
}


def region(name):
    left, bottom, right, top = box(name)
    x = (left + right) / 2
    y = (bottom + top) / 2
    if x < edges["west"]:
        return "west strip"
    if x > edges["east"]:
        return "east strip"
    if y < edges["band bottom"] or y > edges["band top"]:
        return "tile rows"
    if edges["centre west"] <= x <= edges["centre east"]:
        return "centre"
    if edges["cluster west"] <= x <= edges["cluster east"]:
        return "bank clusters"
    return "band west" if x < edges["cluster west"] else "band east"


places = {name: region(name) for name in added}

# drivers and loads of every net
pin_nets = defaultdict(dict)
drivers = {}
loads = defaultdict(list)
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            if pin not in ports:
                fail(f"net {net} connects port {pin}, which is not in the pins")
            direction = "OUTPUT" if ports[pin] == "INPUT" else "INPUT"
        elif instance in components:
            direction = masters[master_of(instance)]["pins"].get(pin)
            if direction is None:
                fail(f"net {net}: pin {pin} of {master_of(instance)} has no direction in the LEFs read")
            pin_nets[instance][pin] = net
        else:
            fail(f"net {net} connects {instance}, which is not a component")
        if direction == "OUTPUT":
            if net in drivers:
                fail(f"net {net} has two drivers")
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

one_way = {name for name, master in masters.items() if Counter(master["pins"].values()) == {"INPUT": 1, "OUTPUT": 1}}
buffers = {name for name in added if master_of(name) in one_way}


def pin_net(name, direction):
    pins = masters[master_of(name)]["pins"]
    return pin_nets[name].get(next(pin for pin, way in pins.items() if way == direction))


# through added buffers up to the first other driver and down to the final loads
def source(name):
    seen = set()
    while name in buffers and name not in seen:
        seen.add(name)
        driver = drivers.get(pin_net(name, "INPUT"))
        if driver is None:
            return None
        name = driver[0]
    return None if name in buffers else driver


def sinks(name):
    found = []
    stack = [name]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance, pin in loads.get(pin_net(name, "OUTPUT"), []):
            if instance in buffers:
                stack.append(instance)
            else:
                found.append((instance, pin))
    return found


def path_class(name, driver, ends):
    driver_instance, driver_pin = driver or (None, "")
    from_port = driver_instance == "PIN"
    from_tile = driver_instance not in (None, "PIN") and master_of(driver_instance) == "pdr_tile"
    to_scan = ends and all(pin == "SI" or instance == "PIN" and pin.startswith("scan_out")
                           or master_of(instance) == "pdr_tile" and pin.startswith("scan_in") for instance, pin in ends)
    if to_scan or from_port and driver_pin.startswith(("scan_in", "scan_en")) \
            or from_tile and driver_pin.startswith("scan_out"):
        return "scan"
    instances = {instance for instance, _ in ends}
    if from_port and (driver_pin.startswith("hist_") or driver_pin == "res_tready"
                      or any(instance.startswith("u_hist_ingress") for instance in instances)):
        return "stream inputs"
    instances = {instance for instance in instances | {driver_instance} if instance not in (None, "PIN")}
    if from_tile or any(master_of(instance) == "pdr_tile" for instance in instances):
        return "band wires"
    if any(instance.startswith(("u_feeder", "u_hist_bank", "u_state_bank")) or master_of(instance).startswith("fakeram")
           for instance in instances):
        return "bank feeders"
    if places[name] in ("west strip", "east strip"):
        return "end strips"
    return "other"


# path of each added buffer, and the unit that drives the other paths
classes = {}
other_units = Counter()
for name in added:
    if kinds[name] in CLOCK_KINDS:
        continue
    if name not in buffers:
        classes[name] = "not a buffer"
        continue
    driver = source(name)
    classes[name] = path_class(name, driver, sinks(name))
    if classes[name] != "other":
        continue
    if driver is None:
        other_units["no driver"] += 1
    elif driver[0] == "PIN":
        other_units["port"] += 1
    else:
        other_units[driver[0].split(".")[0] if "." in driver[0] else "top logic"] += 1

# power of the top's own cells
power = {}
power_path = need(arguments.power)
with open(power_path) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{power_path}: header not understood: {header}")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            fail(f"{power_path}:{number}: row not understood: {line.strip()}")
        if abs(values[3] - sum(values[:3])) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{power_path}:{number}: total is not the sum of internal, switching and leakage")
        power[fields[0]] = (fields[1], values)
missing = [name for name in components if name not in power]
if missing:
    fail(f"{len(missing)} instances of the routed top are missing from {power_path}, first {missing[0]}")
strangers = [name for name in power if name not in components or power[name][0] != master_of(name)]
if strangers:
    fail(f"{len(strangers)} rows of {power_path} do not match the routed top, first {strangers[0]}")


def power_group(name):
    master = master_of(name)
    kind = kinds.get(name)
    if PHYSICAL.match(master):
        return "physical"
    if kind in CLOCK_KINDS or master.startswith("ICG"):
        return "clock network"
    if kind == "hold":
        return "hold buffers"
    if kind in REPAIR_KINDS:
        return "repair buffers"
    if kind is None and re.search(r"DFF|SDF|DHL|DLL", master):
        return "registers"
    return "logic"


group_power = {group: [0.0] * 4 for group in POWER_GROUPS}
group_count = Counter()
leakage_by_vt = Counter()
for name in own:
    group = power_group(name)
    group_count[group] += 1
    for index, value in enumerate(power[name][1]):
        group_power[group][index] += value
    leakage_by_vt[vt_of(name)] += power[name][1][2]

# the groups must add up to the file's own rows
own_rows = [values for cell, values in power.values() if cell != "pdr_tile" and not cell.startswith("fakeram")]
file_total = [sum(values[index] for values in own_rows) for index in range(4)]
for index, column in enumerate(["internal", "switching", "leakage", "total"]):
    grouped = sum(values[index] for values in group_power.values())
    if abs(grouped - file_total[index]) > 1e-9 + 1e-9 * abs(file_total[index]):
        fail(f"{column} power by group {grouped:.6f} mW disagrees with the file's {file_total[index]:.6f} mW")
if abs(sum(leakage_by_vt.values()) - file_total[2]) > 1e-9 + 1e-9 * abs(file_total[2]):
    fail(f"leakage by threshold voltage disagrees with the file's {file_total[2]:.6f} mW")

# report
removed = len([name for name in synthesized if name not in components])
lines = [f"pdr_top cells: layout {arguments.layout} ({' '.join(STAGES)}), netlist {arguments.netlist}, "
         f"power {power_path}", "",
         "1. Added cells by step", "",
         "Added cells are the top's own standard cells in the routed top that are not in the synthesized",
         "netlist, without taps, fillers and decaps. Area is the LEF size of each master, and the stage is",
         f"the first DEF that holds the name. Of {len(synthesized)} synthesized instances, {removed} are not in "
         f"{STAGES[-1]}.", "",
         f"{'kind':<16}{'step':<43}{'count':>7}{'area um2':>10}" + "".join(f"{stage:>9}" for stage in STAGES)]
for kind, _, step in KINDS + [("total", (), "")]:
    members = [name for name in added if kind in (kinds[name], "total")]
    stages = Counter(first_stage[name] for name in members)
    lines.append(f"{kind:<16}{step:<43}{len(members):>7}{sum(area[name] for name in members):>10.1f}"
                 + "".join(f"{stages[stage]:>9}" for stage in STAGES))
if kind_counts["other"]:
    lines += ["", "Other added cells:"]
    lines += [f"  {name} {master_of(name)}" for name in sorted(added) if kinds[name] == "other"]

lines += ["", "2. Added cells by place and path", "",
          f"A cell is placed by its centre. The end strips lie west of x = {edges['west']:.2f} um and east of",
          f"x = {edges['east']:.2f} um, and the tile rows below y = {edges['band bottom']:.2f} um and above "
          f"y = {edges['band top']:.2f} um. In the band,",
          f"the centre spans {edges['centre west']:.2f} to {edges['centre east']:.2f} um, the bank clusters "
          f"{edges['cluster west']:.2f} to {edges['centre west']:.2f} um and",
          f"{edges['centre east']:.2f} to {edges['cluster east']:.2f} um, and the band west and east lie beyond them.",
          ""]
rows = [(kind, Counter(places[name] for name in added if kinds[name] == kind)) for kind, _, _ in KINDS]
lines += table("kind", REGIONS, rows + [("total", Counter(places.values()))], 14)

lines += ["", "Each added buffer or inverter (one input, one output) is traced up to the first driver that is",
          "not an added buffer and down to the final loads. Clock tree and port delay cells are left out.",
          "Scan holds the chains and the scan enable. Cells of other masters are not a buffer.", ""]
rows = [(kind, Counter(path for name, path in classes.items() if kinds[name] == kind))
        for kind, _, _ in KINDS if kind not in CLOCK_KINDS]
lines += table("kind", CLASSES, rows + [("total", Counter(classes.values()))], 14)
lines += ["", "Other paths by the unit of their driver: "
          + ", ".join(f"{unit} {count}" for unit, count in other_units.most_common())]

added_vt = Counter(vt_of(name) for name in added)
top_vt = Counter(vt_of(name) for name in standard)
added_vt_area = Counter()
top_vt_area = Counter()
for name in standard:
    top_vt_area[vt_of(name)] += area[name]
    if name in kinds:
        added_vt_area[vt_of(name)] += area[name]
slvt_share = 100 * top_vt["SLVT"] / len(standard)
lines += ["", "3. Threshold voltage", "",
          "The top's own standard cells leave out the tiles, the memories, taps, fillers and decaps.", "",
          f"{'vt':<8}{'added':>8}{'area um2':>10}{'top cells':>11}{'area um2':>10}{'share':>8}"]
for vt in [vt for _, vt in VTS] + ["total"]:
    counts = (len(added), sum(added_vt_area.values()), len(standard), sum(top_vt_area.values())) \
        if vt == "total" else (added_vt[vt], added_vt_area[vt], top_vt[vt], top_vt_area[vt])
    lines.append(f"{vt:<8}{counts[0]:>8}{counts[1]:>10.1f}{counts[2]:>11}{counts[3]:>10.1f}"
                 f"{100 * counts[2] / len(standard):>7.1f}%")
lines += ["", f"SLVT share of the top's standard cells: {slvt_share:.1f}% ({top_vt['SLVT']} of {len(standard)})"]

lines += ["", "4. Power of the top's own cells", "",
          "Power is read from the sign-off's per-instance table. The tiles (0 there) and the memories (their",
          "library power, to which the sign-off adds the stated macro powers) are left out. The clock network",
          "holds the clock tree's cells, the port delay and the ICG cells, and registers the synthesized",
          "DFF, SDF, DHL and DLL cells.",
          "Logic holds the other synthesized cells, the lockup latches and other added cells.", "",
          f"{'group (mW)':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"]
for group, count, values in [(group, group_count[group], group_power[group]) for group in POWER_GROUPS] \
        + [("total", len(own), file_total)]:
    lines.append(f"{group:<16}{count:>8}" + "".join(f"{value:>11.4f}" for value in values))
lines += ["", "Leakage by threshold voltage (mW): " + ", ".join(f"{vt} {leakage_by_vt[vt]:.4f}" for _, vt in VTS)]
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")

records = [
    ("added", len(added)),
    ("rebuffer", kind_counts["rebuffer"]),
    ("hold", kind_counts["hold"]),
    ("load_slew", kind_counts["load_slew"]),
    ("clock_buffers", kind_counts["clkbuf"] + kind_counts["clock branch"]),
    ("slvt_share_pct", f"{slvt_share:.1f}"),
    ("power_mw", f"{file_total[3]:.3f}"),
    ("clock_power_mw", f"{group_power['clock network'][3]:.3f}"),
    ("leakage_mw", f"{file_total[2]:.4f}"),
]
for name, value in records:
    print(f"RECORD pdr_top cells {name} {value}")
print(f"report {arguments.report}")
