#!/usr/bin/env python3
"""Map of the cells that an ECO added to a routed layout."""

import argparse
import re
import sys

from congestion_map import lef_macro_sizes, section, write_png

SCALE = 4


def components(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = {}
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS"), re.M):
        if not master.startswith(("FILLER", "TAPCELL", "ECO_FILLER")):
            placed[name] = (master, int(x) / dbu, int(y) / dbu)
    return die, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAMs")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = lef_macro_sizes(args.lef)
    print("eco_map: reading %s" % args.start, flush=True)
    _, start = components(args.start)
    print("eco_map: reading %s" % args.final, flush=True)
    die, final = components(args.final)
    missing = set(start) - set(final)
    if missing:
        sys.exit("eco_map: %d cells of the start are gone, such as %s" % (len(missing), sorted(missing)[0]))
    added = {name: place for name, place in final.items() if name not in start}

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # 1.0 cells faint, SRAMs dark, added logic red, added flops blue
    for master, x, y in start.values():
        if master in sizes:
            paint(x, y, x + sizes[master][0], y + sizes[master][1], (90, 90, 90))
        else:
            paint(x, y, x, y, (215, 215, 215))
    for master, x, y in added.values():
        colour = (0, 60, 220) if master.startswith("SDF") else (220, 0, 0)
        paint(x - 0.5, y - 0.5, x + 1.5, y + 1.5, colour)
    write_png(args.png, width, height, pixels)
    flops = sum(1 for master, _, _ in added.values() if master.startswith("SDF"))
    print("eco_map: %d cells added, %d of them flops; wrote %s" % (len(added), flops, args.png))


if __name__ == "__main__":
    main()
