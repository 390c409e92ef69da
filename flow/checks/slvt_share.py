#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def flavor(master):
    match = re.search(r"_ASAP7_75t_(SRAM|SL|L|R)$", master)
    return FLAVORS[match.group(1)] if match else None


# VERILOG
# Escaped names can hold any character, a semicolon too, so they are replaced
# before the text is split into statements.
def verilog_masters(path, top):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", "ESCAPED", text)

    modules = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = Counter()
        for statement in body.split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS:
                continue
            instances[words[0]] += 1
        modules[name] = instances
    if not modules:
        sys.exit(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"{path}: top is one of {tops}, give --top")
        top = tops[0]
    if top not in modules:
        sys.exit(f"{path}: no module {top}")

    masters = Counter()

    def expand(module, times):
        for master, count in modules[module].items():
            if master in modules:
                expand(master, times * count)
            else:
                masters[master] += times * count

    expand(top, 1)
    return masters


# DEF
def def_masters(path):
    masters = Counter()
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[2]] += 1
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist, by default the one that nothing instantiates")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent (default 25)")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = verilog_masters(args.design, args.top)
    except OSError as error:
        sys.exit(str(error))

    # COUNT BY THRESHOLD VOLTAGE
    # Taps, fill and decap carry no logic and macros have no threshold voltage, so
    # neither counts among the cells. Leaving them out can only raise the share.
    counts = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            counts["physical"] += count
        else:
            counts[flavor(master) or "macro or other"] += count
    cells = sum(counts[name] for name in FLAVORS.values())
    if cells == 0:
        sys.exit(f"{args.design}: no standard cell found")
    share = 100.0 * counts["SLVT"] / cells

    print(f"{'design':<16} {args.design}")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{name:<16} {counts[name]:>8} {100.0 * counts[name] / cells:6.1f}%")
    print(f"{'cells':<16} {cells:>8}")
    print(f"{'not counted':<16} {counts['macro or other']:>8} macros or other, {counts['physical']} taps, fill and decap")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share {share:.1f}%, limit {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
