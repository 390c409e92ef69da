#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_changes import read_def  # noqa: E402

COLOURS = {
    'background': (255, 255, 255),
    'cell': (205, 205, 205),
    'macro': (150, 150, 150),
    'removed': (40, 90, 230),
    'added': (230, 30, 30),
    'flop': (120, 0, 0),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Picture of a change to a routed layout, new cells marked')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--scale', type=float, default=4.0, help='pixels per um')
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    before, _, _, _, units = read_def(arguments.before)
    after, _, _, _, _ = read_def(arguments.after)
    with open(arguments.after) as handle:
        die = re.search(r'DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)', handle.read(200000))
    width = int(int(die.group(3)) / units * arguments.scale) + 1
    height = int(int(die.group(4)) / units * arguments.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS['background']

    def draw(component, colour):
        master, x, y, orient = component
        if master not in sizes:
            sys.exit(f'no LEF size for {master}')
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        x0 = int(x / units * arguments.scale)
        y0 = int(y / units * arguments.scale)
        x1 = max(x0 + 1, int((x / units + w) * arguments.scale))
        y1 = max(y0 + 1, int((y / units + h) * arguments.scale))
        image[height - y1:height - y0, x0:x1] = COLOURS[colour]

    added = [name for name in after if name not in before and not name.startswith('FILLER_')]
    removed = [name for name in before if name not in after and not name.startswith('FILLER_')]
    for name, component in after.items():
        if name in before and not name.startswith(('FILLER_', 'TAP')):
            draw(component, 'macro' if component[0].startswith('fake') else 'cell')
    for name in removed:
        draw(before[name], 'removed')
    for name in added:
        draw(after[name], 'flop' if after[name][0].startswith('SDF') else 'added')
    write_png(arguments.output, image)
    print(f'{arguments.output}: {width} x {height} pixels, {len(added)} cells added (red, flops dark red), '
          f'{len(removed)} removed (blue)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
