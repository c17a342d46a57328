#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import math
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Return the instances of module top as {name: (master, {pin: net})}."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"scan_chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)
    instances = {}
    for statement in body.split(";")[1:]:
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, connections = match.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(connections) if net}
        instances[clean(name)] = (master, pins)
    return instances


def is_flop(master):
    return master.startswith(("SDFH", "SDFL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def next_stage(net, loads, instances, ports):
    """Follow buffers and inverters from net to the scan inputs and scan outputs that it reaches."""
    found = []
    seen = {net}
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in ports:
            found.append((ports[current], inversions))
        for name, pin in loads[current]:
            master, pins = instances[name]
            if is_flop(master) and pin == "SI":
                found.append((name, inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                out = pins.get("Y")
                if out and out not in seen:
                    seen.add(out)
                    pending.append((out, inversions + is_inverter(master)))
    return found


def latency(edges):
    """Cycles from a bit driven after a rising edge to its sample before a later rising edge."""
    time = 0.25
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time + 0.25) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rru")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--args", help="write the chains as simulator plusargs to this file")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    instances = read_netlist(args.netlist, args.top)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    flops = {name for name, (master, _) in instances.items() if is_flop(master)}
    print(f"scan_chains: {len(instances)} instances, {len(flops)} scan flops")
    ports = {f"scan_out[{chain}]": f"scan_out[{chain}]" for chain in range(args.chains)}

    # trace each chain from its scan input
    faults = []
    chained = set()
    records = []
    total_hops = 0
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        order = []
        inverters = 0
        while True:
            found = next_stage(net, loads, instances, ports)
            if len(found) != 1:
                what = ", ".join(name for name, _ in found) or "nothing"
                faults.append(f"chain {chain}: after {len(order)} flops the chain reaches {what}")
                break
            name, inversions = found[0]
            inverters += inversions
            if name == f"scan_out[{chain}]":
                break
            if name in ports or name in chained:
                faults.append(f"chain {chain}: reaches {name} a second time or from another chain")
                break
            chained.add(name)
            order.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                faults.append(f"chain {chain}: {name} has no QN")
                break
        edges = ["fall" if instances[name][0].startswith("SDFL") else "rise" for name in order]
        invert = (len(order) + inverters) % 2
        cycles = latency(edges)
        leaves = [instances[name][1].get("CLK") for name in order]
        hops = sum(a != b for a, b in zip(leaves, leaves[1:]))
        total_hops += hops
        records.append((chain, len(order), edges.count("fall"), inverters, invert, cycles))
        print(f"chain {chain:2}: {len(order):4} flops ({edges.count('fall')} on the falling edge), "
              f"{inverters} inverters, {'inverts' if invert else 'keeps polarity'}, {cycles} shift cycles, "
              f"{hops} hops between clock nets")

    missing = sorted(flops - chained)
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        sys.exit(1)
    print(f"scan_chains: {len(chained)} flops in {args.chains} chains, {total_hops} hops between clock nets")

    if args.args:
        with open(args.args, "w") as out:
            out.write(f"+chains={args.chains}\n")
            for chain, _, _, _, invert, cycles in records:
                out.write(f"+cycles_{chain}={cycles}\n+invert_{chain}={invert}\n")
        print(f"scan_chains: wrote {args.args}")


if __name__ == "__main__":
    main()
