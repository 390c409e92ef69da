#!/usr/bin/env python3
import argparse
import json
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run's")
    parser.add_argument("workload", help="report.json of the power check on the workload run")
    parser.add_argument("idle", help="report.json of the power check on the idle run")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share in percent (default 15)")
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

    print(f"{'run':<10} {'total mW':>10} {'macros mW':>10} {'cells mW':>10}")
    print(f"{'workload':<10} {workload_total:10.3f} {workload_macros:10.3f} {workload_cells:10.3f}")
    print(f"{'idle':<10} {idle_total:10.3f} {idle_macros:10.3f} {idle_cells:10.3f}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"idle standard-cell power {share:.1f}% of the workload's, limit {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
