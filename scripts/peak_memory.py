#!/usr/bin/env python3
"""Run a command and report its wall time and the peak resident memory of its process tree."""

import argparse
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    # sum the resident memory of the root and every descendant, from /proc
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/status") as status:
                resident = next((int(line.split()[1]) for line in status if line.startswith("VmRSS:")), 0)
        except (OSError, StopIteration, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = resident
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--label", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        sys.exit("peak_memory: no command given")

    start = time.time()
    process = subprocess.Popen(args.command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        time.sleep(args.interval)
    elapsed = time.time() - start
    line = f"{args.label}: exit {process.returncode}, {elapsed:.0f} s, peak {peak / 1048576:.1f} GB resident"
    print(f"peak_memory: {line}", flush=True)
    with open(args.out, "a") as out:
        out.write(line + "\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
