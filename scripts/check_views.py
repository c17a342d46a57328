#!/usr/bin/env python3
"""Check of the hand-off views against the design"""

import argparse
import filecmp
import os
import re
import sys

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
COPIES = ("rru.gds", "rru.v", "rru.spef")
GRID = 1000


def to_grid(value):
    return round(float(value) * GRID)


def read_def(path):
    """Die, notch and pins of the DEF, in database units of 1 nm."""
    units = None
    die = notch = None
    pins = {}
    section = None
    pin = None
    shapes = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                if units != GRID:
                    sys.exit(f"check_views: {path} has {units} units a micron, {GRID} expected")
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif re.match(r"(PINS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                if line.split()[1] == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS":
                start = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
                if start:
                    pin = pins[start.group(1)] = {"direction": start.group(2), "shapes": set()}
                    shapes = []
                layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    shapes.append((layer.group(1), *(int(value) for value in layer.groups()[1:])))
                fixed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if fixed:
                    x, y, orient = int(fixed.group(1)), int(fixed.group(2)), fixed.group(3)
                    if orient != "N":
                        sys.exit(f"check_views: pin orientation {orient} in {path} is not handled")
                    for name, x0, y0, x1, y1 in shapes:
                        pin["shapes"].add((name, x + x0, y + y0, x + x1, y + y1))
                    shapes = []
            elif section == "BLOCKAGES":
                match = re.match(r"\s*- LAYER M1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    notch = tuple(int(value) for value in match.groups())
    if die is None or notch is None or not pins:
        sys.exit(f"check_views: no die area, M1 blockage or pins in {path}")
    return die, notch, pins


def read_lef(path):
    """Class, size, pins and obstructions of the one macro in the LEF."""
    macro = {"class": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (to_grid(words[1]), to_grid(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "shapes": set()}
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(to_grid(value) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                macro["pins"][pin]["shapes"].add((layer, *rect))
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def cells(rects, xs, ys):
    """Cells of the grid xs by ys covered by the rectangles."""
    covered = set()
    for x0, y0, x1, y1 in rects:
        for i in range(len(xs) - 1):
            if xs[i] >= x0 and xs[i + 1] <= x1:
                for j in range(len(ys) - 1):
                    if ys[j] >= y0 and ys[j + 1] <= y1:
                        covered.add((i, j))
    return covered


def same_region(first, second):
    """Whether two sets of rectangles cover exactly the same area."""
    xs = sorted({value for rect in first + second for value in (rect[0], rect[2])})
    ys = sorted({value for rect in first + second for value in (rect[1], rect[3])})
    return cells(first, xs, ys) == cells(second, xs, ys)


def area(rects):
    """Area covered by the rectangles, in um2."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    return sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in cells(rects, xs, ys)) / GRID / GRID


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def microns(rect):
    return "(" + " ".join(f"{value / GRID:.3f}" for value in rect) + ")"


def shapes_text(shapes):
    return " ".join(f"{shape[0]} {microns(shape[1:])}" for shape in shapes[:2]) or "-"


def check_lef(args, rows):
    die, notch, def_pins = read_def(args.def_file)
    lef = read_lef(os.path.join(args.views, "rru.lef"))
    outline = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
    print(f"check_views: DEF die {microns(die)}, notch {microns(notch)}, {len(def_pins)} pins")

    rows.append(("lef", "class", "BLOCK", lef["class"], lef["class"] == "BLOCK"))
    size = (die[2] - die[0], die[3] - die[1])
    rows.append(("lef", "size", microns(size), microns(lef["size"] or ()), lef["size"] == size))
    for layer in ["OVERLAP"] + args.layers:
        shapes = lef["obs"].get(layer, [])
        rows.append(("lef", f"{layer} covers the L", f"L of {area(outline):.1f} um2",
                     f"{len(shapes)} boxes of {area(shapes):.1f} um2", same_region(shapes, outline)))
    for layer, shapes in sorted(lef["obs"].items()):
        if layer not in ["OVERLAP"] + args.layers:
            rows.append(("lef", f"{layer} obstructed", "no obstruction", f"{len(shapes)} shapes", False))
        inside = [rect for rect in shapes if overlaps(rect, notch)]
        if inside:
            rows.append(("lef", f"{layer} in the notch", "free", microns(inside[0]), False))

    # Every pin's layers and rectangles, and its direction
    for name in sorted(set(def_pins) | set(lef["pins"])):
        if name not in lef["pins"] or name not in def_pins:
            rows.append(("lef", f"pin {name}", "present" if name in def_pins else "absent",
                         "present" if name in lef["pins"] else "absent", False))
            continue
        expected, found = def_pins[name], lef["pins"][name]
        if expected["direction"] != found["direction"]:
            rows.append(("lef", f"pin {name} direction", expected["direction"], found["direction"], False))
        missing = sorted(expected["shapes"] - found["shapes"])
        extra = sorted(found["shapes"] - expected["shapes"])
        if missing or extra:
            rows.append(("lef", f"pin {name} shapes", shapes_text(missing), shapes_text(extra), False))
    matched = sum(1 for name in def_pins if name in lef["pins"]
                  and def_pins[name]["shapes"] == lef["pins"][name]["shapes"])
    rows.append(("lef", "pins equal to the DEF", str(len(def_pins)), str(matched), matched == len(def_pins)))


def read_arcs(path):
    arcs = {}
    clocks = {}
    if not os.path.exists(path):
        sys.exit(f"check_views: no arcs at {path}")
    for line in open(path):
        words = line.split()
        if words[0] == "port":
            arcs[(words[1], words[2])] = None if words[3] == "-" else float(words[3])
        elif words[0] == "clock":
            clocks[words[1]] = dict(zip(words[2::2], (float(value) for value in words[3::2])))
    return arcs, clocks


def clock_tree_paths(path):
    """Rise values at zero input slew of the model's clock tree path arcs, by clock pin."""
    text = open(path).read()
    found = {}
    for clock in ("core_clk", "ring_clk"):
        start = text.find(f'pin("{clock}")')
        end = text.find("pin(", start + 1)
        block = text[start:end]
        for kind in ("min", "max"):
            match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-\d.]+)', block)
            if match:
                found[(clock, kind)] = float(match.group(1))
    return found


def suffix(grade):
    """Suffix of a grade's work files: none for rru, _1200 for rru_1200."""
    return grade[len("rru"):]


def library_names(path):
    """Library and cell names of a model."""
    text = open(path).read()
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.MULTILINE)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', text, re.MULTILINE)
    return (library.group(1) if library else "none"), cells


def check_models(args, rows, grade):
    for corner in CORNERS:
        name = f"{grade}_{corner}"
        library, cells = library_names(os.path.join(args.views, f"{name}.lib"))
        found = f"library {library}, cell {' '.join(cells) or 'none'}"
        rows.append(("lib", f"{name}.lib names", f"library {name}, cell rru", found,
                     library == name and cells == ["rru"]))


def check_arcs(args, rows, grade):
    table = {}
    insertion = []
    for corner in CORNERS:
        flat, clocks = read_arcs(os.path.join(args.views, "work", f"arcs_flat{suffix(grade)}_{corner}.txt"))
        model, _ = read_arcs(os.path.join(args.views, "work", f"arcs_model{suffix(grade)}_{corner}.txt"))
        for key in sorted(set(flat) | set(model)):
            table.setdefault(key, {})[corner] = (flat.get(key), model.get(key))
        trees = clock_tree_paths(os.path.join(args.views, f"{grade}_{corner}.lib"))
        for clock, figures in clocks.items():
            insertion.append((corner, clock, figures, trees.get((clock, "min")), trees.get((clock, "max"))))

    print(f"\n{grade}: clock arrival at the registers on the routed block without derates, "
          "and the models' clock tree paths (ps)\n")
    header = (f"{'corner':6} {'clock':9} {'registers':>9} {'earliest':>9} {'mean':>9} {'latest':>9} "
              f"{'reference':>9} {'model min':>10} {'model max':>10}  result")
    print(header)
    print("-" * len(header))
    for corner, clock, figures, low, high in insertion:
        good = high is not None and abs(high - figures["latest"]) <= args.tolerance
        print(f"{corner:6} {clock:9} {int(figures['registers']):9} {figures['earliest']:9.1f} {figures['mean']:9.1f} "
              f"{figures['latest']:9.1f} {figures['reference']:9.1f} {low if low is not None else float('nan'):10.1f} "
              f"{high if high is not None else float('nan'):10.1f}  {'ok' if good else 'FAIL'}")
        rows.append(("lib", f"{grade} {corner} {clock} clock tree path", f"latest {figures['latest']:.1f}",
                     "none" if high is None else f"{high:.1f}", good))

    print(f"\n{grade}: arcs of the models against the routed block (ps, model less flat, "
          f"tolerance {args.tolerance:g} ps)\n")
    header = f"{'port':18} {'arc':24}" + "".join(f" {corner + ' flat':>9} {corner + ' model':>9} {'diff':>6}"
                                                  for corner in CORNERS) + "  result"
    print(header)
    print("-" * len(header))
    largest = {}
    for (port, arc), corners in sorted(table.items()):
        line = f"{port:18} {arc:24}"
        good = True
        for corner in CORNERS:
            flat, model = corners.get(corner, (None, None))
            if flat is None or model is None:
                good = False
                line += f" {'-' if flat is None else f'{flat:.2f}':>9} {'-' if model is None else f'{model:.2f}':>9} {'none':>6}"
                continue
            diff = model - flat
            good &= abs(diff) <= args.tolerance
            line += f" {flat:9.2f} {model:9.2f} {diff:+6.2f}"
            if corner not in largest or abs(diff) > abs(largest[corner][0]):
                largest[corner] = (diff, port, arc)
        print(line + ("  ok" if good else "  FAIL"))
        rows.append(("arcs", f"{grade} {port} {arc}", "within tolerance", "yes" if good else "no", good))
    print()
    for corner in CORNERS:
        arcs = sum(1 for corners in table.values() if corner in corners)
        if corner in largest:
            diff, port, arc = largest[corner]
            print(f"check_views: {grade} {corner}: {arcs} arcs, largest difference {diff:+.2f} ps ({port} {arc})")
        else:
            print(f"check_views: {grade} {corner}: no arc timed on both sides")
    print()


def read_endpoints(path):
    if not os.path.exists(path):
        sys.exit(f"check_views: no endpoints at {path}")
    return {tuple(line.split()[:3]): float(line.split()[3]) for line in open(path) if line.strip()}


def check_constraints(args, rows, grade):
    for mode in MODES:
        name = f"{grade}_{mode}"
        reads = [line.strip() for line in open(os.path.join(args.views, f"{name}.sdc"))
                 if re.match(r"\s*(source|read_sdc)\b|.*at_mean_arrival", line)]
        rows.append(("sdc", f"{name} reads no other file", "none", reads[0] if reads else "none", not reads))
        source = read_endpoints(os.path.join(args.views, "work", f"{name}_source.txt"))
        written = read_endpoints(os.path.join(args.views, "work", f"{name}_written.txt"))
        differ = [key for key in set(source) | set(written)
                  if key not in source or key not in written or abs(source[key] - written[key]) > 0.01]
        rows.append(("sdc", f"{name} endpoints as the mode's own", f"{len(source)} endpoints",
                     f"{len(differ)} differ", bool(source) and not differ))


def check_doc(args, rows):
    """Whether the guide's pin map is the one of this layout."""
    generated = open(os.path.join(args.views, "rru_pins.rst")).read().splitlines()
    lines = open(args.doc).read().splitlines() if os.path.exists(args.doc) else []
    start = next((index for index, line in enumerate(lines) if line.startswith(".. pin map,")), None)
    end = next((index for index, line in enumerate(lines) if line == ".. end of pin map"), None)
    if start is None or end is None:
        rows.append(("doc", "pin map in the guide", "present", "absent", False))
        return
    table = "\n".join(lines[start + 1:end]).strip().splitlines()
    rows.append(("doc", "pin map as the layout", f"{len(generated)} lines",
                 "equal" if table == generated else "differs, run make views-doc", table == generated))


def check_copies(args, rows):
    for name in COPIES:
        final = os.path.join(os.path.dirname(args.def_file), name)
        view = os.path.join(args.views, name)
        same = os.path.exists(view) and filecmp.cmp(final, view, shallow=False)
        rows.append(("copy", name, "as final", "equal" if same else "differs", same))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--grades", nargs="+", required=True, help="speed grades, each with its own models and SDC")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that must be obstructed over the L")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest arc difference, ps")
    parser.add_argument("--doc", help="guide whose pin map must equal the views' one")
    args = parser.parse_args()

    rows = []
    print(f"check_views: {args.views} against {args.def_file}", flush=True)
    check_copies(args, rows)
    check_lef(args, rows)
    if args.doc:
        check_doc(args, rows)
    for grade in args.grades:
        check_constraints(args, rows, grade)
        check_models(args, rows, grade)
        check_arcs(args, rows, grade)

    failed = [row for row in rows if not row[4]]
    shown = [row for row in rows if row[0] != "arcs" or not row[4]]
    header = f"{'view':5} {'item':44} {'design':>36} {'view':>36}  result"
    print(header)
    print("-" * len(header))
    for kind, item, expected, found, good in shown:
        print(f"{kind:5} {item[:44]:44} {expected[:36]:>36} {found[:36]:>36}  {'ok' if good else 'FAIL'}")
    print(f"check_views: {len(rows) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
