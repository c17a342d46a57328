#!/usr/bin/env python3
"""Congestion map of a globally routed rru."""

import argparse
import math
import re
import struct
import sys
import zlib

UM_PER_PIXEL = 0.4
DENSITY_BIN_UM = 4.0
CORNER_WINDOW_UM = 30.0


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        sys.exit("congestion_map.py: no %s section" % name)
    return text[start:end]


def read_def(path, lef_sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = []
    macros = []
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS"), re.M):
        x, y = int(x) / dbu, int(y) / dbu
        if master in lef_sizes:
            width, height = lef_sizes[master]
            macros.append((name, x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "TAPCELL")):
            cells.append((x, y))
    pins = []
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pins.append((name, int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    notch = None
    for layer, *box in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                  section(text, "BLOCKAGES")):
        if layer == "M1":
            notch = [int(v) / dbu for v in box]
    if not macros:
        sys.exit("congestion_map.py: no SRAM of the LEF files is placed in %s" % path)
    if notch is None:
        sys.exit("congestion_map.py: no obstruction marks the notch in %s" % path)
    return die, notch, cells, macros, pins


def lef_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    edges = []
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read(), re.S):
        edges.append((int(capacity), int(usage), float(x0), float(y0), float(x1), float(y1)))
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed stage")
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF files")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--png", required=True)
    parser.add_argument("--highlight", default=r"ref_.*", help="pins drawn in green")
    parser.add_argument("--adjustments", default="", help="the router's layer adjustments, LAYER VALUE ...")
    args = parser.parse_args()

    print("congestion_map: reading %s" % args.def_path)
    die, notch, cells, macros, pins = read_def(args.def_path, lef_macro_sizes(args.lef))
    edges = read_congestion(args.congestion)
    width = int(die[2] / UM_PER_PIXEL) + 1
    height = int(die[3] / UM_PER_PIXEL) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 / UM_PER_PIXEL)), min(height, int(y1 / UM_PER_PIXEL) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 / UM_PER_PIXEL)), min(width, int(x1 / UM_PER_PIXEL) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    # Shade the cell density in grey
    columns = int(die[2] / DENSITY_BIN_UM) + 1
    counts = [0] * (columns * (int(die[3] / DENSITY_BIN_UM) + 1))
    for x, y in cells:
        counts[int(y / DENSITY_BIN_UM) * columns + int(x / DENSITY_BIN_UM)] += 1
    peak = max(counts) or 1
    for index, count in enumerate(counts):
        if count:
            shade = 235 - int(135 * count / peak)
            bx, by = index % columns, index // columns
            paint(bx * DENSITY_BIN_UM, by * DENSITY_BIN_UM, (bx + 1) * DENSITY_BIN_UM, (by + 1) * DENSITY_BIN_UM,
                  (shade, shade, shade))

    # Draw the notch, the SRAMs and the highlighted pins
    paint(*notch, (60, 60, 60))
    for _, x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y1, (170, 190, 230))
    for name, x, y in pins:
        if re.fullmatch(args.highlight, name):
            paint(x - 0.4, y - 0.4, x + 0.4, y + 0.4, (0, 160, 0))

    # Mark the congested gcell edges, red where over their tracks. The report's
    # capacity is after the adjustments, rounded down, as in the routing stage.
    values = args.adjustments.split()[1::2]
    reserve = min([1.0 - float(v) for v in values] + [1.0])
    corner = [0, 0]
    overflow = 0
    for capacity, usage, x0, y0, x1, y1 in edges:
        over = usage > math.ceil((capacity + 1) / reserve) - 1
        overflow += over
        paint(x0, y0, x1, y1, (220, 0, 0) if over else (255, 150, 0))
        if abs(x0 - notch[0]) < CORNER_WINDOW_UM and abs(y0 - notch[1]) < CORNER_WINDOW_UM:
            corner[0] += 1
            corner[1] += over
    write_png(args.png, width, height, pixels)
    print("congestion_map: %d gcell edges into the adjustments' reserve, %d over their tracks; %d and %d within "
          "%.0f um of the inner corner (%.2f %.2f)" % (len(edges), overflow, corner[0], corner[1],
                                                      CORNER_WINDOW_UM, notch[0], notch[1]))
    print("congestion_map: wrote %s" % args.png)


if __name__ == "__main__":
    main()
