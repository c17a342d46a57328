#!/usr/bin/env python3
"""Scan chain order by location."""

import argparse
import csv
import sys


def serpentine(flops, pitch=8.0):
    """Up one column, down the next, an even count, so a chain starts and ends low."""
    if not flops:
        return []
    flops = sorted(flops, key=lambda f: f["x"])
    width = flops[-1]["x"] - flops[0]["x"]
    columns = max(2, 2 * round(width / (2 * pitch)))
    size = -(-len(flops) // columns)
    order = []
    for column in range(columns):
        part = sorted(flops[column * size:(column + 1) * size], key=lambda f: f["y"])
        order += part if column % 2 == 0 else part[::-1]
    return order


def split(flops, parts, key=None):
    if key:
        flops = sorted(flops, key=key)
    bounds = [round(i * len(flops) / parts) for i in range(parts + 1)]
    return [flops[bounds[i]:bounds[i + 1]] for i in range(parts)]


def walk(flops, x, y):
    """Nearest neighbour first, from the point (x, y)."""
    left = list(flops)
    order = []
    while left:
        nearest = min(left, key=lambda f: abs(f["x"] - x) + abs(f["y"] - y))
        left.remove(nearest)
        order.append(nearest)
        x, y = nearest["x"], nearest["y"]
    return order


def by_leaf(flops, strips):
    """Leaves up and down strips of equal flop count, each leaf's flops together."""
    leaves = {}
    for flop in flops:
        leaves.setdefault(flop["leaf"], []).append(flop)
    centre = {leaf: (sum(f["x"] for f in group) / len(group), sum(f["y"] for f in group) / len(group))
              for leaf, group in leaves.items()}
    columns = [[] for _ in range(strips)]
    count = 0
    for leaf in sorted(leaves, key=lambda name: centre[name]):
        columns[min(strips - 1, count * strips // len(flops))].append(leaf)
        count += len(leaves[leaf])
    order = []
    x, y = 0.0, 0.0
    for index, column in enumerate(columns):
        for leaf in sorted(column, key=lambda name: centre[name][1], reverse=index % 2 == 1):
            order += walk(leaves[leaf], x, y)
            x, y = order[-1]["x"], order[-1]["y"]
    return order


def finish(chain):
    """Falling-edge flops lead, and no chain ends on a crossing's first stage."""
    chain = [f for f in chain if f["edge"] == "fall"] + [f for f in chain if f["edge"] != "fall"]
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index]["crossing"]:
            chain.append(chain.pop(index))
            return chain
    sys.exit("scan.py: every flop of a chain is the first stage of a crossing")


def length(chain):
    return sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(chain, chain[1:]))


def hops(chain):
    return sum(a["leaf"] != b["leaf"] for a, b in zip(chain, chain[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True,
                        help="csv: name, x, y, domain, edge, crossing and, with --by-leaf, leaf")
    parser.add_argument("--chains", required=True, help="output: chain index and flop names, one chain a line")
    parser.add_argument("--core-domain", default="core_clk")
    parser.add_argument("--ring-domain", default="ring_clk")
    parser.add_argument("--core-chains", type=int, default=16)
    parser.add_argument("--by-leaf", action="store_true",
                        help="order the core flops by clock leaf and write the core chains alone")
    args = parser.parse_args()

    with open(args.flops) as handle:
        flops = list(csv.DictReader(handle))
    for flop in flops:
        flop["x"] = float(flop["x"])
        flop["y"] = float(flop["y"])
        flop["crossing"] = flop["crossing"] == "1"

    strays = [f["name"] for f in flops if f["domain"] not in (args.core_domain, args.ring_domain)]
    if strays:
        sys.exit("scan.py: %d flops in no scan domain, such as %s" % (len(strays), strays[0]))
    core = [f for f in flops if f["domain"] == args.core_domain]
    ring = [f for f in flops if f["domain"] == args.ring_domain]
    if not core:
        sys.exit("scan.py: no %s flops to chain" % args.core_domain)
    if args.by_leaf and ring:
        sys.exit("scan.py: %d %s flops given to the leaf order" % (len(ring), args.ring_domain))
    if not args.by_leaf and not ring:
        sys.exit("scan.py: no %s flops to chain" % args.ring_domain)

    # Cut the core flops into chains of equal count. The leaf order gives
    # each chain two strips, up and down, so that it starts and ends low.
    if args.by_leaf:
        chains = [finish(part) for part in split(by_leaf(core, 2 * args.core_chains), args.core_chains)]
    else:
        columns = 4
        rows = args.core_chains // columns
        if columns * rows != args.core_chains:
            sys.exit("scan.py: the core chain count must be a multiple of %d" % columns)
        chains = []
        for strip in split(core, columns, key=lambda f: f["x"]):
            for tile in split(strip, rows, key=lambda f: f["y"]):
                chains.append(finish(serpentine(tile)))
        chains.append(finish(serpentine(ring)))

    with open(args.chains, "w") as out:
        for index, chain in enumerate(chains):
            out.write("%d %s\n" % (index, " ".join("{%s}" % f["name"] for f in chain)))

    for index, chain in enumerate(chains):
        domain = args.core_domain if index < args.core_chains else args.ring_domain
        line = "chain %2d: %4d flops on %s, %.0f um" % (index, len(chain), domain, length(chain))
        if args.by_leaf:
            line += ", %d hops between leaves" % hops(chain)
        print(line)
    sizes = [len(chain) for chain in chains[:args.core_chains]]
    print("core chains: %d to %d flops" % (min(sizes), max(sizes)))
    if args.by_leaf:
        print("core chains: %d leaves, %d hops between leaves"
              % (len({f["leaf"] for f in core}), sum(hops(chain) for chain in chains)))


if __name__ == "__main__":
    main()
