#!/usr/bin/env python3
"""Cells of a layout by unit, by flow class and by stage.

Reads the DEF of each stage given (NAME=FILE), the cell sizes from the LEF
files, and the synthesized cell count of each unit (units.txt of the
synthesis). Physical-only cells (fill, tap and end cells) and the macros are
not counted: the count is sign-off's count of placed standard cells.

A cell's class follows from its name, which each step of the flow gives it:
  spare     spare_g*                    the spare groups (flow/spares.tcl)
  tie       TIEHI/TIELO masters         tie cells (not spares)
  port      input<n>, output<n>         buffers at the block's ports
  clock     clkbuf_*, clkload*, divider_scan*, tx_scan_delay*, cts*
                                        clock tree and its scan-path buffers
  scan_en   scan_enable_*               the scan-enable tree
  lockup    scan_lockup_*               lockup latches
  hold      [unit/]hold<n>              hold repair
  eco_slew  eco_slew*                   slew buffers of the route ECO stage
  repair    [unit/](rebuffer|split|wire|max_cap|max_length|load_slew|fanout|clone|gate_clone)<n>...
                                        timing and design-rule repair
  logic     everything else             the synthesized netlist
Repair and hold cells inside a unit carry the unit's path; those at the top
level do not. A cell's unit is the first part of its path, or (top).
"""
import argparse
import gzip
import os
import re
import subprocess
import sys

CLASSES = ["logic", "repair", "hold", "tie", "port", "clock", "scan_en", "lockup", "eco_slew", "spare"]
REPAIR = re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|clone|gate_clone)_?\d+")


def cell_class(name, master):
    leaf = name.rsplit("/", 1)[-1]
    if name.startswith("spare_g"):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port"
    if name.startswith(("clkbuf_", "clkload", "divider_scan", "tx_scan_delay", "cts")):
        return "clock"
    if name.startswith("scan_enable_"):
        return "scan_en"
    if name.startswith("scan_lockup_"):
        return "lockup"
    if re.fullmatch(r"hold\d+", leaf):
        return "hold"
    if leaf.startswith("eco_slew"):
        return "eco_slew"
    if REPAIR.match(leaf):
        return "repair"
    return "logic"


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "(top)"


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


def read_def(path):
    """(name, master) of every component but physical-only cells and macros."""
    cells, inside, text = [], False, ""
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if ";" not in line:
                continue
            fields = text.split()
            text = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1].replace("\\", ""), fields[2]
            if master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram", "fakeregfile")) or "SOURCE DIST" in " ".join(fields):
                continue
            cells.append((name, master))
    if not cells:
        sys.exit(f"{path}: no components read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--units", required=True, help="units.txt of the synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--title", default="", help="run and commit, for the header")
    parser.add_argument("--limit", action="append", default=[],
                        help="STAGE=CELLS=KEY: at most so many cells at that stage, or the pending row KEY")
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in the order of the flow; the last is the final one")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    synth = {}
    for line in open(args.units):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            synth[fields[0]] = int(fields[1])
    if not synth:
        sys.exit(f"{args.units}: no unit counts")

    stages = []
    for entry in args.stages:
        name, _, path = entry.partition("=")
        cells = read_def(path)
        missing = sorted({master for _, master in cells if master not in sizes})
        if missing:
            sys.exit(f"{path}: no size for {missing[:5]}")
        stages.append((name, cells))

    print(f"Cells by unit, flow class and stage{(' - ' + args.title) if args.title else ''}")
    print("Counts are placed standard cells (no fill, tap or end cells, no macros); areas in um2.")

    # BY STAGE AND CLASS
    print("\nBy stage and flow class (cells)")
    print(f"{'class':10s}" + "".join(f"{name:>12s}" for name, _ in stages))
    table = []
    for name, cells in stages:
        counts = {c: 0 for c in CLASSES}
        area = {c: 0.0 for c in CLASSES}
        for cell, master in cells:
            kind = cell_class(cell, master)
            counts[kind] += 1
            area[kind] += sizes[master]
        table.append((name, counts, area))
    for kind in CLASSES:
        print(f"{kind:10s}" + "".join(f"{counts[kind]:12d}" for _, counts, _ in table))
    print(f"{'total':10s}" + "".join(f"{sum(counts.values()):12d}" for _, counts, _ in table))
    print(f"{'area um2':10s}" + "".join(f"{sum(area.values()):12.1f}" for _, _, area in table))
    print(f"{'added':10s}" + "".join(
        f"{(sum(table[i][1].values()) - sum(table[i - 1][1].values())) if i else 0:12d}" for i in range(len(table))))

    # BY UNIT, FINAL STAGE
    final_name, final_cells = stages[-1]
    first_name, first_cells = stages[0]
    per_unit = {}
    for cell, master in final_cells:
        row = per_unit.setdefault(unit_of(cell), {"area": 0.0, **{c: 0 for c in CLASSES}})
        row[cell_class(cell, master)] += 1
        row["area"] += sizes[master]
    first = {}
    for cell, master in first_cells:
        first[unit_of(cell)] = first.get(unit_of(cell), 0) + 1
    units = sorted(set(per_unit) | set(synth) - {"total", "RVT", "LVT", "SLVT", "macro"},
                   key=lambda unit: -sum(per_unit.get(unit, {}).get(c, 0) for c in CLASSES))
    shown = ["logic", "repair", "hold", "tie", "other"]
    print(f"\nBy unit: synthesized, at {first_name}, and at {final_name} by flow class")
    print(f"{'unit':18s}{'synth':>8s}{first_name:>12s}{final_name:>12s}{'area um2':>10s}" +
          "".join(f"{c:>8s}" for c in shown))
    for unit in units:
        row = per_unit.get(unit, {"area": 0.0, **{c: 0 for c in CLASSES}})
        total = sum(row[c] for c in CLASSES)
        other = total - sum(row[c] for c in shown[:-1])
        values = [row[c] for c in shown[:-1]] + [other]
        print(f"{unit:18s}{synth.get(unit, 0):8d}{first.get(unit, 0):12d}{total:12d}{row['area']:10.1f}" +
              "".join(f"{v:8d}" for v in values))
    # LIMITS
    # Each limit passes, is open under its pending row, or fails.
    totals = {name: sum(counts.values()) for name, counts, _ in table}
    pending = os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks", "pending.tcl")
    failed = 0
    if args.limit:
        print()
    for limit in args.limit:
        stage, cells, key = limit.split("=")
        if stage not in totals:
            print(f"FAIL at most {int(cells):,} cells at {stage}: no such stage in this layout")
            failed += 1
            continue
        lines = subprocess.run(["tclsh", pending, key, str(int(totals[stage] <= int(cells)))],
                               capture_output=True, text=True, check=True).stdout.splitlines()
        verdict = lines[-1].strip()
        if verdict not in ("PASS", "OPEN", "FAIL"):
            sys.exit(f"{key}: no verdict from {pending}")
        print(f"{verdict} at most {int(cells):,} cells at {stage}: {totals[stage]:,}")
        for line in lines[:-1]:
            print(f"  {line}")
        failed += verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
