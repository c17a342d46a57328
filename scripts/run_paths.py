#!/usr/bin/env python3
"""Worst paths of a sign-off run, for its run record."""

import argparse
import glob
import os
import re
import sys


def read_paths(path, mode, corner):
    text = open(path).read()
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit("run_paths.py: a path in %s has no start, end, group or slack" % path)
        paths.append((float(slack.group(1)) * 1000.0, mode, corner, group.group(1), start.group(1), end.group(1)))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off output folder, such as build/signoff/rru")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    tables = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))
    for check, corner, report in tables:
        files = sorted(glob.glob(os.path.join(args.run, "timing", "*", corner, report)))
        if not files:
            sys.exit("run_paths.py: no %s report at %s in %s" % (check, corner, args.run))
        paths = []
        for path in files:
            paths += read_paths(path, path.split(os.sep)[-3], corner)
        if not paths:
            sys.exit("run_paths.py: the %s reports at %s hold no path" % (check, corner))
        paths.sort()
        print("%s at %s, the %d worst of %d reported paths" % (check, corner, min(args.count, len(paths)), len(paths)))
        print("%9s  %-5s  %-8s  %-50s  %s" % ("slack ps", "mode", "group", "startpoint", "endpoint"))
        for slack, mode, _, group, start, end in paths[:args.count]:
            print("%9.1f  %-5s  %-8s  %-50s  %s" % (slack, mode, group, start, end))
        print()


if __name__ == "__main__":
    main()
