"""Compares the frozen layers of a layout before and after a metal-only ECO.

Every layer of either file is compared flat, except the routing layers
that the ECO may change: V1 to V9, M2 to M9 and Pad, each with its drawing,
pin and label datatypes. Layer names come from the kit's KLayout layer
properties and technology files.
"""
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

CHANGEABLE_LAYERS = re.compile(r"^(M[2-9]|V[1-9]|Pad)$", re.IGNORECASE)
CHANGEABLE_PURPOSES = {"drawing", "pin", "label"}
TILE_UM = 20.0


class CheckError(Exception):
    pass


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{path} cannot be read: {error}")


def layer_names(properties_path, technology_path):
    """(layer, datatype) -> (name, purpose) from the layer properties, and
    from the technology's LEF/DEF layer map where those give no name."""
    names = {}
    for entry in read_xml(properties_path).iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        number = re.match(r"^(\d+)/(\d+)@", source)
        words = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", label)
        if number and words:
            names[(int(number.group(1)), int(number.group(2)))] = (words.group(1), words.group(2).lower() or "drawing")

    technology = read_xml(technology_path)
    map_text = technology.findtext("reader-options/lefdef/layer-map") or ""
    lefdef = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", map_text)
    if not lefdef:
        raise CheckError(f"{technology_path} has no LEF/DEF layer map")
    for name, layer, datatype in lefdef:
        base, _, suffix = name.partition(".")
        entry = (base, suffix.lower() or "drawing")
        key = (int(layer), int(datatype))
        if key not in names:
            names[key] = entry
        elif changeable(names[key]) != changeable(entry):
            raise CheckError(f"{properties_path} names {key[0]}/{key[1]} {' '.join(names[key])}, "
                             f"{technology_path} names it {name}")
    return names


def changeable(entry):
    name, purpose = entry
    return bool(CHANGEABLE_LAYERS.match(name)) and purpose in CHANGEABLE_PURPOSES


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def drawn_layers(path):
    """Layers that hold a shape in some cell of a cell library."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    drawn = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    return drawn


def placements(layout, top):
    """How often each cell stands in the flattened top."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return -1 if index is None else index


def flat_figures(layout, top, counts, key):
    """Flat shape count and the flat texts of one layer."""
    index = layer_index(layout, key)
    texts = Counter()
    if index < 0:
        return 0, texts
    shapes = sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.trans.disp.x, text.trans.disp.y)] += 1
    return shapes, texts


def flat_xor(key):
    """Both layers flattened tile by tile, the tiles shared out over the
    threads, and their difference."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = arguments.threads
    for name, layout, top in (("base", base, base_top), ("eco", eco, eco_top)):
        index = layer_index(layout, key)
        if index < 0:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco)")
    processor.execute(f"xor of {key[0]}/{key[1]}")
    return difference


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="GDS before the ECO")
parser.add_argument("--eco", required=True, help="GDS after the ECO")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--layers-from", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--cells", nargs="+", required=True,
                    help="the kit's cell libraries; a frozen layer that each of them draws must be drawn")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

start = time.monotonic()
try:
    names = layer_names(arguments.layers_from, arguments.tech)
    missing = [f"{kind}{level}" for kind, levels in (("M", range(2, 10)), ("V", range(1, 10)))
               for level in levels if (f"{kind}{level}", "drawing") not in names.values()]
    if missing:
        raise CheckError(f"the kit's layer files give no number to {' '.join(missing)}")
    cell_layers = set.intersection(*(drawn_layers(path) for path in arguments.cells))
    required = {key for key in cell_layers if not changeable(names.get(key, ("", "")))}
    base, base_top = read_layout(arguments.base, arguments.top)
    eco, eco_top = read_layout(arguments.eco, arguments.top)
except CheckError as error:
    print(f"FAIL gds_frozen_xor {error}")
    sys.exit(1)

if abs(eco.dbu - base.dbu) > 1e-12:
    print(f"FAIL gds_frozen_xor {arguments.eco} has a database unit of {eco.dbu} um, {arguments.base} {base.dbu} um")
    sys.exit(1)
base_counts = placements(base, base_top)
eco_counts = placements(eco, eco_top)
read_seconds = time.monotonic() - start
failures = 0
frozen = 0


def verdict(passed, message):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} gds_frozen_xor {arguments.top} {message}")


def layer_label(key):
    name, purpose = names.get(key, ("unnamed", ""))
    return f"{key[0]}/{key[1]} {name} {purpose}".rstrip()


for key in sorted(layer_keys(base) | layer_keys(eco) | required):
    if changeable(names.get(key, ("", ""))):
        print(f"changeable {layer_label(key)} not compared")
        continue
    frozen += 1
    base_count, base_texts = flat_figures(base, base_top, base_counts, key)
    eco_count, eco_texts = flat_figures(eco, eco_top, eco_counts, key)
    difference = flat_xor(key)
    xor_area = difference.area() * base.dbu * base.dbu
    text_changes = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    figures = (f"{base_count} and {eco_count} shapes ({base_texts.total()} and {eco_texts.total()} texts), "
               f"xor {xor_area:.6f} um2, {text_changes} texts differ")
    if base_count == 0 and eco_count == 0:
        verdict(False, f"frozen {layer_label(key)} empty in both: {figures}")
    elif key in required and (base_count == 0 or eco_count == 0):
        verdict(False, f"frozen {layer_label(key)} empty in {'base' if base_count == 0 else 'eco'}: {figures}")
    else:
        verdict(difference.is_empty() and text_changes == 0, f"frozen {layer_label(key)}: {figures}")

seconds = time.monotonic() - start
summary = f"{frozen} frozen layers, {failures} differ or are empty; {read_seconds:.1f} s to read, {seconds:.1f} s in all"
if failures:
    print(f"FAIL gds_frozen_xor {arguments.top} {summary}")
    sys.exit(1)
print(f"PASS gds_frozen_xor {arguments.top} {summary}")
