#!/usr/bin/env python3
"""Table of the layout stages' figures."""

import argparse
import os
import re

STAGES = ["floorplan", "macros", "pins", "power", "taps", "scan", "global", "stitch", "place",
          "cts", "grt", "antenna", "drt", "hold", "fill", "final", "eco"]
LOG_NAMES = {"place": "rru_placed.log", "final": "rru.log"}
COLUMNS = ["stage", "time_s", "peak_gb", "setup_ss", "tns_ss", "hold_ss", "setup_ff", "hold_ff",
           "overflow", "drc", "cells", "util_pct"]


def read(path):
    return open(path, errors="replace").read() if os.path.exists(path) else ""


def figures(folder, stage):
    row = {"stage": stage}
    time_text = read(os.path.join(folder, "time.txt"))
    match = re.search(r"elapsed_s ([\d.]+) peak_kb (\d+)", time_text)
    if match:
        row["time_s"] = "%.0f" % float(match.group(1))
        row["peak_gb"] = "%.1f" % (int(match.group(2)) / 1024 ** 2)
    log = read(os.path.join(folder, LOG_NAMES.get(stage, "rru_%s.log" % stage)))

    # The last report of a stage is the one after its repairs
    for corner, suffix in (("slow", "ss"), ("fast", "ff")):
        found = re.findall(r"^%s %s: setup WNS (\S+) ps TNS (\S+) ps(?:, hold WNS (\S+) ps)?" % (stage, corner), log, re.M)
        if found:
            setup, tns, hold = found[-1]
            row["setup_" + suffix] = setup
            if suffix == "ss":
                row["tns_ss"] = tns
            row["hold_" + suffix] = hold or ""
    found = re.findall(r"^%s: setup WNS (\S+) ps TNS (\S+) ps" % stage, log, re.M)
    if found and "setup_ss" not in row:
        row["setup_ss"], row["tns_ss"] = found[-1]
    match = re.search(r"^grt: \d+ gcell edges into the adjustments' reserve, (\d+) over", log, re.M)
    if match:
        row["overflow"] = match.group(1)
    match = re.search(r"^(?:drt|hold|eco): (\d+) routing violations", log, re.M)
    if match:
        row["drc"] = match.group(1)
    found = re.findall(r"^%s: (\d+) cells, SLVT [\d.]+%%, utilization of the L ([\d.]+)%%" % stage, log, re.M)
    if found:
        row["cells"], row["util_pct"] = found[-1]
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", default="build/rru")
    args = parser.parse_args()

    rows = [figures(os.path.join(args.flow_dir, stage), stage) for stage in STAGES
            if os.path.isdir(os.path.join(args.flow_dir, stage))]
    widths = [max(len(column), *(len(row.get(column, "")) for row in rows)) for column in COLUMNS]
    print("  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)))
    for row in rows:
        print("  ".join(row.get(column, "").ljust(width) for column, width in zip(COLUMNS, widths)))


if __name__ == "__main__":
    main()
