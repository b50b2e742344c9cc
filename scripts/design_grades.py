#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL design_grades {message}")
    sys.exit(1)


def read(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} could not be read: {error}")


# a grade may change only the core clock's period and target and the flow's SDC
def without_grade(design, path):
    try:
        core = design["clocks"][0]
        period = (core.pop("period_ns"), core.pop("target_ns"))
        design["flow"].pop("sdc")
    except (KeyError, IndexError, TypeError, AttributeError):
        fail(f"{path} has no core clock with period_ns and target_ns, or no flow SDC")
    return design, period


if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    fail("give pairs of design files, the 1.067 GHz one first")
for base_path, grade_path in zip(sys.argv[1::2], sys.argv[2::2]):
    base, base_period = without_grade(read(base_path), base_path)
    grade, grade_period = without_grade(read(grade_path), grade_path)
    differ = sorted(key for key in base.keys() | grade.keys() if base.get(key) != grade.get(key))
    if differ:
        fail(f"{grade_path} differs from {base_path} in {', '.join(differ)}")
    if grade_period == base_period:
        fail(f"{grade_path} has the clock of {base_path}")
    print(f"PASS design_grades {grade_path} is {base_path} with {grade['clocks'][0]['port']} at {grade_period[0]} ns")
