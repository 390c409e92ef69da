#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+?)\s*[(;].*?^endmodule\b[^\n]*\n?", re.M | re.S)
SOURCE_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)
MADE_UP = re.compile(r"^_\d+_$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def modules(path):
    text = Path(path).read_text()
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        sys.exit(f"no module in {path}")
    return found


def connectivity(text):
    """Instances and nets of a module, with made-up net names replaced by
    what each net connects, so that a renumbering alone compares equal."""
    nets = collections.defaultdict(set)
    instances = collections.Counter()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        instances[(cell, name)] += 1
        for pin in PIN.finditer(body):
            bits = [bit.strip() for bit in pin.group(2).strip().strip("{}").split(",") if bit.strip()]
            for index, bit in enumerate(reversed(bits)):
                nets[bit].add((name, pin.group(1), index))
    signature = collections.Counter()
    for net, ends in nets.items():
        signature[("" if MADE_UP.match(net) else net, frozenset(ends))] += 1
    assigns = collections.Counter(re.sub(r"_\d+_", "_", line) for line in re.findall(r"^\s*assign\s+(.*?);", text, re.M))
    return instances, signature, assigns


def difference_kind(before, after):
    if before is None:
        return "only in the probe"
    if after is None:
        return "only in the reference"
    if connectivity(before) == connectivity(after):
        return "net names only"
    cells_before = connectivity(before)[0]
    cells_after = connectivity(after)[0]
    changed = sum((cells_before - cells_after).values()) + sum((cells_after - cells_before).values())
    return f"cells and nets ({changed} instances differ)" if changed else "same cells, other connections"


def changed_modules(patch, source):
    """Modules defined in the RTL files that the patch touches, read from the patched copy."""
    files = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), re.M)
    if not files:
        sys.exit(f"{patch}: no file in the diff")
    names = set()
    for name in files:
        path = Path(source) / name
        if not path.exists():
            sys.exit(f"{patch}: {path} is missing")
        names.update(SOURCE_MODULE.findall(path.read_text()))
    return names


def belongs(netlist_module, rtl_modules):
    # Variants by parameter value or by place keep the RTL name as a prefix.
    return any(netlist_module == name or netlist_module.startswith((name + "__", name + "$"))
               for name in rtl_modules)


def print_table(header, rows):
    """A simple table of text columns, as reStructuredText reads it."""
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Module by module comparison of probe netlists with a reference")
    parser.add_argument("--reference", required=True, help="netlist of the unchanged RTL")
    parser.add_argument("--probe", action="append", required=True,
                        help="NAME:PATCH:SOURCE:NETLIST, SOURCE being the patched copy of the RTL")
    parser.add_argument("--top", default="fpk_top", help="the top module, whose own glue is not a unit")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    reference = modules(args.reference)
    rows = []
    notes = []
    failed = False
    for probe in args.probe:
        name, patch, source, netlist = probe.split(":")
        changed = changed_modules(patch, source)
        candidate = modules(netlist)
        names = sorted(set(reference) | set(candidate))
        differing = [module for module in names if reference.get(module) != candidate.get(module)]
        # The top's own glue is built with the top and not as a unit, so it is
        # reported beside the verdict rather than in it.
        top = "same" if args.top not in differing else difference_kind(reference.get(args.top),
                                                                          candidate.get(args.top))
        outside = [module for module in differing if not belongs(module, changed) and module != args.top]
        untouched = sorted(module for module in changed
                           if not any(belongs(netlist_module, {module}) for netlist_module in differing))
        if outside:
            verdict = "FAIL, other modules differ"
        elif untouched:
            verdict = "FAIL, changed unit unchanged"
        else:
            verdict = "PASS"
        failed = failed or verdict != "PASS"
        rows.append((name, str(len(names)), str(len(differing)), top, verdict))
        notes.append(f"{name}: differing {', '.join(differing) or 'none'}")
        for module in outside:
            notes.append(f"{name}: {module} differs, {difference_kind(reference.get(module), candidate.get(module))}")
        for module in untouched:
            notes.append(f"{name}: {module} is changed by the patch and its netlist is not")

    if args.title:
        print(args.title)
    print_table(("probe", "modules compared", "modules differing", "top's own glue", "verdict"), rows)
    for note in notes:
        print(note)
    print(f"probe-check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
