#!/usr/bin/env python3
"""Timing arcs of the hand-off models that an ECO moved."""

import argparse
import sys


def arcs(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"eco_arcs: cannot read '{line.strip()}' in {path}")
        table[(fields[1], fields[2])] = float(fields[3])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", action="extend", nargs="+", required=True, help="arc files of the 1.0 views, one a corner")
    parser.add_argument("--after", action="extend", nargs="+", required=True, help="the same files of the ECO views")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    for before_path, after_path in zip(args.before, args.after):
        before = arcs(before_path)
        after = arcs(after_path)
        if set(before) != set(after):
            sys.exit(f"eco_arcs: {before_path} and {after_path} hold different arcs")
        moved = sorted((abs(after[key] - before[key]), key) for key in before if abs(after[key] - before[key]) > args.threshold)
        print(f"eco_arcs: {after_path}: {len(moved)} of {len(before)} arcs moved by more than {args.threshold} ps")
        for change, (port, arc) in reversed(moved):
            print(f"  {port:18s} {arc:12s} {before[(port, arc)]:9.2f} -> {after[(port, arc)]:9.2f} ps")


if __name__ == "__main__":
    main()
