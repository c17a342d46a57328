#!/usr/bin/env python3
"""Pin placement of rru."""

import argparse
import json
import os
import re
import sys

# Routing tracks: offset and pitch across the layer's direction, um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.3
EDGE_MARGIN = 4.0
# Shares of the notch's edges that the reference stream takes, from the corner
REF_WEST_SHARE = float(os.environ.get("REF_WEST_SHARE", "0.6"))
REF_SOUTH_SHARE = float(os.environ.get("REF_SOUTH_SHARE", "1.0"))

# Interfaces in order along each edge (west edge bottom to top, south and
# the notch's lower edge west to east, the notch's west edge bottom to top).
# Each segment is a share of the edge's length. A pattern may carry a range
# of bits, which splits a bus over two edges.
REF_LOWER = (r"ref_tdata\[\d+\]", 0, 127)
REF_UPPER = (r"ref_tdata\[\d+\]", 128, 255)
EDGES = {
    "west": [
        ((0.0, 0.5), ["pix_tvalid", "pix_tready", "pix_tlast", r"pix_tuser\[\d+\]", r"pix_tdata\[\d+\]"]),
        ((0.5, 1.0), ["si_valid", "si_ready", r"si_data\[\d+\]"]),
    ],
    "south": [
        ((0.15, 0.42), ["ring_in_valid", r"ring_in_data\[\d+\]", "ring_out_valid", r"ring_out_data\[\d+\]"]),
        ((0.42, 0.52), ["ring_clk", "ring_rst_n", "core_clk", "core_rst_n", "test_mode", "scan_en",
                        r"scan_in\[\d+\]", r"scan_out\[\d+\]"]),
        ((0.52, 0.8), ["dec_valid", "dec_ready", r"dec_data\[\d+\]"]),
    ],
    "notch_west": [
        ((0.0, REF_WEST_SHARE), [REF_UPPER]),
        ((REF_WEST_SHARE + 0.05, 1.0), ["req_valid", "req_ready", r"req_data\[\d+\]"]),
    ],
    "notch_south": [
        ((0.0, REF_SOUTH_SHARE), ["ref_tvalid", "ref_tready", "ref_tlast", r"ref_tuser\[\d+\]", REF_LOWER]),
    ],
}


def matches(pattern, name):
    if isinstance(pattern, tuple):
        regex, low, high = pattern
        return re.fullmatch(regex, name) is not None and low <= bit(name) <= high
    return re.fullmatch(pattern, name) is not None


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def edge_span(edge, geometry):
    """Start and end along the edge, and the fixed coordinate."""
    _, _, width, height = geometry["die"]
    notch_x, notch_y = geometry["notch"][:2]
    if edge == "west":
        return 0.0 + EDGE_MARGIN, height - EDGE_MARGIN, 0.0
    if edge == "south":
        return 0.0 + EDGE_MARGIN, width - EDGE_MARGIN, 0.0
    if edge == "notch_west":
        return notch_y + EDGE_MARGIN, height - EDGE_MARGIN, notch_x
    return notch_x + EDGE_MARGIN, width - EDGE_MARGIN, notch_y


def place(ports, geometry):
    placed = {}
    left = set(ports)
    for edge, segments in EDGES.items():
        start, end, fixed = edge_span(edge, geometry)
        vertical = edge in ("west", "notch_west")
        layers = ("M4", "M6") if vertical else ("M5", "M7")
        for (low, high), patterns in segments:
            names = []
            for pattern in patterns:
                matched = sorted((p for p in left if matches(pattern, p)), key=bit)
                names += matched
                left -= set(matched)
            if not names:
                continue
            a = start + low * (end - start)
            b = start + high * (end - start)
            step = (b - a) / len(names)
            for index, name in enumerate(names):
                layer = layers[index % 2]
                along = snap(a + (index + 0.5) * step, layer)
                # Pins on the notch's edges reach into the L, away from the notch.
                if vertical:
                    x = fixed + PIN_LENGTH / 2 if edge == "west" else fixed - PIN_LENGTH / 2
                    placed[name] = (edge, layer, round(x, 3), along, PIN_LENGTH, WIDTH[layer])
                else:
                    y = fixed + PIN_LENGTH / 2 if edge == "south" else fixed - PIN_LENGTH / 2
                    placed[name] = (edge, layer, along, round(y, 3), WIDTH[layer], PIN_LENGTH)
    return placed, sorted(left)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, help="one port name a line")
    parser.add_argument("--geometry", required=True, help="geometry.json of the floorplan")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.geometry) as handle:
        geometry = json.load(handle)
    with open(args.ports) as handle:
        ports = [line.strip() for line in handle if line.strip()]

    placed, unplaced = place(ports, geometry)
    if unplaced:
        sys.exit("pins.py: no edge for %d ports: %s" % (len(unplaced), " ".join(unplaced[:10])))

    seen = set()
    for name, (edge, layer, x, y, _, _) in placed.items():
        key = (layer, x, y)
        if key in seen:
            sys.exit("pins.py: two pins share %s at (%.3f %.3f)" % key)
        seen.add(key)

    with open(args.tcl, "w") as out:
        for name, (edge, layer, x, y, w, h) in sorted(placed.items()):
            out.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}\n"
                      % (name, layer, x, y, w, h))
    counts = {}
    for edge, *_ in placed.values():
        counts[edge] = counts.get(edge, 0) + 1
    print("pins: " + ", ".join("%s %d" % item for item in sorted(counts.items())))


if __name__ == "__main__":
    main()
