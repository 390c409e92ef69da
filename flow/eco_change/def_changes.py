#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')


def read_def(path):
    """Components with master and place, wire length per layer, and each net's
    pins and wiring text."""
    components = {}
    wire = defaultdict(float)
    net_pins = {}
    net_routing = {}
    units = None
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'COMPONENTS':
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == 'NETS':
                statement.append(line)
                if line.rstrip().endswith(';'):
                    text = ' '.join(statement)
                    statement = []
                    head = re.match(r'\s*-\s+(\S+)', text)
                    if not head:
                        continue
                    net = head.group(1)
                    first_option = text.find('+ ')
                    connections = text[head.end():first_option if first_option >= 0 else len(text)]
                    net_pins[net] = tuple(sorted(CONNECTION.findall(connections)))
                    routed = re.search(r'\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b', text)
                    net_routing[net] = ' '.join(text[routed.start():].split()) if routed else ''
                    for segment in re.split(r'\b(?=ROUTED|NEW)\b', text):
                        found = re.match(r'(?:ROUTED|NEW)\s+(\S+)', segment)
                        if not found:
                            continue
                        layer = found.group(1)
                        points = POINT.findall(segment)
                        last = None
                        length = 0
                        for x, y in points:
                            if last is None:
                                last = (int(x), int(y))
                                continue
                            nx = last[0] if x == '*' else int(x)
                            ny = last[1] if y == '*' else int(y)
                            length += abs(nx - last[0]) + abs(ny - last[1])
                            last = (nx, ny)
                        wire[layer] += length
    if units is None:
        sys.exit(f'{path}: no UNITS line')
    return components, wire, net_pins, net_routing, units


def main():
    parser = argparse.ArgumentParser(description='Cells and wire that a change made to a routed DEF')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--cells', help='file for the names of the added cells, one a line')
    arguments = parser.parse_args()

    before, wire_before, pins_before, routing_before, units = read_def(arguments.before)
    after, wire_after, pins_after, routing_after, units_after = read_def(arguments.after)
    if units != units_after:
        sys.exit('the two DEFs have different units')

    def fill(name):
        return name.startswith('FILLER_')

    added = sorted(name for name in after if name not in before and not fill(name))
    removed = sorted(name for name in before if name not in after and not fill(name))
    moved = sorted(name for name in before if name in after and not fill(name)
                   and before[name][1:] != after[name][1:])
    resized = sorted(name for name in before if name in after and not fill(name)
                     and before[name][0] != after[name][0])
    # A net counts as rerouted when it is new, removed, or its wiring text
    # differs; the nets of both DEFs are split by whether their pins changed.
    new_nets = [net for net in pins_after if net not in pins_before]
    removed_nets = [net for net in pins_before if net not in pins_after]
    kept = [net for net in pins_after if net in pins_before]
    repinned = {net for net in kept if pins_after[net] != pins_before[net]}
    rewired = {net for net in kept if routing_after[net] != routing_before[net]}
    repinned_rewired = repinned & rewired
    neighbours = rewired - repinned
    print(f'cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}')
    print(f'nets rerouted {len(new_nets) + len(removed_nets) + len(rewired)}: new {len(new_nets)}, '
          f'removed {len(removed_nets)}, pins changed {len(repinned)} (wiring changed {len(repinned_rewired)}), '
          f'pins unchanged but wiring changed {len(neighbours)}')
    print(f'{"layer":6} {"before um":>12} {"after um":>12} {"added um":>10}')
    for layer in sorted(set(wire_before) | set(wire_after)):
        first = wire_before[layer] / units
        second = wire_after[layer] / units
        print(f'{layer:6} {first:12.1f} {second:12.1f} {second - first:10.1f}')
    for label, names in (('moved', moved), ('resized', resized)):
        for name in names:
            print(f'{label} {name}')
    if arguments.cells:
        with open(arguments.cells, 'w') as handle:
            handle.write(''.join(f'{name}\n' for name in added))
    return 0


if __name__ == '__main__':
    sys.exit(main())
