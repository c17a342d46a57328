#!/usr/bin/env python3
# Register pairs of the two copies

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="write the register pairs that the miter ties and compares")
    parser.add_argument("lists", nargs="+", help="register and memory names, one 'module/name' a line, from yosys select -list")
    parser.add_argument("--start", required=True, help="include with every pair")
    parser.add_argument("--held", required=True, help="include with every pair but the skipped ones")
    parser.add_argument("--skip", action="append", default=[], help="a register that the miter relates by hand")
    args = parser.parse_args()

    names = set()
    for path in args.lists:
        for line in pathlib.Path(path).read_text().splitlines():
            line = line.strip()
            if not line:
                continue
            module, _, name = line.partition("/")
            if module != "rru_refine_seq" or not name:
                sys.exit(f"pairs: unexpected entry {line!r} in {path}")
            names.add(name)

    missing = [name for name in args.skip if name not in names]
    if not names or missing:
        sys.exit(f"pairs: {len(names)} registers listed, skipped ones not found: {missing}")

    # write one macro call a pair
    for path, kept in ((args.start, sorted(names)), (args.held, sorted(names - set(args.skip)))):
        out = pathlib.Path(path)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("".join(f"      `SEARCH_PAIR({name})\n" for name in kept))
        print(f"pairs: {out} holds {len(kept)} registers and memories")


if __name__ == "__main__":
    main()
