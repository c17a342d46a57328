#!/usr/bin/env python3
# Mutant copies of the classifier

import argparse
import pathlib
import sys

ASSIGN = "assign group_load[3] = delivery_valid && (delivery_word[0] || delivery_lane != 2'd3) && delivery_word[1];"

# each mutant replaces one term of the member 3 load
MUTANTS = {
    "lane": ("delivery_lane != 2'd3", "1'b1", "mutant 106, delivery_lane != 3 stuck at 1"),
    "word": ("delivery_word[0]", "1'b0", "delivery_word[0] stuck at 0"),
}


def main():
    parser = argparse.ArgumentParser(description="write a copy of rru_classifier with one term of group_load[3] stuck")
    parser.add_argument("--source", default="rtl/rru_classifier.sv")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--module", default="rru_classifier_mutant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.source).read_text().split("\n")

    # rename the module
    headers = [n for n, line in enumerate(lines) if line == "module rru_classifier"]
    hits = [n for n, line in enumerate(lines) if line.strip() == ASSIGN]
    if len(headers) != 1 or len(hits) != 1:
        sys.exit(f"classifier_mutate: expected one module header and one group_load[3] assignment, "
                 f"found {len(headers)} and {len(hits)}")
    lines[headers[0]] = f"module {args.module}"

    # stick the chosen term
    term, value, name = MUTANTS[args.mutant]
    line = lines[hits[0]]
    if line.count(term) != 1:
        sys.exit(f"classifier_mutate: term {term!r} is not found exactly once in line {hits[0] + 1}")
    lines[hits[0]] = line.replace(term, value)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"classifier_mutate: {out} has {name} (source line {hits[0] + 1})")


if __name__ == "__main__":
    main()
