"""Windows of the top that the sign-off's DRC judged, over one or more draws.

Each draw leaves one clipped GDS a window in its drc folder. Long supply
straps keep the clip's outline at the die's, so a window is named by the
box of its most populated clipped layer, to 1 um, and the same window in
two draws counts once.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

# a clip with its halo is some 13 um a side; wider layers hold straps
MOST_UM = 40.0


def window_boxes(folder):
    files = sorted(folder.glob("window*.gds"))
    logs = sorted(folder.glob("window*.log"))
    if not files or len(files) != len(logs):
        sys.exit(f"FAIL drc_windows {folder}: {len(files)} window layouts and {len(logs)} logs")
    boxes = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None or top.bbox().empty():
            sys.exit(f"FAIL drc_windows {path}: no layout in the window")
        clipped = []
        for index in layout.layer_indexes():
            shapes = top.shapes(index)
            if shapes.size() > 0:
                box = db.Region(shapes).bbox().to_dtype(layout.dbu)
                if box.width() < MOST_UM and box.height() < MOST_UM:
                    clipped.append((shapes.size(), box))
        if not clipped:
            sys.exit(f"FAIL drc_windows {path}: no layer clipped to a window")
        box = max(clipped, key=lambda entry: entry[0])[1]
        boxes.add((round(box.left), round(box.bottom), round(box.right), round(box.top)))
    return boxes


parser = argparse.ArgumentParser()
parser.add_argument("--total", type=int, required=True, help="windows of the die, as the sign-off reports")
parser.add_argument("folders", type=Path, nargs="+")
arguments = parser.parse_args()

union = set()
for folder in arguments.folders:
    boxes = window_boxes(folder)
    new = len(boxes - union)
    union |= boxes
    print(f"RECORD pdr_top drc_windows {folder}: {len(boxes)} windows, {new} not judged by an earlier draw")
print(f"RECORD pdr_top drc_windows {len(union)} of {arguments.total} windows judged over "
      f"{len(arguments.folders)} draws ({100 * len(union) / arguments.total:.1f}%)")
