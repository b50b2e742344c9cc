#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RAILS = ["VDD", "VSS"]
WINDOWS_UM = [20.0, 40.0]
WORST_COUNT = 20
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAIL_LAYERS = {"M1", "M2"}
FEED = ("M2", "M3")
SAME_Y = 1e-4


def fail(message):
    print(f"FAIL ir_compare {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"input {path} is missing")
    return path


def lines_of(path):
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: last line is cut off: {line.strip()[:80]}")
            yield number, line.rstrip("\n")


def header_of(path, lines, expected):
    number, line = next(lines, (0, None))
    if line != expected:
        fail(f"{path}:1: header not understood: {line}")


# the solver's script for one rail: supply, power by instance, feed points
def read_rail_script(path, units):
    volts = watts = sources = None
    for number, line in lines_of(path):
        if line.startswith("set ::so::volts "):
            match = re.fullmatch(r'set ::so::volts "([0-9.eE+-]+)"', line)
            if not match:
                fail(f"{path}:{number}: supply not understood")
            volts = float(match[1])
        elif line.startswith("set ::so::watts "):
            tokens = re.findall(r'"([^"]*)"', line)
            if not tokens or len(tokens) % 2:
                fail(f"{path}:{number}: power list not understood")
            try:
                watts = {name.replace("\\", ""): float(value) for name, value in zip(tokens[::2], tokens[1::2])}
            except ValueError:
                fail(f"{path}:{number}: power value not understood")
        elif line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            if not boxes:
                fail(f"{path}:{number}: feed points not understood")
            sources = [(layer, (int(x0) + int(x1)) / 2 / units, (int(y0) + int(y1)) / 2 / units)
                       for layer, x0, y0, x1, y1 in boxes]
    if volts is None or watts is None or sources is None:
        fail(f"{path} lacks the supply, the power list or the feed points")
    return volts, watts, sources


def read_log(path):
    text = need(path).read_text()
    worst = re.search(r"^Worstcase IR drop: +(\S+) V$", text, re.M)
    percent = re.search(r"^Percentage drop +: +(\S+) %$", text, re.M)
    total = re.search(r"^Total power +: +(\S+) W$", text, re.M)
    if not (worst and percent and total) or "SCRIPT FINISHED" not in text:
        fail(f"{path} lacks the worst drop, the percentage or the total power, or did not finish")
    return float(worst[1]), float(percent[1]), float(total[1])


# one node per instance terminal
def read_voltage(path, rail, supply):
    nodes = {}
    lines = lines_of(path)
    header_of(path, lines, VOLTAGE_HEADER)
    for number, line in lines:
        fields = line.split(",")
        try:
            if len(fields) != 6 or fields[1] != rail:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: row not understood: {line[:100]}")
        drop = supply - volts if supply > 0 else volts
        nodes[fields[0].replace("\\", "")] = (fields[2], x, y, drop * 1e3)
    if not nodes:
        fail(f"{path} holds no nodes")
    return nodes


# grid edges: every feed via, and the cell rails at the rows asked for
def read_current(path, rows):
    feeds = []
    rails = defaultdict(list)
    largest = {}
    lines = lines_of(path)
    header_of(path, lines, CURRENT_HEADER)
    for number, line in lines:
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            layer0, layer1 = fields[0], fields[3]
            x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
            amps = float(fields[6])
        except ValueError:
            fail(f"{path}:{number}: row not understood: {line[:100]}")
        pair = (layer0, layer1)
        if pair not in largest or amps > largest[pair][0]:
            largest[pair] = (amps, x0, y0)
        if pair == FEED:
            feeds.append((x0, y0, amps))
        if layer0 in RAIL_LAYERS and layer1 in RAIL_LAYERS and abs(y0 - y1) < SAME_Y:
            row = rows.get(round(y0, 3))
            if row is not None:
                rails[row].append((layer0, x0, layer1, x1, amps))
    if not feeds:
        fail(f"{path} holds no {FEED[0]}-{FEED[1]} vias")
    return feeds, rails, largest


def read_power(path):
    cells = {}
    lines = lines_of(path)
    header_of(path, lines, "\t".join(POWER_COLUMNS))
    for number, line in lines:
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError
            cells[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: row not understood: {line[:100]}")
    if not cells:
        fail(f"{path} holds no rows")
    return cells


def read_sizes(folder):
    sizes = {}
    for lef in sorted(folder.glob("*/signoff_view.lef")):
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read_text(), re.M)
        if not match:
            fail(f"{lef} has no SIZE")
        sizes[lef.parent.name] = (float(match[1]), float(match[2]))
    if not sizes:
        fail(f"{folder} holds no macro views")
    return sizes


def read_floorplan(path, sizes):
    units = die = None
    macros = {}
    keepouts = []
    section = None
    placed = re.compile(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    for number, line in lines_of(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            die = values
        elif re.match(r"(COMPONENTS|BLOCKAGES) \d+ ;", text):
            section = text.split()[0]
        elif text.startswith("END COMPONENTS") or text.startswith("END BLOCKAGES"):
            section = None
        elif section == "COMPONENTS" and text.startswith("- "):
            words = text.split()
            if len(words) > 2 and words[2] in sizes:
                match = placed.fullmatch(text)
                if not match:
                    fail(f"{path}:{number}: macro placement not understood: {text}")
                width, height = sizes[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match[3]) / units, int(match[4]) / units
                macros[match[1].replace("\\", "")] = (match[2], (x, y, x + width, y + height))
        elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(values) != 4:
                fail(f"{path}:{number}: blockage not understood: {text}")
            keepouts.append(tuple(value / units for value in values))
        elif text.startswith("SPECIALNETS"):
            break
    if units is None or die is None or not macros:
        fail(f"{path} lacks its units, its die area or the macros")
    return units, tuple(value / units for value in die[:4]), macros, keepouts


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def box_distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def overlap(box, window):
    width = min(box[2], window[2]) - max(box[0], window[0])
    height = min(box[3], window[3]) - max(box[1], window[1])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height / ((box[2] - box[0]) * (box[3] - box[1]))


class Floorplan:
    def __init__(self, die, macros, keepouts, tile_master):
        self.die = die
        self.macros = macros
        self.keepouts = keepouts
        tiles = [box for master, box in macros.values() if master == tile_master]
        memories = [box for master, box in macros.values() if master != tile_master]
        middle = (die[1] + die[3]) / 2
        self.north = min(box[1] for box in tiles if box[1] > middle)
        self.south = max(box[3] for box in tiles if box[3] < middle)
        self.tiles_west = min(box[0] for box in tiles)
        self.tiles_east = max(box[2] for box in tiles)
        self.banks_west = min(box[0] for box in memories)
        self.banks_east = max(box[2] for box in memories)

    def region(self, x, y):
        for name, (master, box) in self.macros.items():
            if inside(box, x, y):
                return name
        if any(inside(box, x, y) for box in self.keepouts):
            return "keep-out"
        if y >= self.north or y <= self.south:
            row = "north row" if y >= self.north else "south row"
            if x < self.tiles_west:
                return f"{row}, west strip"
            if x > self.tiles_east:
                return f"{row}, east strip"
            return f"{row}, between tiles"
        if x < self.banks_west:
            return "band, west of the banks"
        if x > self.banks_east:
            return "band, east of the banks"
        return "band, among the banks"

    def nearest(self, x, y):
        name = min(self.macros, key=lambda item: box_distance(self.macros[item][1], x, y))
        return name, box_distance(self.macros[name][1], x, y)


class Run:
    def __init__(self, folder):
        self.folder = folder
        report = json.loads(need(folder / "report.json").read_text())
        try:
            self.name = report["name"]
            self.figures = report["figures"]
            self.ir_items = [item["text"] for item in report["checks"]["ir"]["items"]]
            self.power_notes = report["checks"]["power"]["notes"]
        except (KeyError, TypeError):
            fail(f"{folder / 'report.json'} lacks its name, figures or the ir and power checks")
        self.sizes = read_sizes(folder / "macros")
        units, die, macros, keepouts = read_floorplan(folder / "layout/final.def", self.sizes)
        tile_master = max(self.sizes, key=lambda master: self.sizes[master][0] * self.sizes[master][1])
        self.tile_master = tile_master
        self.floorplan = Floorplan(die, macros, keepouts, tile_master)
        self.cells = read_power(folder / "power/instances.tsv")
        self.rails = {}
        for rail in RAILS:
            volts, watts, sources = read_rail_script(folder / f"ir/{rail}.tcl", units)
            worst, percent, total = read_log(folder / f"ir/{rail}.log")
            supply = volts if rail == "VDD" else 0.0
            nodes = read_voltage(folder / f"ir/{rail}.voltage.csv", rail, supply)
            missing = [name for name in self.cells if name not in nodes]
            if missing:
                fail(f"{folder / f'ir/{rail}.voltage.csv'} has no node for {len(missing)} instances, "
                     f"{missing[0]} first")
            unknown = [name for name in watts if name not in nodes]
            if unknown:
                fail(f"{folder / f'ir/{rail}.tcl'} sets power on {len(unknown)} instances without a node, "
                     f"{unknown[0]} first")
            self.rails[rail] = {"volts": volts, "watts": watts, "sources": sources, "nodes": nodes,
                                "log": (worst, percent, total)}

    def kind(self, name):
        master = self.cells.get(name, ("", 0.0))[0]
        if master == self.tile_master:
            return "tiles"
        if master in self.sizes:
            return "memories"
        return "top cells"

    def amps(self, rail, name):
        data = self.rails[rail]
        return data["watts"].get(name, 0.0) / data["volts"]

    def worst(self, rail, count=1, kinds=None):
        nodes = self.rails[rail]["nodes"]
        names = [name for name in nodes if kinds is None or self.kind(name) in kinds]
        watts = self.rails[rail]["watts"]
        names.sort(key=lambda name: (nodes[name][3], watts.get(name, 0.0)), reverse=True)
        return names[:count]

    def nearest_source(self, rail, x, y):
        layer, sx, sy = min(self.rails[rail]["sources"], key=lambda source: math.hypot(source[1] - x, source[2] - y))
        return layer, sx, sy, math.hypot(sx - x, sy - y)

    # macro currents are shared out by the part of the outline inside the window
    def window(self, rail, x, y, side):
        box = (x - side / 2, y - side / 2, x + side / 2, y + side / 2)
        totals = Counter()
        for name, (master, outline) in self.floorplan.macros.items():
            share = overlap(outline, box)
            if share:
                totals[self.kind(name)] += share * self.amps(rail, name)
        nodes = self.rails[rail]["nodes"]
        for name in self.rails[rail]["watts"]:
            if self.kind(name) == "top cells":
                node = nodes[name]
                if inside(box, node[1], node[2]):
                    totals["top cells"] += self.amps(rail, name)
        totals["feed vias"] = sum(amps for vx, vy, amps in self.rails[rail]["feeds"] if inside(box, vx, vy))
        return totals

    def read_grid(self, rail, rows):
        feeds, rails, largest = read_current(self.folder / f"ir/{rail}.current.csv", rows)
        self.rails[rail].update({"feeds": feeds, "rows": rails, "largest": largest})

    # the M1 and M2 rail piece that holds a node, and the vias that feed it
    def rail_piece(self, rail, key, x):
        edges = self.rails[rail]["rows"].get(key, [])
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for layer0, x0, layer1, x1, amps in edges:
            parent[root((layer0, x0))] = root((layer1, x1))
        starts = [node for node in parent if node[0] == "M1"]
        if not starts:
            return None
        start = min(starts, key=lambda node: abs(node[1] - x))
        piece = {node for node in parent if root(node) == root(start)}
        xs = [node[1] for node in piece]
        y = key
        feeds = [(vx, amps) for vx, vy, amps in self.rails[rail]["feeds"]
                 if abs(vy - y) < SAME_Y and ("M2", vx) in piece]
        nodes = self.rails[rail]["nodes"]
        load = sum(self.amps(rail, name) for name in self.rails[rail]["watts"]
                   if abs(nodes[name][2] - y) < SAME_Y and min(xs) - 0.3 <= nodes[name][1] <= max(xs) + 0.3
                   and self.kind(name) == "top cells")
        drops = [node[3] for node in nodes.values()
                 if abs(node[2] - y) < SAME_Y and min(xs) - 0.3 <= node[1] <= max(xs) + 0.3]
        return min(xs), max(xs), feeds, load, max(drops) if drops else 0.0


def numeric(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    right = [all(numeric(str(row[index])) or str(row[index]) == "-" for row in rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if right[index] else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def ratio(new, old):
    return f"{new / old:.3f}" if old else "-"


def describe(run, rail, name):
    layer, x, y, drop = run.rails[rail]["nodes"][name]
    region = run.floorplan.region(x, y)
    where = region
    if run.kind(name) == "top cells":
        near, distance = run.floorplan.nearest(x, y)
        where = f"{region}, {distance:.1f} um from {near}"
    return layer, x, y, drop, where


parser = argparse.ArgumentParser()
parser.add_argument("first", type=Path, help="sign-off folder of the first grade")
parser.add_argument("second", type=Path, help="sign-off folder of the second grade")
parser.add_argument("--label", default="", help="run that made the folders, for the first line")
arguments = parser.parse_args()

runs = [Run(arguments.first), Run(arguments.second)]
grades = [run.name for run in runs]

# rows of the worst cell nodes, read from the grid files of both runs
rows = {}
for run in runs:
    for rail in RAILS:
        for name in run.worst(rail, 1, {"top cells"}):
            y = run.rails[rail]["nodes"][name][2]
            rows.setdefault(rail, {})[round(y, 3)] = round(y, 3)
for run in runs:
    for rail in RAILS:
        run.read_grid(rail, rows.get(rail, {}))

output = []
label = f", {arguments.label}" if arguments.label else ""
output.append(f"generated by scripts/ir_compare.py from {arguments.first} and {arguments.second}{label}")
output.append("")

output.append("sign-off figures")
figure_rows = []
for key, unit in [("power_mw", "mW"), ("macro_power_mw", "mW"), ("ir_drop_pct", "%"), ("ir_drop_mv", "mV"),
                  ("period_ns", "ns")]:
    values = [run.figures.get(key) for run in runs]
    if None in values:
        fail(f"report.json lacks the figure {key}")
    figure_rows.append([f"{key} ({unit})"] + [f"{value:.4g}" for value in values] + [ratio(values[1], values[0])])
for rail in RAILS:
    values = [run.rails[rail]["log"][1] for run in runs]
    figure_rows.append([f"{rail} drop, solver log (%)"] + [f"{value:.2f}" for value in values]
                       + [ratio(values[1], values[0])])
output.append(table(["figure"] + grades + ["ratio"], figure_rows))
for run in runs:
    for text in run.ir_items:
        output.append(f"{run.name} ir: {text}")
output.append("")

output.append("power given to the solver, by kind (mW, same on both rails)")
kind_rows = []
for kind in ["tiles", "memories", "top cells"]:
    values = [sum(watts for name, watts in run.rails["VDD"]["watts"].items() if run.kind(name) == kind) * 1e3
              for run in runs]
    kind_rows.append([kind] + [f"{value:.3f}" for value in values] + [ratio(values[1], values[0])])
values = [sum(run.rails["VDD"]["watts"].values()) * 1e3 for run in runs]
kind_rows.append(["all"] + [f"{value:.3f}" for value in values] + [ratio(values[1], values[0])])
output.append(table(["kind"] + grades + ["ratio"], kind_rows))
output.append("")

output.append("power of one macro: its own Liberty power (power/instances.tsv) and what the sign-off adds")
macro_rows = []
for master in sorted(runs[0].sizes):
    row = [master]
    for run in runs:
        names = [name for name, (kind, box) in run.floorplan.macros.items() if kind == master]
        liberty = sum(run.cells[name][1] for name in names) / len(names) * 1e3
        given = sum(run.rails["VDD"]["watts"].get(name, 0.0) for name in names) / len(names) * 1e3
        row += [f"{len(names)}", f"{liberty:.4f}", f"{given - liberty:.4f}", f"{given:.4f}"]
    macro_rows.append(row)
header = ["master"]
for grade in grades:
    header += [f"{grade} count", "Liberty", "added", "given"]
output.append(table(header, macro_rows))
for run in runs:
    for note in run.power_notes:
        output.append(f"{run.name} power: {note}")
output.append("")

output.append("worst nodes (drop in mV; distance to the rail's nearest feed point)")
worst_rows = []
for rail in RAILS:
    for run in runs:
        for label_text, kinds in [("worst", None), ("worst macro", {"tiles", "memories"}),
                                  ("worst top cell", {"top cells"})]:
            name = run.worst(rail, 1, kinds)[0]
            layer, x, y, drop, where = describe(run, rail, name)
            source = run.nearest_source(rail, x, y)
            worst_rows.append([f"{run.name} {rail} {label_text}", name, layer, f"{x:.3f}, {y:.3f}", f"{drop:.3f}",
                               f"{source[3]:.1f} to ({source[1]:.1f}, {source[2]:.1f})", where])
output.append(table(["grade, rail", "node", "layer", "x, y (um)", "drop", "nearest feed (um)", "floorplan"],
                    worst_rows))
output.append("")

output.append("current around each worst node (mA; macros shared by the part of their outline in the window;"
              " feed vias are the M2-M3 vias in the window)")
window_rows = []
for rail in RAILS:
    spots = []
    for run in runs:
        name = run.worst(rail)[0]
        node = run.rails[rail]["nodes"][name]
        if all((spot[2], spot[3]) != (node[1], node[2]) for spot in spots):
            spots.append((run.name, name, node[1], node[2]))
    for owner, name, x, y in spots:
        for side in WINDOWS_UM:
            for run in runs:
                totals = run.window(rail, x, y, side)
                window_rows.append([f"{rail} at {owner}'s {name}", f"{side:.0f}", run.name]
                                   + [f"{totals[kind] * 1e3:.4f}" for kind in ["tiles", "memories", "top cells"]]
                                   + [f"{totals['feed vias'] * 1e3:.4f}"])
output.append(table(["spot", "window (um)", "grade", "tiles", "memories", "top cells", "feed vias"], window_rows))
output.append("")

output.append("rail piece under each worst top-cell node (M1 and M2 at the node's row, joined; vias to M3 feed it)")
piece_rows = []
for rail in RAILS:
    spots = []
    for run in runs:
        name = run.worst(rail, 1, {"top cells"})[0]
        node = run.rails[rail]["nodes"][name]
        if all((spot[2], spot[3]) != (node[1], node[2]) for spot in spots):
            spots.append((run.name, name, node[1], node[2]))
    for owner, name, x, y in spots:
        for run in runs:
            piece = run.rail_piece(rail, round(y, 3), x)
            if piece is None:
                fail(f"{run.folder}: no rail found at y {y:.3f} on {rail}")
            low, high, feeds, load, drop = piece
            most = max(feeds, key=lambda feed: feed[1], default=(0.0, 0.0))
            piece_rows.append([f"{rail} y {y:.3f} ({owner}'s {name})", run.name, f"{low:.2f} to {high:.2f}",
                               f"{load * 1e6:.1f}", f"{drop:.3f}", str(len(feeds)), f"{most[1] * 1e6:.1f}",
                               f"{most[0]:.2f}"])
output.append(table(["rail", "grade", "x (um)", "cells (uA)", "worst drop (mV)", "feed vias", "largest (uA)",
                     "at x (um)"], piece_rows))
output.append("")

output.append("largest current through one via, by layer pair (uA, at x, y)")
largest_rows = []
for rail in RAILS:
    for pair in [("M2", "M3"), ("M4", "M5"), ("M6", "M7"), ("M8", "M9")]:
        row = [f"{rail} {pair[0]}-{pair[1]}"]
        for run in runs:
            amps, x, y = run.rails[rail]["largest"].get(pair, (0.0, 0.0, 0.0))
            row += [f"{amps * 1e6:.1f}", f"{x:.2f}, {y:.2f}"]
        largest_rows.append(row)
header = ["rail, vias"]
for grade in grades:
    header += [grade, "at"]
output.append(table(header, largest_rows))
output.append("")

output.append("tile and memory nodes, drop (mV)")
macro_rows = []
for rail in RAILS:
    names = sorted(runs[0].floorplan.macros)
    for name in names:
        drops = [run.rails[rail]["nodes"][name][3] for run in runs]
        powers = [run.rails[rail]["watts"].get(name, 0.0) for run in runs]
        macro_rows.append([f"{rail} {name}"] + [f"{drop:.3f}" for drop in drops]
                          + [ratio(drops[1], drops[0]), ratio(powers[1], powers[0])])
output.append(table(["node"] + grades + ["drop ratio", "power ratio"], macro_rows))
output.append("")

output.append("nodes by drop (all instance terminals)")
top = max(node[3] for run in runs for rail in RAILS for node in run.rails[rail]["nodes"].values())
bins = list(range(0, int(math.ceil(top)) + 1))
histogram_rows = []
counts = {(run.name, rail): Counter(min(int(node[3]), bins[-1]) for node in run.rails[rail]["nodes"].values())
          for run in runs for rail in RAILS}
for low in bins[:-1]:
    histogram_rows.append([f"{low} to {low + 1} mV"]
                          + [str(counts[(run.name, rail)][low]) for rail in RAILS for run in runs])
output.append(table(["drop"] + [f"{run.name} {rail}" for rail in RAILS for run in runs], histogram_rows))
output.append("")

output.append(f"regions of the {WORST_COUNT} worst nodes")
region_counts = {}
for rail in RAILS:
    for run in runs:
        names = run.worst(rail, WORST_COUNT)
        region_counts[(run.name, rail)] = Counter(
            run.floorplan.region(*run.rails[rail]["nodes"][name][1:3]) for name in names)
regions = sorted(set().union(*region_counts.values()))
region_rows = [[region] + [str(region_counts[(run.name, rail)][region]) for rail in RAILS for run in runs]
               for region in regions]
output.append(table(["region"] + [f"{run.name} {rail}" for rail in RAILS for run in runs], region_rows))
output.append("")

output.append("current by kind and region (mA, VDD; top cells placed by their supply node)")
area_rows = []
totals = [defaultdict(float), defaultdict(float)]
for index, run in enumerate(runs):
    for name in run.rails["VDD"]["watts"]:
        kind = run.kind(name)
        if kind == "top cells":
            node = run.rails["VDD"]["nodes"][name]
            region = run.floorplan.region(node[1], node[2])
        else:
            master, box = run.floorplan.macros[name]
            region = "north row" if box[1] >= run.floorplan.north else (
                "south row" if box[3] <= run.floorplan.south else "band")
            region = f"{region}, {master}"
        totals[index][(kind, region)] += run.amps("VDD", name) * 1e3
for key in sorted(set(totals[0]) | set(totals[1])):
    values = [totals[0][key], totals[1][key]]
    area_rows.append([key[0], key[1]] + [f"{value:.4f}" for value in values] + [ratio(values[1], values[0])])
output.append(table(["kind", "region"] + grades + ["ratio"], area_rows))

print("\n".join(output))
