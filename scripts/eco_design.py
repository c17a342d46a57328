#!/usr/bin/env python3
"""Point a patched copy's design file at the copied RTL and bench."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the patched copy, rewritten in place")
    parser.add_argument("folder", help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # move every RTL and bench file that the copy holds
    def moved(path):
        copy = os.path.join(args.folder, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print("eco-src: missing " + ", ".join(missing))
        sys.exit(1)

    with open(args.design, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco-src: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {args.folder}")


if __name__ == "__main__":
    main()
