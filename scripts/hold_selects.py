#!/usr/bin/env python3
"""Flops that hold their value through a select, clock gates and cells of a netlist."""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
ARITHMETIC = ("XOR", "XNOR", "FA", "HA", "MAJ")
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        instances.append((cell, name.lstrip("\\"), {pin: net.strip() for pin, net in connections.items()}))
    return instances


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-selects", type=int, help="fail above this many flops with a hold select")
    parser.add_argument("--max-cells", type=int, help="fail above this many cells, fill and taps aside")
    parser.add_argument("--list", help="write the flops with a hold select to this file")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"hold-selects: no cells read from {args.netlist}")
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)

    def through_buffers(net):
        # step back over inverters and buffers
        seen = 0
        while net in driver and driver[net][0].startswith(("INV", "BUF")) and seen < 2:
            net = driver[net][2].get("A")
            seen += 1
        return net

    cells = [i for i in instances if not i[0].startswith(SKIPPED)]
    flops = [i for i in cells if is_flop(i[0])]
    gates = [i for i in cells if i[0].startswith("ICG")]
    copies = {}
    for cell, name, pins in cells:
        if cell.startswith(("INV", "BUF")):
            copies.setdefault(pins.get("A"), []).append(pins.get("Y"))
    selects = []
    for cell, name, pins in flops:
        own = {pins.get("QN"), pins.get("Q")} - {None}
        own |= {copy for net in list(own) for copy in copies.get(net, [])}
        d_net = through_buffers(pins.get("D"))
        if d_net not in driver:
            continue
        d_cell, _, d_pins = driver[d_net]
        if d_cell.startswith(ARITHMETIC):
            continue
        inputs = {net for pin, net in d_pins.items() if pin not in OUTPUT_PINS}
        if inputs & own:
            selects.append((name, d_cell))

    print(f"hold-selects: {args.netlist}")
    print(f"hold-selects: {len(cells)} cells (fill and taps aside), {len(flops)} flops, {len(gates)} clock gates")
    print(f"hold-selects: {len(selects)} flops hold through a select in front of D")
    by_unit = Counter(unit_of(name) for name, _ in selects)
    for unit, count in by_unit.most_common():
        print(f"hold-selects:   {unit:16s} {count:6d}")
    by_cell = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for _, cell in selects)
    print("hold-selects: select cells " + ", ".join(f"{c} {n}" for c, n in by_cell.most_common(6)))
    if args.list:
        with open(args.list, "w") as out:
            out.writelines(f"{name} {cell}\n" for name, cell in sorted(selects))

    failed = False
    if args.max_selects is not None and len(selects) > args.max_selects:
        print(f"hold-selects: FAIL {len(selects)} flops with a hold select, above {args.max_selects}")
        failed = True
    if args.max_cells is not None and len(cells) > args.max_cells:
        print(f"hold-selects: FAIL {len(cells)} cells, above {args.max_cells}")
        failed = True
    if failed:
        sys.exit(1)
    if args.max_selects is not None or args.max_cells is not None:
        print("hold-selects: PASS")


if __name__ == "__main__":
    main()
