#!/usr/bin/env python3
"""L-shaped outline of rru."""

import argparse
import json
import math
import sys

ROW_PITCH = 0.27
SITE_WIDTH = 0.054
# Common grid of rows and M4 tracks (y), and of sites and M5 tracks (x).
Y_GRID = 2.16
X_GRID = 0.432


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def outline(args):
    notch_share = args.notch_width * args.notch_height
    if args.box:
        width, height = args.box
    else:
        # Solve (W - 2m)(H - 2m) - notch core = area / utilization with W = aspect * H.
        needed = (args.cell_area + args.macro_area) / args.utilization
        height = math.sqrt(needed / (args.aspect * (1.0 - notch_share)))
        for _ in range(20):
            width = args.aspect * height
            core = (width - 2 * args.inset) * (height - 2 * args.inset)
            notch_core = (args.notch_width * width) * (args.notch_height * height)
            height *= math.sqrt(needed / (core - notch_core))
        width = args.aspect * height
    height = snap(height, Y_GRID)
    width = snap(width, X_GRID)
    notch_x = snap(width * (1.0 - args.notch_width), X_GRID)
    notch_y = snap(height * (1.0 - args.notch_height), Y_GRID)
    inset = args.inset
    return {
        "die": [0.0, 0.0, width, height],
        "core": [inset, inset, round(width - inset, 3), round(height - inset, 3)],
        "notch": [notch_x, notch_y, width, height],
        "keepout": [round(notch_x - inset, 3), round(notch_y - inset, 3), width, height],
        "inset": inset,
    }


def l_core_area(geometry):
    x0, y0, x1, y1 = geometry["core"]
    kx, ky, _, _ = geometry["keepout"]
    return (x1 - x0) * (y1 - y0) - (x1 - kx) * (y1 - ky)


def write_tcl(geometry, path):
    with open(path, "w") as out:
        for key in ("die", "core", "notch", "keepout"):
            out.write("set fp_%s {%s}\n" % (key, " ".join("%.3f" % v for v in geometry[key])))
        out.write("set fp_inset %.3f\n" % geometry["inset"])
        out.write("set fp_l_core_area %.1f\n" % l_core_area(geometry))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, default=0.0, help="standard cells, um2, scan flops counted")
    parser.add_argument("--macro-area", type=float, default=0.0, help="macros, um2")
    parser.add_argument("--utilization", type=float, default=0.5)
    parser.add_argument("--aspect", type=float, default=1.6, help="width over height of the box")
    parser.add_argument("--notch-width", type=float, default=0.4, help="share of the box width")
    parser.add_argument("--notch-height", type=float, default=0.5, help="share of the box height")
    parser.add_argument("--inset", type=float, default=2.16, help="core to die, um")
    parser.add_argument("--box", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="frozen outline, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    if not args.box and args.cell_area <= 0.0:
        sys.exit("floorplan.py: give --cell-area or --box")
    if abs(args.inset / Y_GRID - round(args.inset / Y_GRID)) > 1e-6:
        sys.exit("floorplan.py: the inset must be a multiple of %.2f um" % Y_GRID)

    geometry = outline(args)
    geometry["cell_area"] = args.cell_area
    geometry["macro_area"] = args.macro_area
    area = l_core_area(geometry)
    if args.cell_area > 0.0:
        geometry["utilization"] = round((args.cell_area + args.macro_area) / area, 4)
    write_tcl(geometry, args.tcl)
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=2)

    width, height = geometry["die"][2:]
    print("floorplan: box %.3f x %.3f um, notch from x %.3f y %.3f, L core %.1f um2"
          % (width, height, geometry["notch"][0], geometry["notch"][1], area))
    if "utilization" in geometry:
        print("floorplan: utilization of the L %.1f%%" % (100.0 * geometry["utilization"]))


if __name__ == "__main__":
    main()
