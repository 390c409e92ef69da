"""Cells of each module in several synthesized netlists, and whether each
module's netlist text is the same as in the first."""
import re
import sys

MODULE = re.compile(r"^module (\S+)\(.*?^endmodule", re.S | re.M)
CELL = re.compile(r"^\s+(\w+_ASAP7_75t_\w+|fakeram\w+|fakeregfile\w+) ", re.M)


def modules(path):
    with open(path) as netlist:
        text = netlist.read()
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        sys.exit(f"no module in {path}")
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: module_cells.py NAME=NETLIST NAME=NETLIST ...")
    names, netlists = [], []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        names.append(name)
        netlists.append(modules(path))
    cells = [{module: len(CELL.findall(text)) for module, text in netlist.items()} for netlist in netlists]

    header = ["module"] + [f"cells:{name}" for name in names] + [f"same:{name}" for name in names[1:]]
    print("  ".join(header))
    base = netlists[0]
    for module in sorted(set().union(*netlists)):
        counts = [str(count[module]) if module in count else "-" for count in cells]
        same = []
        for netlist in netlists[1:]:
            if module not in netlist or module not in base:
                same.append("-")
            else:
                same.append("yes" if netlist[module] == base[module] else "no")
        print("  ".join([module] + counts + same))

    totals = [str(sum(count.values())) for count in cells]
    print("  ".join(["total"] + totals))


main()
