#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# NETLIST
def read_module(path, name):
    text = open(path).read()
    start = text.find(f"module {name}(")
    if start < 0:
        start = text.find(f"module {name} (")
    if start < 0:
        sys.exit(f"{path}: no module {name}")
    return text[start:text.find("endmodule", start)]


def expand(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part))
        return bits
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def instances(top):
    """Kept units of the top: instance -> (module, {port: [nets, msb first]})."""
    found = {}
    for match in re.finditer(r"^\s*(fpk_\S+)\s+(\S+)\s*\((.*?)\n\s*\);", top, re.S | re.M):
        module, instance, body = match.groups()
        ports = {}
        for port in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", body, re.S):
            ports[port.group(1)] = expand(port.group(2))
        found[instance] = (module, ports)
    return found


# BORDER FILE
def read_borders(path):
    """Module blocks of the border file, each a list of [keyword, fields]."""
    blocks, order, module = {}, [], None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "module":
            module = fields[1]
            order.append(module)
            blocks[module] = []
        if module is None:
            sys.exit(f"{path}: '{fields[0]}' before the first module")
        blocks[module].append(fields)
    return order, blocks


def port_widths(source, module):
    """Declared ports of a module in the synthesized netlist, in order, with widths."""
    body = read_module(source, module)
    header = body[:body.find(";")]
    names = re.findall(r"\b(\w+)\b", header[header.find("(") + 1:])
    widths = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                           body, re.M):
        widths[name] = (kind, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    missing = [name for name in names if name not in widths]
    if missing:
        sys.exit(f"{module}: no declaration for ports {missing[:4]}")
    return [(name, *widths[name]) for name in names]


# BUDGETS
# Clock pairs whose times share one reference, the launching clock's edge.
SAME_EDGE = {("core_clk", "core_clk"), ("tx_clk", "tx_clk"), ("tx_clk", "pipe_tx_clk"), ("cfg_clk", "cfg_clk"),
             ("pclk", "pclk")}


def window(row):
    """Arrival and latest arrival at a net (ns from the launching edge), and the
    share of its worst path that lies before it."""
    launch, arrival = float(row["launch_ps"]), float(row["arrival_ps"])
    required, slack = float(row["required_ps"]), float(row["slack_ps"])
    path = required - slack - launch
    if path <= 0:
        sys.exit(f"{row['net']}: path of {path} ps")
    before = arrival - launch
    return before / 1000.0, (before + slack) / 1000.0, before / path, slack


def main():
    parser = argparse.ArgumentParser(description="Border budgets from the border run's placed timing")
    parser.add_argument("--borders", required=True, help="border file written by the border run's synthesis")
    parser.add_argument("--timing", required=True, help="timing of the border nets at placement")
    parser.add_argument("--netlist", required=True, help="the border run's synthesized netlist")
    parser.add_argument("--run", required=True, help="commit of the border run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # TIMED BORDER NETS
    windows = {}
    rows = 0
    with open(args.timing) as timing:
        for row in csv.DictReader(timing):
            rows += 1
            # A macro's output starts its own path, so its arrival holds no
            # launch edge; synthesis keeps its own time there.
            if not row["slack_ps"] or not row["arrival_ps"] or float(row["arrival_ps"]) - float(row["launch_ps"]) < 0.5:
                continue
            if (row["launch_clock"], row["capture_clock"]) in SAME_EDGE:
                windows[row["net"]] = window(row)
    if not windows:
        sys.exit(f"{args.timing}: no timed border net")

    # DRIVERS AND RECEIVERS OF EACH NET
    top = read_module(args.netlist, "fpk_top")
    units = instances(top)
    modules = {module for module, _ in units.values()}
    declared = {module: port_widths(args.netlist, module) for module in modules}
    sides = {}
    for instance, (module, ports) in units.items():
        for name, kind, width in declared[module]:
            nets = ports.get(name, [])
            if any("'" in net for net in nets):
                continue
            if nets and len(nets) != width:
                sys.exit(f"{instance}.{name}: {len(nets)} nets for {width} bits")
            for net in nets:
                sides.setdefault(net, []).append((module, name))

    # PORTS THAT SHARE A BUDGET
    # Each module is built once for all its places, and each port carries one
    # time for all its bits, so ports joined by a border net, directly or
    # through other ports, take one border time.
    parent = {}

    def root(port):
        while parent.setdefault(port, port) != port:
            port = parent[port]
        return port

    crossing = {}
    for net, timing in windows.items():
        ends = sides.get(net, [])
        if len(ends) < 2:
            continue
        crossing[net] = ends
        for end in ends[1:]:
            parent[root(end)] = root(ends[0])

    # BORDER TIME OF EACH GROUP
    # The latest arrival and the earliest latest arrival of its nets bound the
    # group, and the border falls where the tightest net's path divides that
    # window: each side keeps its share of the slack in proportion to its delay.
    groups = {}
    for net, ends in crossing.items():
        before, latest, share, slack = windows[net]
        group = groups.setdefault(root(ends[0]), {"arrival": before, "latest": latest, "share": share,
                                                  "slack": slack})
        group["arrival"] = max(group["arrival"], before)
        group["latest"] = min(group["latest"], latest)
        if slack < group["slack"]:
            group["slack"], group["share"] = slack, share
    budget = {}
    for port in parent:
        group = groups[root(port)]
        budget[port] = group["arrival"] + (group["latest"] - group["arrival"]) * group["share"]
    if not budget:
        sys.exit("no border port is timed")
    times = windows

    # NEW PORT TIMES
    order, blocks = read_borders(args.borders)
    changed = 0
    with open(args.out, "w") as out:
        out.write(f"# Border budgets, generated by tools/border_budgets.py (make borders) from the border\n"
                  f"# run of commit {args.run}: {rows} border nets at placement, {len(times)} timed,\n"
                  f"# {len(budget)} unit ports budgeted. Times in ns from the clock edge.\n")
        for module in order:
            for fields in blocks[module]:
                if fields[0] == "port" and module in declared:
                    values = fields[1:]
                    position = 0
                    for name, kind, width in declared[module]:
                        if (module, name) in budget:
                            values[position:position + width] = [f"{budget[(module, name)]:.6f}"] * width
                            changed += 1
                        position += width
                    if position != len(values):
                        sys.exit(f"{module}: {len(values)} port times for {position} port bits")
                    fields = ["port"] + values
                out.write(" ".join(fields) + "\n")
    print(f"{len(times)} timed border nets, {changed} ports budgeted in {len(order)} modules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
