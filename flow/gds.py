#!/usr/bin/env python3
"""GDS of the routed rru."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO (\S+)", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", default="rru")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs named here, since the .lyt's own LEF paths
    # count from the DEF's folder and a miss only warns
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds.py: no cell %s in %s" % (args.top, args.def_file))
    print("gds: read %s, %d cells" % (args.def_file, layout.cells()))

    # Empty the cells drawn from LEF, then read the kit's layouts into them.
    # Vias that the DEF defines keep their shapes.
    macros = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & macros:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
        print("gds: merged %s" % path)

    # Check that every placed cell has a layout
    empty = re.compile(args.empty)
    missing = sorted(name for name in used & macros if layout.cell(name).is_empty())
    allowed = [name for name in missing if empty.match(name)]
    refused = [name for name in missing if not empty.match(name)]
    for name in allowed:
        print("gds: %s has no layout in the kit and stays an empty cell" % name)
    if refused:
        sys.exit("gds.py: no layout for %s" % ", ".join(refused))

    # Keep the top and what it places, nothing else the libraries brought
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print("gds: wrote %s, %d cells" % (args.out, result.cells()))


if __name__ == "__main__":
    main()
