#!/usr/bin/env python3
# Mutant copy of the search

import argparse
import pathlib
import re
import sys

ASSIGN = "assign best_slot = slot_decode(tag_q[8].half, tag_q[8].cycle, l);"


def main():
    parser = argparse.ArgumentParser(description="write a copy of rru_refine_seq with one lane's best_slot valid bit stuck")
    parser.add_argument("--source", default="rtl/rru_refine_seq.sv")
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--module", default="rru_refine_seq_mutant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()

    # rename the module
    text, renamed = re.subn(r"^module rru_refine_seq\b", f"module {args.module}", text, flags=re.M)

    # force bit 12 of best_slot in the chosen lane only
    stuck = "13'h1000" if args.value else "13'h0000"
    forced = (f"assign best_slot = (l == {args.lane}) ? "
              f"((slot_decode(tag_q[8].half, tag_q[8].cycle, l) & ~13'h1000) | {stuck}) : "
              f"slot_decode(tag_q[8].half, tag_q[8].cycle, l);")
    lines = text.split("\n")
    hits = [n for n, line in enumerate(lines) if line.strip() == ASSIGN]
    if renamed != 1 or len(hits) != 1:
        sys.exit(f"mutate: expected one module header and one best_slot assignment, found {renamed} and {len(hits)}")
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + forced

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"mutate: {out} has lane {args.lane} best_slot valid stuck at {args.value} (source line {hits[0] + 1})")


if __name__ == "__main__":
    main()
