#!/usr/bin/env python3
"""Cells of each module, flattened, from a cell report of a build that keeps every module."""

import re
import sys
from collections import defaultdict


def read_report(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {}
            continue
        cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s*$", line)
        submodule = re.match(r"\s+(\d+)\s+-\s{3}(\S+)\s*$", line)
        row = cell or submodule
        if current and row:
            modules[current][row.group(2)] = int(row.group(1))
    return modules


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_counts.py CELL_REPORT TOP")
    modules = read_report(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"unit_counts: no module {top} in {sys.argv[1]}")

    # flatten each module's leaf cells
    flat = {}

    def leaf_cells(name):
        if name not in flat:
            flat[name] = sum(count * (leaf_cells(cell) if cell in modules else 1)
                             for cell, count in modules[name].items())
        return flat[name]

    # count the instances of each module in the design
    instances = defaultdict(int)

    def walk(name, copies):
        instances[name] += copies
        for cell, count in modules[name].items():
            if cell in modules:
                walk(cell, copies * count)

    walk(top, 1)
    total = leaf_cells(top)

    # group the variants of one module (name$1)
    by_unit = defaultdict(lambda: [0, 0])
    for name, copies in instances.items():
        if name == top:
            continue
        unit = name.split("$")[0]
        by_unit[unit][0] += copies
        by_unit[unit][1] += copies * leaf_cells(name)
    own = sum(count for cell, count in modules[top].items() if cell not in modules)

    print("cells of each module with its submodules, over all its instances")
    print(f"{'module':24} {'instances':>9} {'cells':>8} {'share':>6}")
    for unit, (copies, cells) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24} {copies:9d} {cells:8d} {100.0 * cells / total:5.1f}%")
    print(f"{top + ' (own logic)':24} {1:9d} {own:8d} {100.0 * own / total:5.1f}%")
    print(f"{'total':24} {'':9} {total:8d}")


if __name__ == "__main__":
    main()
