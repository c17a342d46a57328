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


def split(flops, parts, key):
    flops = sorted(flops, key=key)
    bounds = [round(i * len(flops) / parts) for i in range(parts + 1)]
    return [flops[bounds[i]:bounds[i + 1]] for i in range(parts)]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="csv: name, x, y, domain, edge, crossing")
    parser.add_argument("--chains", required=True, help="output: chain index and flop names, one chain a line")
    parser.add_argument("--core-domain", default="core_clk")
    parser.add_argument("--ring-domain", default="ring_clk")
    parser.add_argument("--core-chains", type=int, default=16)
    parser.add_argument("--max-length", type=int, default=900, help="target flops a chain")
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

    # Cut the core flops into equal tiles, four columns of four
    columns = 4
    rows = args.core_chains // columns
    if columns * rows != args.core_chains:
        sys.exit("scan.py: the core chain count must be a multiple of %d" % columns)
    chains = []
    for strip in split(core, columns, key=lambda f: f["x"]):
        for tile in split(strip, rows, key=lambda f: f["y"]):
            chains.append(finish(serpentine(tile)))
    chains.append(finish(serpentine(ring)) if ring else [])

    with open(args.chains, "w") as out:
        for index, chain in enumerate(chains):
            out.write("%d %s\n" % (index, " ".join("{%s}" % f["name"] for f in chain)))

    for index, chain in enumerate(chains):
        domain = args.ring_domain if index == len(chains) - 1 else args.core_domain
        print("chain %2d: %4d flops on %s, %.0f um" % (index, len(chain), domain, length(chain)))
    if not ring or not core:
        sys.exit("scan.py: both %s and %s need flops to chain" % (args.core_domain, args.ring_domain))

    # The target is a test-time figure, so a longer chain is reported, not refused
    longest = max(len(chain) for chain in chains)
    verdict = "within" if longest <= args.max_length else "over"
    print("longest chain: %d flops, %s the target of %d" % (longest, verdict, args.max_length))


if __name__ == "__main__":
    main()
