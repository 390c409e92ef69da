#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"idle power: {message}")
    sys.exit(2)


def cell_power(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"the power check in {path} did not pass ({power.get('status')})")

    figures = {}
    for name in ("power_mw", "macro_power_mw"):
        entry = power.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        figures[name] = float(value)
    return report, figures["power_mw"], figures["macro_power_mw"]


def spare_cells(layout):
    try:
        with open(layout) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {layout}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not components:
        fail(f"{layout} has no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+(spare_g\d+_\w+)\s", components.group(1), flags=re.M))


def instance_power(path):
    table = Path(path).parent / "power" / "instances.tsv"
    try:
        with open(table) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    try:
        return {row["instance"]: (float(row["internal_w"]), float(row["total_w"])) for row in rows}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{table} has a row without instance, internal_w and total_w ({error})")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run's")
    parser.add_argument("workload", help="report.json of the power check on the workload run")
    parser.add_argument("idle", help="report.json of the power check on the idle run")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share in percent (default 15)")
    parser.add_argument("--layout", help="DEF of the layout, whose spare cells must all be in both power tables")
    args = parser.parse_args()

    workload_report, workload_total, workload_macros = cell_power(args.workload)
    idle_report, idle_total, idle_macros = cell_power(args.idle)

    # SAME LAYOUT
    # Both figures must come from one layout, so every input that both reports
    # list must have the same checksum, and a layout file must be among them.
    workload_inputs = workload_report.get("inputs", {})
    idle_inputs = idle_report.get("inputs", {})
    layouts = [name for name in workload_inputs if name.endswith((".def", ".odb"))]
    if not layouts:
        fail(f"{args.workload} names no layout among its inputs")
    for name in sorted(set(workload_inputs) | set(idle_inputs)):
        if workload_inputs.get(name) != idle_inputs.get(name):
            fail(f"the runs read different versions of {name}")

    workload_cells = workload_total - workload_macros
    idle_cells = idle_total - idle_macros
    if workload_cells <= 0:
        fail(f"standard-cell power of the workload run is {workload_cells:.3f} mW")
    share = 100.0 * idle_cells / workload_cells

    # SPARE CELLS
    # Every spare cell of the layout must be in both instance tables. The
    # spare flops on the free trees (cfg_clk, tx_clk, the free core branch)
    # draw clock power at idle, those on the gated core branch leakage alone.
    spares_missing = 0
    if args.layout:
        spares = spare_cells(args.layout)
        workload_cells_power = instance_power(args.workload)
        idle_cells_power = instance_power(args.idle)
        for table in (workload_cells_power, idle_cells_power):
            spares_missing += len(spares - set(table))
        flops = sorted(name for name in spares if "_sdfh_" in name)
        clocked = [name for name in flops if idle_cells_power.get(name, (0.0, 0.0))[0] > 0.0]
        idle_spares = sum(idle_cells_power.get(name, (0.0, 0.0))[1] for name in spares) * 1e3
        print(f"spare cells: {len(spares)} in the layout, {len(flops)} flops, {len(clocked)} of them clocked "
              f"at idle; {idle_spares:.4f} mW at idle")
        if spares_missing:
            print(f"idle power: {spares_missing} spare cells of the layout missing from the power tables: FAIL")

    print(f"{'run':<10} {'total mW':>10} {'macros mW':>10} {'cells mW':>10}")
    print(f"{'workload':<10} {workload_total:10.3f} {workload_macros:10.3f} {workload_cells:10.3f}")
    print(f"{'idle':<10} {idle_total:10.3f} {idle_macros:10.3f} {idle_cells:10.3f}")
    verdict = "PASS" if share <= args.limit and not spares_missing else "FAIL"
    print(f"idle standard-cell power {share:.1f}% of the workload's, limit {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
