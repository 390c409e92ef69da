#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("west", "north", "east", "south")
LANE_BUS = "pipe_tx_data"
LANE_WIDTH = 64


def fail(message):
    sys.exit(f"pin table: {message}")


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ROUTED DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    box = [int(value) / dbu for value in die.groups()]

    records = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(records) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(records)}")
    pins = []
    supplies = {}
    for record in records:
        name = record.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        use = re.search(r"\+ USE (\w+)", record)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not direction or not use or not shapes or not place:
            fail(f"pin {name} has no direction, use, layer or placement")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, expected N")
        x = int(place.group(1)) / dbu
        y = int(place.group(2)) / dbu
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = [(layer, y + int(y0) / dbu, y + int(y1) / dbu, x + int(x0) / dbu, x + int(x1) / dbu)
                              for layer, x0, y0, x1, y1 in shapes]
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        width = (int(x1) - int(x0)) / dbu
        height = (int(y1) - int(y0)) / dbu
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer,
                     "x": x, "y": y, "size": (width, height)})
    return box, pins, supplies


def edge_of(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"pin {pin['name']} lies {distances[edge]:.3f} um inside the die")
    return edge


# INTERFACE PORT TABLE
def read_interface(path):
    text = Path(path).read_text()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        fail(f"{path} has no Ports section")
    rows = re.split(r"^   \* - ", section.group(1), flags=re.M)[1:]
    ports = {}
    for row in rows[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"^     - ?", row, flags=re.M)]
        if len(cells) != 5:
            fail(f"{path}: port row with {len(cells)} cells: {cells[0]}")
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [part.strip() for part in cells[1].split(",")]
        widths = [int(part) for part in cells[2].split(",")]
        if not names or len(widths) != len(names) or len(directions) not in (1, len(names)):
            fail(f"{path}: cannot read the port row {cells[0]}")
        for index, name in enumerate(names):
            direction = directions[index if len(directions) > 1 else 0]
            ports[name] = {"direction": {"in": "input", "out": "output"}[direction],
                           "width": widths[index], "clock": cells[3]}
    return ports


# PIN ORDER
def read_order(path):
    order = {edge: [] for edge in EDGES}
    for line in Path(path).read_text().splitlines():
        if re.match(r"^\s*(#|$)", line):
            continue
        edge, *ports = line.split()
        for port in ports:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                order[edge] += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            else:
                order[edge].append(port)
    return order


# BUDGETS
def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    merged = dict(config)
    if "include" in config:
        limits = tomllib.loads(Path(config["include"]).read_text())
        merged["timing"] = dict(limits.get("timing", {}))
        merged["timing"]["port"] = limits["timing"].get("port", []) + config.get("timing", {}).get("port", [])
        merged["timing"]["clock"] = limits["timing"].get("clock", [])
    return merged


def case_analysis(sdc):
    held = {}
    folder = sdc.parent
    for line in sdc.read_text().splitlines():
        source = re.match(r"^source \$constraints/(\S+)", line)
        if source:
            held.update(case_analysis(folder / source.group(1)))
        case = re.match(r"^set_case_analysis (\d) \[get_ports (\w+)\]", line)
        if case:
            held[case.group(2)] = case.group(1)
    return held


def clock_period(config, clock, mode):
    for entry in config["timing"]["clock"]:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if clock in names and mode in entry.get("modes", [mode]):
            return entry["period_ns"]
    fail(f"no period for {clock} in {mode}")


def budget(config, held, port, base, mode):
    if base in held[mode]:
        return f"held at {held[mode][base]}"
    if port["clock"] == "":
        return "clock"

    # With scan_mode at 0 a reset goes through its synchronizer, bounded like a
    # crossing. With scan_mode at 1 the synchronizer is bypassed, and the reset is
    # an ordinary tester input.
    if port["clock"] == "async" and held[mode].get("scan_mode") == "0":
        return f"async, max {config['timing']['max_delay_ns'] * 1000:.0f}"

    key = "input" if port["direction"] == "input" else "output"
    found = []
    for entry in config["timing"]["port"]:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not fnmatch.fnmatchcase(base, entry["name"]):
            continue
        for unit in ("ns", "pct"):
            if f"{key}_{unit}" in entry:
                found.append((unit, entry[f"{key}_{unit}"]))
    if len(found) > 1:
        fail(f"{len(found)} budgets for {base} in {mode}")
    if not found:
        if port["clock"] == "async":
            return f"async, max {config['timing']['max_delay_ns'] * 1000:.0f}"
        fail(f"no budget for {base} in {mode}")
    unit, (low, high) = found[0]
    if unit == "pct":
        period = clock_period(config, port["clock"], mode)
        low, high = low * period / 100, high * period / 100
    text = f"{high * 1000:.0f}"
    return text if low == 0 else f"{low * 1000:.0f} to {text}"


# GROUPS
def pin_groups(pins, vertical):
    groups = []
    for pin in pins:
        base, bit = split_name(pin["name"])
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["bits"][-1] is not None
                and abs(bit - last["bits"][-1]) == 1 and pin["layer"] == last["layer"]
                and pin["direction"] == last["direction"]
                and (base != LANE_BUS or bit // LANE_WIDTH == last["bits"][0] // LANE_WIDTH)):
            last["bits"].append(bit)
            last["places"].append(pin["y"] if vertical else pin["x"])
            continue
        groups.append({"base": base, "bits": [bit], "layer": pin["layer"], "direction": pin["direction"],
                       "places": [pin["y"] if vertical else pin["x"]]})
    return groups


def group_label(group):
    if group["bits"][0] is None:
        return f"``{group['base']}``"
    first, last = group["bits"][0], group["bits"][-1]
    label = f"``{group['base']}[{first}]``" if first == last else f"``{group['base']}[{first}:{last}]``"
    if group["base"] == LANE_BUS:
        label += f", lane {first // LANE_WIDTH}"
    return label


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--order", default="flow/pin_order.cfg")
    parser.add_argument("--config", default="signoff/fpk_top.toml")
    parser.add_argument("--target", default="make pin-table")
    args = parser.parse_args()

    box, pins, supplies = read_def(args.def_file)
    interface = read_interface(args.interface)
    order = read_order(args.order)
    config = read_config(args.config)
    modes = [mode["name"] for mode in config["mode"]]
    held = {mode["name"]: {} for mode in config["mode"]}
    for mode in config["mode"]:
        for sdc in mode["sdc"]:
            held[mode["name"]].update(case_analysis(Path(sdc)))

    # PORTS AGAINST THE INTERFACE
    counts = {}
    for pin in pins:
        base, bit = split_name(pin["name"])
        if base not in interface:
            fail(f"pin {pin['name']} is not a port of the interface specification")
        if pin["direction"] != interface[base]["direction"]:
            fail(f"pin {pin['name']} is an {pin['direction']}, the interface specification has an "
                 f"{interface[base]['direction']}")
        counts[base] = counts.get(base, 0) + 1
    for base, port in interface.items():
        if counts.get(base, 0) != port["width"]:
            fail(f"{base} has {counts.get(base, 0)} pins, the interface specification gives {port['width']}")

    # EDGES IN PHYSICAL ORDER
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        edges[edge_of(pin, box)].append(pin)
    for edge in EDGES:
        vertical = edge in ("west", "east")
        edges[edge].sort(key=lambda pin: pin["y"] if vertical else pin["x"])
        placed = [pin["name"] for pin in edges[edge]]
        if placed != order[edge]:
            first = next((i for i, (a, b) in enumerate(zip(placed, order[edge])) if a != b),
                         min(len(placed), len(order[edge])))
            fail(f"{edge} edge departs from the pin order at position {first}")

    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:16]
    shapes = set()
    for edge in EDGES:
        for pin in edges[edge]:
            width, height = pin["size"]
            shapes.add((height, width) if edge in ("west", "east") else (width, height))
    shape_text = " or ".join(f"{along:.3f} um along the edge and {depth:.3f} um deep" for along, depth in sorted(shapes))
    out = [
        f".. Generated by ``{args.target}`` (flow/pin_table.py) from the routed DEF. Do not edit.",
        f".. DEF {args.def_file}, sha256 {digest}",
        "",
        f"The die is {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um "
        f"({(box[2] - box[0]) * (box[3] - box[1]):,.1f} um2) and has {len(pins)} signal pins,",
        f"each {shape_text}, at the die boundary.",
        "Pins are listed from the south on the west and east edges and from the west on the",
        "north and south edges. Positions are pin centres. Budgets are the external delay in ps.",
        "Every minimum budget is 0 unless a range is shown.",
        "",
    ]
    for edge in EDGES:
        vertical = edge in ("west", "east")
        groups = pin_groups(edges[edge], vertical)
        rows = []
        for group in groups:
            port = interface[group["base"]]
            functional = [budget(config, held, port, group["base"], mode) for mode in modes if mode != "scan_shift"]
            if len(set(functional)) == 1:
                functional_text = functional[0]
            else:
                functional_text = ", ".join(f"{text} ({mode})" for text, mode in
                                            zip(functional, [m for m in modes if m != "scan_shift"]))
            places = group["places"]
            pitch = "--"
            if len(places) > 1:
                steps = [b - a for a, b in zip(places, places[1:])]
                low, high = min(steps), max(steps)
                pitch = f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"
            span = f"{places[0]:.3f}" if len(places) == 1 else f"{places[0]:.3f} to {places[-1]:.3f}"
            rows.append([group_label(group), str(len(places)), group["layer"],
                         {"input": "in", "output": "out"}[group["direction"]],
                         port["clock"] or "--", functional_text,
                         budget(config, held, port, group["base"], "scan_shift"), span, pitch])
        axis = "y" if vertical else "x"
        title = f"{edge.capitalize()} edge, {len(edges[edge])} pins"
        out += [title, "~" * len(title), ""]
        out += table(["Pins", "Count", "Layer", "Dir", "Clock", "Budget, functional", "Budget, scan_shift",
                      f"{axis} (um)", "Pitch (um)"], rows)

    out += ["Supply pins", "~~~~~~~~~~~", ""]
    rows = []
    for name, shapes in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in shapes})
        upright = all(shape[4] - shape[3] < shape[2] - shape[1] for shape in shapes)
        across = [(shape[3], shape[4]) if upright else (shape[1], shape[2]) for shape in shapes]
        along = [(shape[1], shape[2]) if upright else (shape[3], shape[4]) for shape in shapes]
        centres = sorted((a + b) / 2 for a, b in across)
        widths = sorted({round(b - a, 3) for a, b in across})
        spans = sorted({(round(a, 3), round(b, 3)) for a, b in along})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([name, str(len(shapes)), ", ".join(layers), "north-south" if upright else "east-west",
                     ", ".join(f"{w:.3f}" for w in widths),
                     f"{'x' if upright else 'y'} {centres[0]:.3f} to {centres[-1]:.3f}",
                     ", ".join(f"{s:.3f}" for s in steps),
                     ", ".join(f"{'y' if upright else 'x'} {a:.3f} to {b:.3f}" for a, b in spans)])
    out += table(["Net", "Straps", "Layer", "Direction", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"],
                 rows)
    sys.stdout.write("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
