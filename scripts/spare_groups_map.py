#!/usr/bin/env python3
"""Map of the spare groups over a placed or routed layout."""

import argparse
import re
import sys

from eco_map import components
from congestion_map import lef_macro_sizes, write_png

SCALE = 4
COLOURS = {
    "core": (0, 150, 60),
    "answer": (220, 0, 0),
    "decision": (230, 130, 0),
    "ring": (0, 60, 220),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAMs")
    parser.add_argument("--reach", type=float, default=25.0, help="reach drawn round each group (um)")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = lef_macro_sizes(args.lef)
    print("spare_groups_map: reading %s" % args.def_file, flush=True)
    die, placed = components(args.def_file)

    # group the spares by name: spare_KIND_NN_ROLE
    groups = {}
    for name, (master, x, y) in placed.items():
        match = re.match(r"spare_([a-z]+)_(\d+)_", name)
        if match:
            groups.setdefault((match.group(1), match.group(2)), []).append((x, y))
    if not groups:
        sys.exit("spare_groups_map: no spare groups in %s" % args.def_file)
    unknown = sorted({kind for kind, _ in groups} - set(COLOURS))
    if unknown:
        sys.exit("spare_groups_map: unknown group kinds %s" % ", ".join(unknown))

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # cells faint, SRAMs dark
    for name, (master, x, y) in placed.items():
        if master in sizes:
            paint(x, y, x + sizes[master][0], y + sizes[master][1], (90, 90, 90))
        elif not name.startswith("spare_"):
            paint(x, y, x, y, (220, 220, 220))

    # each group's reach as a diamond outline, then the group itself
    for (kind, number), cells in sorted(groups.items()):
        centre_x = sum(x for x, _ in cells) / len(cells)
        centre_y = sum(y for _, y in cells) / len(cells)
        light = tuple(255 - (255 - c) // 3 for c in COLOURS[kind])
        steps = int(args.reach * SCALE)
        for step in range(steps + 1):
            dx = args.reach * step / steps
            dy = args.reach - dx
            for sx, sy in ((dx, dy), (-dx, dy), (dx, -dy), (-dx, -dy)):
                paint(centre_x + sx, centre_y + sy, centre_x + sx, centre_y + sy, light)
    for (kind, number), cells in sorted(groups.items()):
        for x, y in cells:
            paint(x - 0.6, y - 0.6, x + 1.6, y + 1.6, COLOURS[kind])
    write_png(args.png, width, height, pixels)

    counts = {}
    for kind, _ in groups:
        counts[kind] = counts.get(kind, 0) + 1
    print("spare_groups_map: %s groups; wrote %s" % (", ".join("%d %s" % (n, k) for k, n in sorted(counts.items())), args.png))


if __name__ == "__main__":
    main()
