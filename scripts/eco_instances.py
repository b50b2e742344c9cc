"""Compares two instance lists written by write_instance_list.

A metal-only ECO keeps every instance by name, master, placement point and
orientation, so any difference between the lists fails.
"""
import argparse
import sys
from collections import defaultdict

ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}


class ListError(Exception):
    pass


def read_list(path):
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ListError(f"{path} cannot be read: {error}")
    instances = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in ORIENTATIONS:
            raise ListError(f"{path}:{number} is not an instance line: {line!r}")
        name, master, x, y, orientation = fields
        try:
            place = (int(x), int(y))
        except ValueError:
            raise ListError(f"{path}:{number} has no placement point in database units: {line!r}")
        if name in instances:
            raise ListError(f"{path}:{number} repeats instance {name}")
        instances[name] = (master, place, orientation)
    if not instances:
        raise ListError(f"{path} lists no instances")
    return instances


def differences(base, eco):
    found = defaultdict(list)
    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))

    # a removed and an added instance of one master, place and orientation
    # are the same cell under a new name
    added_by_entry = defaultdict(list)
    for name in added:
        added_by_entry[eco[name]].append(name)
    renamed = set()
    for name in removed:
        candidates = added_by_entry.get(base[name])
        if candidates:
            new_name = candidates.pop(0)
            renamed.update((name, new_name))
            found["renamed"].append(f"{name} -> {new_name} ({base[name][0]})")
    for name in removed:
        if name not in renamed:
            master, (x, y), orientation = base[name]
            found["removed"].append(f"{name} {master} at {x} {y} {orientation}")
    for name in added:
        if name not in renamed:
            master, (x, y), orientation = eco[name]
            found["added"].append(f"{name} {master} at {x} {y} {orientation}")

    for name in sorted(set(base) & set(eco)):
        base_master, base_place, base_orientation = base[name]
        eco_master, eco_place, eco_orientation = eco[name]
        if base_master != eco_master:
            found["resized or swapped"].append(f"{name} {base_master} -> {eco_master}")
        if base_place != eco_place:
            found["moved"].append(f"{name} {base_place[0]} {base_place[1]} -> {eco_place[0]} {eco_place[1]}")
        if base_orientation != eco_orientation:
            found["turned"].append(f"{name} {base_orientation} -> {eco_orientation}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base", help="instance list of the database before the ECO")
parser.add_argument("eco", help="instance list of the database after the ECO")
parser.add_argument("--limit", type=int, default=20, help="differences listed of each kind")
arguments = parser.parse_args()

try:
    base = read_list(arguments.base)
    eco = read_list(arguments.eco)
except ListError as error:
    print(f"FAIL eco_instances {error}")
    sys.exit(1)

found = differences(base, eco)
if not found:
    print(f"PASS eco_instances {len(base)} instances with the same names, masters, places and orientations")
    sys.exit(0)

for kind, entries in found.items():
    for entry in entries[:arguments.limit]:
        print(f"FAIL eco_instances {kind}: {entry}")
    if len(entries) > arguments.limit:
        print(f"FAIL eco_instances {kind}: {len(entries) - arguments.limit} more not listed")
counts = ", ".join(f"{len(entries)} {kind}" for kind, entries in found.items())
print(f"FAIL eco_instances {len(base)} instances before and {len(eco)} after: {counts}")
sys.exit(1)
