#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# NETLIST
def read_modules(path):
    """Module name -> body text, for every module of the netlist."""
    text = open(path).read()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M)}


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


def instances(body, modules):
    """Instances of kept modules in a module body: (module, instance, {port: [nets, msb first]})."""
    found = []
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\n\s*\);", body, re.S | re.M):
        module, instance, connections = match.groups()
        if module not in modules:
            continue
        ports = {}
        for port in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", connections, re.S):
            ports[port.group(1)] = expand(port.group(2))
        found.append((module, instance, ports))
    return found


def port_widths(body, module):
    """Declared ports of a module, in order: (name, direction, msb, lsb)."""
    header = body[:body.find(";")]
    names = re.findall(r"\b(\w+)\b", header[header.find("(") + 1:])
    declared = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                           body, re.M):
        declared[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
    missing = [name for name in names if name not in declared]
    if missing:
        sys.exit(f"{module}: no declaration for ports {missing[:4]}")
    return [(name, *declared[name]) for name in names]


def width(msb, lsb):
    return 1 if msb is None else abs(msb - lsb) + 1


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def border_ends(modules, top):
    """Flat net name -> kept module ports on it, at every level of the hierarchy.
    A net keeps the name of the highest module that holds it, so a module's
    port bits are bound to their nets in the parent."""
    declared = {name: port_widths(body, name) for name, body in modules.items()}
    ends = {}

    def walk(module, path, binding):
        for child, instance, ports in instances(modules[module], modules):
            child_binding = {}
            for name, kind, msb, lsb in declared[child]:
                nets = ports.get(name, [])
                if not nets or any("'" in net for net in nets):
                    continue
                if len(nets) != width(msb, lsb):
                    sys.exit(f"{path}{instance}.{name}: {len(nets)} nets for {width(msb, lsb)} bits")
                for bit, net in zip(bit_names(name, msb, lsb), nets):
                    flat = binding.get(net, path + net)
                    child_binding[bit] = flat
                    ends.setdefault(flat, []).append((child, name, kind))
            walk(child, f"{path}{instance}/", child_binding)

    walk(top, "", {})
    return declared, ends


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


# BUDGETS
# Clock pairs whose times share one reference, the launching clock's edge.
SAME_EDGE = {("core_clk", "core_clk"), ("tx_clk", "tx_clk"), ("tx_clk", "pipe_tx_clk"), ("cfg_clk", "cfg_clk"),
             ("pclk", "pclk")}


def window(row, thin, keep_slack):
    """Arrival and latest arrival at a net (ns from the launching edge, which
    ideal clocks put at 0), and the share of the slack that the launching
    side takes. A side with no more logic cells than `thin` (a register and a
    mux) keeps only its own delay and leaves the rest of the period to the
    other side. Otherwise the slack is shared in proportion to the delay on
    each side."""
    arrival, required, slack = float(row["arrival_ps"]), float(row["required_ps"]), float(row["slack_ps"])
    path = required - slack
    if path <= 0:
        sys.exit(f"{row['net']}: path of {path} ps")
    kept = slack if keep_slack else 0.0
    latest = arrival + slack - kept
    share = arrival / path
    if int(row["cells_before"]) <= thin:
        arrival, share = float(row["own_before_ps"]), 0.0
    elif int(row["cells_after"]) <= thin:
        latest, share = required - float(row["own_after_ps"]) - kept, 1.0
    return arrival / 1000.0, latest / 1000.0, share, slack


def main():
    parser = argparse.ArgumentParser(description="Border budgets from the base layout's timing under ideal clocks")
    parser.add_argument("--borders", required=True, help="border file written by the border run's synthesis")
    parser.add_argument("--timing", required=True, help="timing of the unit nets (flow/border_timing.tcl)")
    parser.add_argument("--netlist", required=True, help="the border run's synthesized netlist")
    parser.add_argument("--run", required=True, help="commit of the border run")
    parser.add_argument("--thin", type=int, default=2,
                        help="logic cells on a side of a border (a mux) that keep only their own delay")
    parser.add_argument("--keep-slack", action="store_true",
                        help="leave each path's slack in the base layout to the layout, sharing none of it")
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
                windows[row["net"]] = window(row, args.thin, args.keep_slack)
    if not windows:
        sys.exit(f"{args.timing}: no timed border net")

    # KEPT MODULE PORTS ON EACH NET
    modules = read_modules(args.netlist)
    if "fpk_top" not in modules:
        sys.exit(f"{args.netlist}: no module fpk_top")
    declared, sides = border_ends(modules, "fpk_top")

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
    for net in windows:
        ends = [(module, port) for module, port, _ in sides.get(net, [])]
        if not ends:
            continue
        crossing[net] = ends
        for end in ends[1:]:
            parent[root(end)] = root(ends[0])

    # BORDER TIME OF EACH GROUP
    # The latest arrival and the earliest latest arrival of its nets bound the
    # group, and the border falls where the tightest net's path divides that
    # window: at an end of it where one side keeps only its own delay, else
    # with each side's share of the slack in proportion to its delay.
    groups = {}
    for net, ends in crossing.items():
        before, latest, share, slack = windows[net]
        group = groups.setdefault(root(ends[0]), {"arrival": before, "latest": latest, "share": share,
                                                  "slack": slack})
        group["arrival"] = max(group["arrival"], before)
        group["latest"] = min(group["latest"], latest)
        if slack < group["slack"]:
            group["slack"], group["share"] = slack, share
    narrow = [root_port for root_port, group in groups.items() if group["latest"] < group["arrival"]]
    thin = sum(1 for group in groups.values() if group["share"] in (0.0, 1.0))
    budget = {}
    for port in parent:
        group = groups[root(port)]
        budget[port] = group["arrival"] + (group["latest"] - group["arrival"]) * group["share"]
    if not budget:
        sys.exit("no border port is timed")

    # NEW PORT TIMES
    order, blocks = read_borders(args.borders)
    changed = 0
    with open(args.out, "w") as out:
        out.write(f"# Border budgets, generated by tools/border_budgets.py (make borders) from the routed\n"
                  f"# layout of commit {args.run} under ideal clocks: {rows} unit nets, {len(windows)} timed,\n"
                  f"# {len(budget)} unit ports budgeted. Times in ns from the clock edge.\n")
        for module in order:
            for fields in blocks[module]:
                if fields[0] == "port" and module in declared:
                    values = fields[1:]
                    position = 0
                    for name, kind, msb, lsb in declared[module]:
                        bits = width(msb, lsb)
                        if (module, name) in budget:
                            values[position:position + bits] = [f"{budget[(module, name)]:.6f}"] * bits
                            changed += 1
                        position += bits
                    if position != len(values):
                        sys.exit(f"{module}: {len(values)} port times for {position} port bits")
                    fields = ["port"] + values
                out.write(" ".join(fields) + "\n")
    print(f"{len(windows)} timed border nets, {changed} ports budgeted in {len(order)} modules, "
          f"{len(groups)} groups of joined ports, {thin} with a side that keeps only its own delay, "
          f"{len(narrow)} whose nets leave no common window"
          + "".join(f"\n  no common window: {module}.{port}" for module, port in sorted(narrow)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
