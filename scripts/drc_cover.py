#!/usr/bin/env python3
"""DRC window coverage of the L."""

import argparse
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import statistics
import sys
from fractions import Fraction

import klayout.db as db

WINDOW_UM = 10
# Only shapes under 1.25 um on both sides place a window. Rails, stripes and
# wires that run out of the window would pull its centre away.
SMALL_SHAPE_UM = 1.25
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")
TURNED = {"E", "W", "FE", "FW"}


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def fail(message):
    sys.exit(f"drc-cover: FAIL {message}")


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
        if not found:
            fail(f"no macro with a size in {path}")
        for name, width, height in found:
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    units = die = None
    srams = []
    notch = []
    section = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot read the units")
                units = int(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2:
                    fail(f"{path}:{number}: only a rectangular DIEAREA is handled")
                die = [int(value) for point in points for value in point]
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ", line)
                if not place:
                    fail(f"{path}:{number}: cannot read the placement of SRAM {words[1]}")
                width, height = sizes[words[2]]
                if place.group(3) in TURNED:
                    width, height = height, width
                x, y = int(place.group(1)), int(place.group(2))
                srams.append((words[1], x, y, x + round(width * units), y + round(height * units)))
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "M1"]:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not box:
                    fail(f"{path}:{number}: cannot read the M1 blockage")
                notch.append([int(value) for value in box.groups()])

    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not srams:
        fail(f"no SRAM of the LEF files is placed in {path}")
    if len(notch) != 1 or notch[0][2:] != die[2:]:
        fail(f"{path} has no single M1 blockage in the die's north-east corner to mark the notch")
    for index, first in enumerate(srams):
        for second in srams[index + 1:]:
            if min(first[3], second[3]) > max(first[1], second[1]) and min(first[4], second[4]) > max(first[2], second[2]):
                fail(f"SRAMs {first[0]} and {second[0]} overlap in {path}")
    return units, die, notch[0], srams


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_draw(folder, def_sha):
    """Window files, die windows and violations of one draw."""
    if not os.path.isdir(folder):
        fail(f"no draw folder {folder}")
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{path} has no drc check")
    if drc.get("status") not in ("pass", "fail"):
        fail(f"the drc check of {path} did not run to a verdict (status {drc.get('status')})")
    notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail(f"{path} gives no count of the windows that the deck ran on")
    drawn, on_die = int(notes[0].group(1)), int(notes[0].group(2))
    if not drawn:
        fail(f"{path} counts no window drawn")
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if not isinstance(violations, int):
        fail(f"{path} has no drc_violations figure")

    # Hold the window files to the report's count
    windows = {}
    for name in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        match = WINDOW_FILE.search(name)
        if not match:
            fail(f"unexpected window file {name}")
        windows[int(match.group(1))] = name
    missing = sorted(set(range(drawn)) - set(windows))
    extra = sorted(set(windows) - set(range(drawn)))
    if missing or extra:
        fail(f"{folder}/drc holds {len(windows)} window files where its report counts {drawn}"
             f" (missing {missing[:8]}, extra {extra[:8]})")
    for index in range(drawn):
        if not os.path.exists(windows[index][:-4] + ".lyrdb"):
            fail(f"the deck left no report for {windows[index]}")

    # Check that the draw was made on the given layout
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if not hashes:
        fail(f"{path} names no DEF among its inputs")
    if def_sha not in hashes:
        fail(f"{folder} was drawn on another layout (DEF {hashes[0][:12]}, given {def_sha[:12]})")
    return [windows[index] for index in range(drawn)], on_die, violations


def window_centre(path):
    """Median centre in um of a window's small shapes, or the reason it has none."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return f"cannot read {path}: {error}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return f"{path} has {len(tops)} top cells"
    limit = SMALL_SHAPE_UM / layout.dbu
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < limit and box.height() < limit:
                centre = box.center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
            shapes.next()
    if not xs:
        return f"{path} has no shape under {SMALL_SHAPE_UM} um to place it by"
    return [statistics.median(xs), statistics.median(ys)]


def place_windows(folder, files, cache_dir, pool):
    """Window centres of one draw, from the cache where the file is unchanged."""
    cache = {}
    cache_path = None
    if cache_dir:
        key = hashlib.sha1(os.path.realpath(folder).encode()).hexdigest()[:16]
        cache_path = os.path.join(cache_dir, f"{key}.json")
        if os.path.exists(cache_path):
            cache = json.loads(read_text(cache_path, "cache")).get("windows", {})

    centres = {}
    stamps = {}
    todo = []
    for path in files:
        status = os.stat(path)
        stamps[path] = [status.st_size, status.st_mtime_ns]
        entry = cache.get(os.path.basename(path))
        if entry and entry[:2] == stamps[path]:
            centres[path] = entry[2:]
        else:
            todo.append(path)
    results = pool.imap(window_centre, todo) if pool else map(window_centre, todo)
    for path, result in zip(todo, results):
        if isinstance(result, str):
            fail(result)
        centres[path] = result

    if cache_path:
        os.makedirs(cache_dir, exist_ok=True)
        temporary = f"{cache_path}.{os.getpid()}"
        with open(temporary, "w") as stream:
            json.dump({"folder": os.path.realpath(folder),
                       "windows": {os.path.basename(path): stamps[path] + centres[path] for path in files}}, stream)
        os.replace(temporary, cache_path)
    return [centres[path] for path in files], len(todo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="*", help="output folders of signoff runs with the drc check")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that was drawn")
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF files")
    parser.add_argument("--json", help="write a summary to this file")
    parser.add_argument("--cache", help="folder for the window centres of each draw")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    if not args.draws:
        fail("no draw folder given")
    folders = [os.path.normpath(folder) for folder in args.draws]
    if len({os.path.realpath(folder) for folder in folders}) != len(folders):
        fail("a draw folder is given twice")

    # Read the layout
    print(f"drc-cover: reading {args.def_path}")
    units, die, notch, srams = read_def(args.def_path, lef_sizes(args.lef))
    def_sha = sha256(args.def_path)
    draws = [(folder, *read_draw(folder, def_sha)) for folder in folders]

    # Lay the grid of windows over the die, split evenly into windows of
    # about 10 um as the draws count them
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.ceil(Fraction(width, units) / WINDOW_UM)
    rows = math.ceil(Fraction(height, units) / WINDOW_UM)
    step_x, step_y = Fraction(width, columns), Fraction(height, rows)
    for folder, _, on_die, _ in draws:
        if on_die != columns * rows:
            fail(f"{folder} counts {on_die} windows on the die, the grid here has {columns} x {rows}")

    def box(i, j):
        return (die[0] + i * step_x, die[1] + j * step_y, die[0] + (i + 1) * step_x, die[1] + (j + 1) * step_y)

    in_l = {(i, j) for i in range(columns) for j in range(rows)
            if box(i, j)[0] < notch[0] or box(i, j)[1] < notch[1]}
    print(f"drc-cover: {count(len(draws), 'draw')} on DEF {def_sha[:12]}, a grid of {columns} x {rows} windows"
          f" of {float(step_x / units):.3f} x {float(step_y / units):.3f} um, {len(in_l)} of them in the L")

    # Place each draw's windows on the grid. A draw keeps no record of its
    # window boxes, so each window is placed by the median centre of its small
    # shapes, and two windows with little in them can land on one grid window.
    drawn = set()
    repeated = []
    summary_draws = []
    pool = multiprocessing.Pool(args.jobs) if args.jobs > 1 else None
    for folder, files, _, violations in draws:
        centres, placed = place_windows(folder, files, args.cache, pool)
        cells = {}
        for path, (x, y) in zip(files, centres):
            x, y = Fraction(x) * units, Fraction(y) * units
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                fail(f"{path} lies outside the die, at {float(x / units):.2f} {float(y / units):.2f} um")
            cell = (min(columns - 1, int((x - die[0]) / step_x)), min(rows - 1, int((y - die[1]) / step_y)))
            if cell in cells:
                repeated.append(path)
                print(f"drc-cover: {os.path.basename(path)} of {folder} falls in window {cell}"
                      f" with {os.path.basename(cells[cell])}")
            cells[cell] = path
        new = set(cells) - drawn
        drawn |= set(cells)
        print(f"drc-cover: {folder}: {len(files)} windows ({placed} read, {len(files) - placed} cached),"
              f" {count(violations, 'violation')}, {len(new)} new, {len(drawn & in_l)} of the L so far")
        summary_draws.append({"folder": folder, "windows": len(files), "violations": violations,
                              "new": len(new), "repeated": len(files) - len(cells)})
    if pool:
        pool.close()

    # Sort the undrawn windows by cause
    def over_sram(i, j):
        x0, y0, x1, y1 = box(i, j)
        area = 0
        for _, sx0, sy0, sx1, sy1 in srams:
            overlap_x, overlap_y = min(x1, sx1) - max(x0, sx0), min(y1, sy1) - max(y0, sy0)
            if overlap_x > 0 and overlap_y > 0:
                area += overlap_x * overlap_y
        return 2 * area >= (x1 - x0) * (y1 - y0)

    # Only the die box's sides count as the edge, not the notch's
    def on_edge(i, j):
        return i in (0, columns - 1) or j in (0, rows - 1)

    undrawn = in_l - drawn
    sram = {cell for cell in undrawn if over_sram(*cell)}
    edge = {cell for cell in undrawn if on_edge(*cell)}
    other = undrawn - sram - edge
    notch_drawn = drawn - in_l
    violations = sum(draw["violations"] for draw in summary_draws)
    print(f"drc-cover: {len(drawn & in_l)} of the {len(in_l)} windows of the L drawn by {count(len(draws), 'draw')},"
          f" {len(notch_drawn)} in the notch, {count(violations, 'violation')}")
    print(f"drc-cover: {len(undrawn)} windows of the L undrawn")
    print(f"drc-cover:   at least half over an SRAM  {len(sram):4d}")
    print(f"drc-cover:   on the die's edge           {len(edge):4d}  ({len(edge & sram)} of them also over an SRAM)")
    print(f"drc-cover:   other                       {len(other):4d}")
    if repeated:
        print(f"drc-cover: {count(len(repeated), 'window')} fell in a grid window that another window of its draw"
              f" had taken. Each such grid window is counted once, so up to {len(repeated)} more may have been drawn.")

    # Draw the map, north up
    print("drc-cover: map (# drawn, S over an SRAM, e on the edge, o other, x drawn in the notch)")
    for j in reversed(range(rows)):
        marks = []
        for i in range(columns):
            cell = (i, j)
            if cell not in in_l:
                marks.append("x" if cell in drawn else " ")
            elif cell in drawn:
                marks.append("#")
            else:
                marks.append("S" if cell in sram else "e" if cell in edge else "o")
        print("drc-cover:   " + "".join(marks))

    if args.json:
        summary = {
            "def": args.def_path, "def_sha256": def_sha, "grid": [columns, rows],
            "windows_of_l": len(in_l), "drawn": len(drawn & in_l), "drawn_in_notch": len(notch_drawn),
            "undrawn": len(undrawn), "undrawn_sram": len(sram), "undrawn_edge": len(edge),
            "undrawn_sram_and_edge": len(sram & edge), "undrawn_other": len(other),
            "repeated": len(repeated), "violations": violations, "draws": summary_draws,
            "undrawn_windows": sorted(undrawn),
        }
        with open(args.json, "w") as stream:
            json.dump(summary, stream, indent=1)
        print(f"drc-cover: wrote {args.json}")


if __name__ == "__main__":
    main()
