#!/usr/bin/env python3
"""Workload power of two layouts side by side, by flow class, by unit and by
threshold voltage, from the per-instance table that sign-off's power check
writes (power/instances.tsv). Classes are those of the cell table. Only the
standard cells are summed: the SRAM macros, whose power the check reports on
a line of its own, and the filler, decap and tap cells, which draw nothing,
are left out."""
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_table import CLASSES, cell_class, unit_of  # noqa: E402
from checks.slvt_share import flavor  # noqa: E402

MACRO_PREFIXES = ("fakeram", "fakeregfile")
SKIPPED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read(path):
    """Sums in mW and counts, keyed by (view, key)."""
    sums, counts = {}, {}
    rows = 0
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [field for field in ("instance", "cell") + FIELDS if field not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            rows += 1
            name, master = row["instance"], row["cell"]
            try:
                values = [float(row[field]) * 1e3 for field in FIELDS]
            except ValueError:
                sys.exit(f"{path}: line {rows + 1} has a figure that is not a number")
            if master.startswith(MACRO_PREFIXES + SKIPPED_PREFIXES):
                continue
            keys = [("class", cell_class(name, master)), ("unit", unit_of(name)), ("vt", flavor(master) or "other"),
                    ("cells", "standard cells")]
            for key in keys:
                old = sums.get(key, [0.0] * len(FIELDS))
                sums[key] = [a + b for a, b in zip(old, values)]
                counts[key] = counts.get(key, 0) + 1
    if rows == 0:
        sys.exit(f"{path}: no instances")
    return sums, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="instances.tsv of the earlier layout")
    parser.add_argument("current", help="instances.tsv of this layout")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--current-name", default="current")
    arguments = parser.parse_args()
    base, base_counts = read(arguments.base)
    current, current_counts = read(arguments.current)
    order = {"class": CLASSES, "cells": ["standard cells"],
             "vt": ["RVT", "LVT", "SLVT", "other"]}
    order["unit"] = sorted({key for view, key in list(base) + list(current) if view == "unit"})
    b, c = arguments.base_name, arguments.current_name
    print(f"{'view':6} {'key':16} {b + ' cells':>12} {b + ' mW':>10} {c + ' cells':>12} {c + ' mW':>10} "
          f"{'change mW':>10} {'internal':>9} {'switching':>9} {'leakage':>8}")
    for view in ("cells", "class", "vt", "unit"):
        for key in order[view]:
            if (view, key) not in base and (view, key) not in current:
                continue
            old = base.get((view, key), [0.0] * len(FIELDS))
            new = current.get((view, key), [0.0] * len(FIELDS))
            change = [n - o for n, o in zip(new, old)]
            print(f"{view:6} {key:16} {base_counts.get((view, key), 0):>12,} {old[3]:>10.3f} "
                  f"{current_counts.get((view, key), 0):>12,} {new[3]:>10.3f} {change[3]:>+10.3f} "
                  f"{change[0]:>+9.3f} {change[1]:>+9.3f} {change[2]:>+8.3f}")


if __name__ == "__main__":
    main()
