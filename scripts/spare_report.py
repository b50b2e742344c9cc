#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(.+)_([a-z0-9]+)_([0-9]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off folder")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lefs:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    report = json.loads((args.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [key for key in ("placed_cells", "cell_area_um2", "leakage_power_mw", "power_mw") if key not in figures]
    if missing:
        print(f"FAIL spare_report {args.level}: the sign-off's report has no {', '.join(missing)}")
        sys.exit(1)

    kinds = collections.defaultdict(lambda: {"cell": "", "count": 0, "area": 0.0, "leakage": 0.0, "total": 0.0})
    groups = set()
    with open(args.signoff / "power" / "instances.tsv") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            match = SPARE.match(row["instance"])
            if not match:
                continue
            if row["cell"] not in sizes:
                print(f"FAIL spare_report {args.level}: no LEF gives the size of {row['cell']}")
                sys.exit(1)
            groups.add(match.group(1))
            kind = kinds[match.group(2)]
            kind["cell"] = row["cell"]
            kind["count"] += 1
            kind["area"] += sizes[row["cell"]]
            kind["leakage"] += float(row["leakage_w"])
            kind["total"] += float(row["total_w"])
    if not kinds:
        print(f"FAIL spare_report {args.level}: the sign-off's power lists no spare cell")
        sys.exit(1)

    print(f"written by scripts/spare_report.py from the sign-off's power in {args.signoff}")
    print(f"{args.level}: {len(groups)} groups")
    print(f"{'kind':8} {'cell':24} {'count':>6} {'area um2':>9} {'leakage nW':>11} {'power uW':>9}")
    count = area = leakage = total = 0
    for name in sorted(kinds):
        kind = kinds[name]
        print(f"{name:8} {kind['cell']:24} {kind['count']:6d} {kind['area']:9.3f} {1e9 * kind['leakage']:11.2f} {1e6 * kind['total']:9.3f}")
        count += kind["count"]
        area += kind["area"]
        leakage += kind["leakage"]
        total += kind["total"]
    print(f"{'all':8} {'':24} {count:6d} {area:9.3f} {1e9 * leakage:11.2f} {1e6 * total:9.3f}")
    print(f"share of the level's placed cells {100 * count / figures['placed_cells']:.2f}% of {figures['placed_cells']}, "
          f"of its cell area {100 * area / figures['cell_area_um2']:.2f}% of {figures['cell_area_um2']:.1f} um2, "
          f"of its leakage {100 * leakage / (1e-3 * figures['leakage_power_mw']):.2f}% of {1e3 * figures['leakage_power_mw']:.2f} uW, "
          f"of its power {100 * total / (1e-3 * figures['power_mw']):.3f}% of {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
