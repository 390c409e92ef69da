import argparse
import re
import sys


def layer_order(tech_lef):
    order = []
    for line in open(tech_lef):
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match and match.group(1) not in order:
            order.append(match.group(1))
    return order


def read_macro(lef, problems):
    pins = {}
    obstructions = []
    pin = None
    use = None
    shapes = None
    layer = None
    in_obs = False
    in_macro = False
    for number, raw in enumerate(open(lef), 1):
        line = raw.split("#")[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = True
        elif not in_macro:
            continue
        elif keyword == "PIN":
            pin, use, shapes, layer = words[1], None, [], None
        elif keyword == "USE" and pin is not None:
            use = words[1]
        elif keyword == "OBS":
            in_obs, layer = True, None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                box = ()
            if len(box) != 4 or layer is None:
                problems.append(f"line {number}: unparsed shape '{line}'")
                continue
            if in_obs:
                obstructions.append((layer, box))
            elif pin is not None:
                shapes.append((layer, box))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            problems.append(f"line {number}: unparsed shape '{line}'")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pins[pin] = (use, shapes)
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and len(words) > 1 and pin is None and not in_obs:
            in_macro = False
    return pins, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    order = layer_order(args.tech)
    if args.layer not in order:
        sys.exit(f"abstract check: FAIL, no layer {args.layer} in {args.tech}")
    top = order.index(args.layer)
    problems = []
    pins, obstructions = read_macro(args.lef, problems)

    # SUPPLY PINS
    supplies = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    uses = {pins[name][0] for name in supplies}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            problems.append(f"no {use} pin")
    blocked = [box for layer, box in obstructions if layer == args.layer]
    for name, shapes in sorted(supplies.items()):
        on_top = [box for layer, box in shapes if layer == args.layer]
        covered = [box for box in on_top if any(overlaps(box, obstruction) for obstruction in blocked)]
        open_shapes = len(on_top) - len(covered)
        if not on_top:
            layers = sorted({layer for layer, box in shapes})
            problems.append(f"{name} has no shape on {args.layer} (only {', '.join(layers) or 'none'})")
        elif covered:
            problems.append(f"{name}: {len(covered)} of {len(on_top)} {args.layer} shapes covered by an obstruction")
        print(f"abstract check: {name} {open_shapes} open shapes on {args.layer}")

    # NOTHING ABOVE THE TOP LAYER
    above = set()
    for layer, box in obstructions + [item for shapes in pins.values() for item in shapes[1]]:
        if layer not in order:
            problems.append(f"layer {layer} not in the technology")
        elif order.index(layer) > top:
            above.add(layer)
    if above:
        problems.append(f"block shapes above {args.layer} on {', '.join(sorted(above))}")

    if problems:
        for problem in problems:
            print(f"abstract check: {problem}")
        print("abstract check: FAIL")
        sys.exit(1)
    print(f"abstract check: PASS, {len(supplies)} supply pins open on {args.layer}, nothing above it")


if __name__ == "__main__":
    main()
