#!/usr/bin/env python3
"""Cells, SLVT share and repair buffers by unit of a placed or routed DEF"""

import argparse
import re
import sys
from collections import Counter

SKIP = re.compile(r"^(FILLER|TAPCELL)")


def unit_of(name, units):
    # the first hierarchy level, or the lane or register file below the search unit
    name = name.replace("\\", "")
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells overall (0 to 1)")
    args = parser.parse_args()

    print(f"cell_units: reading {args.def_file}")
    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit("cell_units: no COMPONENTS section")
    components = re.findall(r"^\s+- (\S+) (\S+)", match.group(1), re.M)
    if not components:
        sys.exit("cell_units: no cells in the COMPONENTS section")

    # the units: u_search's lanes, interpolator and register file, and every other first-level instance
    names = [name.replace("\\", "") for name, master in components if not SKIP.match(master)]
    units = set()
    for name in names:
        parts = name.split(".")
        if len(parts) < 2:
            continue
        if parts[0] == "u_search" and len(parts) > 2 and (parts[1].startswith("g_lane") or parts[1] in ("u_interp", "u_regfile")):
            units.add(".".join(parts[:2] + ([parts[2]] if parts[1].startswith("g_lane") else [])))
        units.add(parts[0])
    ordered = sorted(units, key=len, reverse=True)

    # Give a cell without a hierarchical name (flat synthesis names most gates alone) the unit of the
    # loads that its output reaches, nearest first: labels spread back from the registers a level a pass.
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit("cell_units: no NETS section")
    label = {}
    for name, master in components:
        unit = unit_of(name, ordered)
        if unit != "top":
            label[name] = unit
    fanout = {}
    for block in match.group(1).split("\n    - ")[1:]:
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        drivers = [inst for inst, pin in pins if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN")]
        loads = [inst for inst, pin in pins if inst != "PIN" and inst not in drivers]
        for driver in drivers:
            fanout.setdefault(driver, []).extend(loads)
    for _ in range(64):
        found = {}
        for name, loads in fanout.items():
            if name in label:
                continue
            reached = Counter(label[load] for load in loads if load in label)
            if reached:
                found[name] = reached.most_common(1)[0][0]
        if not found:
            break
        label.update(found)

    cells = Counter()
    slvt = Counter()
    for name, master in components:
        if SKIP.match(master):
            continue
        unit = label.get(name, "top")
        cells[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
    total = sum(cells.values())
    total_slvt = sum(slvt.values())
    print(f"{'unit':40s} {'cells':>7s} {'SLVT':>6s} {'share':>6s}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {count:7d} {slvt[unit]:6d} {100 * slvt[unit] / count:5.1f}%")
    share = total_slvt / total
    print(f"cell_units: {total} cells, {total_slvt} SLVT ({100 * share:.1f}%), fill and taps left out")
    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"cell_units: SLVT share {100 * share:.1f}% above {100 * args.max_slvt:.1f}%")


if __name__ == "__main__":
    main()
