#!/usr/bin/env python3
"""Layout targets that sign-off does not measure"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# figure, corner, bound, limit, unit, pending key
LIMITS = [
    ("slvt_share", "ss", "max", 0.35, "", "slvt_share"),
    ("clock_insertion_ps", "ss", "max", 300.0, "ps", "clock_insertion_ss"),
    ("clock_skew_ps", "ss", "max", 40.0, "ps", "clock_skew_ss"),
    ("clock_skew_ps", "ff", "max", 40.0, "ps", "clock_skew_ff"),
    ("regfile_setup_ps", "ss", "min", 0.0, "ps", "regfile_setup_ss"),
    ("regfile_setup_ps", "ff", "min", 0.0, "ps", "regfile_setup_ff"),
    ("regfile_hold_ps", "ss", "min", 0.0, "ps", "regfile_hold_ss"),
    ("regfile_hold_ps", "ff", "min", 0.0, "ps", "regfile_hold_ff"),
]
CORNERS = ("ss", "ff")


def read_pending(path):
    """Rows of the project's own checks: keys without a colon."""
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def run_corners(args):
    """Run one timer session for each corner side by side, echoing their progress."""
    os.makedirs(args.out, exist_ok=True)
    threads = max(1, args.threads // len(CORNERS))
    sessions = {}
    for corner in CORNERS:
        env = dict(os.environ, REPORT_CORNER=corner, REPORT_DEF=args.def_file, REPORT_SPEF=args.spef or "",
                   REPORT_SDC=args.sdc, REPORT_FIGURES=os.path.join(args.out, f"{corner}.txt"))
        log = open(os.path.join(args.out, f"{corner}.log"), "w")
        command = [args.timer, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                   os.path.join(HERE, "layout_report.tcl")]
        sessions[corner] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)
    print(f"layout_check: {args.def_file}, {'SPEF ' + args.spef if args.spef else 'no SPEF'}, "
          f"logs in {args.out}", flush=True)

    printed = {corner: 0 for corner in CORNERS}
    while True:
        running = False
        for corner, (process, _) in sessions.items():
            lines = open(os.path.join(args.out, f"{corner}.log")).read().splitlines()
            for line in lines[printed[corner]:]:
                if line.startswith(("layout_report", "Error", "[ERROR")):
                    print(line, flush=True)
            printed[corner] = len(lines)
            running |= process.poll() is None
        if not running:
            break
        time.sleep(2)

    figures = {}
    for corner, (process, log) in sessions.items():
        log.close()
        path = os.path.join(args.out, f"{corner}.txt")
        if process.returncode != 0 or not os.path.exists(path):
            sys.exit(f"layout_check: the {corner} session ended with {process.returncode}, "
                     f"see {os.path.join(args.out, corner + '.log')}")
        figures[corner] = {name: float(value) for name, value in (line.split() for line in open(path))}
    return figures


def shown(value, unit):
    return f"{100 * value:.1f}%" if unit == "" else f"{value:.1f} {unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--spef", help="parasitics of a routed layout; without it wires are estimated")
    parser.add_argument("--sdc", default="constraints/rru_func.sdc")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/rru/report")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for path in [args.def_file, args.spef, args.sdc]:
        if path and not os.path.exists(path):
            sys.exit(f"layout_check: no file {path}")

    figures = run_corners(args)
    pending = read_pending(args.pending)

    # judge each target
    passed = failed = skipped = 0
    opened = []
    for name, corner, bound, limit, unit, key in LIMITS:
        value = figures[corner].get(name)
        if value is None:
            reason = "no clock tree yet" if name.startswith("clock") else "no path"
            print(f"  --    {key:20} not judged, {reason}")
            skipped += 1
            continue
        met = value <= limit if bound == "max" else value >= limit
        text = f"{key:20} {shown(value, unit):>9}   {'at most' if bound == 'max' else 'at least'} {shown(limit, unit)}"
        if met:
            passed += 1
            note = "   (listed in signoff/pending, which can drop the row)" if key in pending else ""
            print(f"  PASS  {text}{note}")
        elif key in pending:
            opened.append(key)
            print(f"  OPEN  {text}   {pending[key]}")
        else:
            failed += 1
            print(f"  FAIL  {text}")
    insertion = figures["ff"].get("clock_insertion_ps")
    if insertion is not None:
        print(f"  info  {'clock_insertion_ff':20} {insertion:7.1f} ps")

    if opened:
        print(f"layout_check: open, as signoff/pending lists: {', '.join(opened)}")
    print(f"layout_check: {passed} passed, {failed} failed, {skipped} skipped")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
