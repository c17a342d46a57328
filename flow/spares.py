#!/usr/bin/env python3
"""Spare group sites over the free standard-cell area."""

import argparse
import json
import sys


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", required=True,
                        help="json: core box, obstacle boxes, and the places of the answer, decision and ring clusters (um)")
    parser.add_argument("--sites", required=True, help="output: name, kind, x and y of each group, one a line")
    parser.add_argument("--reach", type=float, default=24.0, help="Manhattan reach of a group (um)")
    parser.add_argument("--clearance", type=float, default=2.0,
                        help="least distance of a site from the obstacles and the core's edge, half a group or more (um)")
    parser.add_argument("--share", type=float, default=0.3,
                        help="least share of free area under a grid site's reach for the site to be kept")
    args = parser.parse_args()

    with open(args.geometry) as handle:
        geometry = json.load(handle)
    core = geometry["core"]
    obstacles = geometry["obstacles"]
    reach = args.reach

    # Sample the free area at 0.5 um. A cell's centre then lies within 0.5 um (Manhattan) of a
    # sample, which the 1 um between the grid's reach and the target covers.
    step = 0.5
    points = []
    grid = []
    row = 0
    y = core[1] + step / 2
    while y < core[3]:
        column = 0
        x = core[0] + step / 2
        while x < core[2]:
            if not any(inside(x, y, box) for box in obstacles):
                points.append((x, y))
                if row % 2 == 0 and column % 2 == 0:
                    grid.append((x, y))
            x += step
            column += 1
        y += step
        row += 1
    if not points:
        sys.exit("spares.py: no free area in the core")
    print("spares.py: %.0f um2 of free standard-cell area" % (len(points) * step * step))

    # Sites keep clear of the obstacles and the core's edge by half a group, so that a group
    # sits centred on its site and the reach counts from where it really is
    clear = args.clearance
    cleared = [[box[0] - clear, box[1] - clear, box[2] + clear, box[3] + clear] for box in obstacles]
    candidates = [p for p in grid
                  if core[0] + clear <= p[0] <= core[2] - clear and core[1] + clear <= p[1] <= core[3] - clear
                  and not any(inside(p[0], p[1], box) for box in cleared)]

    # Richer groups in clusters at the answer path and the decision unit, and the ring-clock groups
    # beside the ring node, each at the free point nearest its place
    sites = []
    kinds = []
    for kind in ("answer", "decision", "ring"):
        for place in geometry["clusters"][kind]:
            sites.append(min(candidates, key=lambda p: distance(p, place)))
            kinds.append(kind)
    cluster_count = len(sites)

    # Diamond grid: rows one reach apart, sites two reaches apart, every other row shifted by one
    # reach, so that the diamonds of reach tile the plane. A site moves to the free point nearest it,
    # and one within half a reach of a cluster is left out.
    row = 0
    y = core[1] + reach / 2
    while y < core[3] + reach:
        x = core[0] + reach / 2 + (reach if row % 2 else 0.0)
        while x < core[2] + reach:
            near = [p for p in points if distance(p, (x, y)) <= reach]
            if len(near) * step * step >= args.share * 2 * reach * reach:
                site = min(candidates, key=lambda p: distance(p, (x, y)))
                if all(distance(site, other) > reach / 2 for other in sites[:cluster_count]):
                    sites.append(site)
                    kinds.append("core")
            x += 2 * reach
        y += reach
        row += 1
    grid_count = len(sites) - cluster_count

    # Fill: the point farthest from every site gets a site within its reach, the one that
    # covers most of the points still out of reach
    gap = [min(distance(p, s) for s in sites) for p in points]
    while max(gap) > reach:
        farthest = points[gap.index(max(gap))]
        open_points = [p for p, g in zip(points, gap) if g > reach]
        nearby = [p for p in candidates[::2] if distance(p, farthest) <= reach]
        if not nearby:
            sys.exit("spares.py: no site within reach of (%.1f, %.1f)" % farthest)
        best = max(nearby, key=lambda c: sum(1 for p in open_points if distance(p, c) <= reach))
        sites.append(best)
        kinds.append("core")
        gap = [min(g, distance(p, best)) for p, g in zip(points, gap)]
    print("spares.py: %d sites in clusters, %d on the grid, %d added where the grid left points out of reach"
          % (cluster_count, grid_count, len(sites) - cluster_count - grid_count))

    numbers = {}
    with open(args.sites, "w") as out:
        for (x, y), kind in zip(sites, kinds):
            numbers[kind] = numbers.get(kind, 0) + 1
            out.write("spare_%s_%02d %s %.3f %.3f\n" % (kind, numbers[kind], kind, x, y))

    gap = [min(distance(p, s) for s in sites) for p in points]
    print("spares.py: %s" % ", ".join("%d %s" % (n, kind) for kind, n in numbers.items()))
    print("spares.py: reach over the free area, worst %.1f um, mean %.1f um" % (max(gap), sum(gap) / len(gap)))


if __name__ == "__main__":
    main()
