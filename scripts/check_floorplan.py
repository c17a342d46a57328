#!/usr/bin/env python3
"""Floorplan and scan check of the placed rru."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5
ASPECT = 1.6
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
PIN_LAYERS = {"vertical": {"M4", "M6"}, "horizontal": {"M5", "M7"}}
# The notch's obstruction on the pin layers stands this far back from the L, in um
PIN_LAYER_SETBACK = 0.096
CORE_CHAINS = 16
# Flops by which the longest core chain may exceed the shortest
CHAIN_SPREAD = 1
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# Edge of every port, from the port table. The reference stream's upper
# half enters on the notch's west edge, the rest of it on the lower edge.
REF_WEST_BITS = range(128, 256)
PORT_EDGES = [
    (r"(si|pix)_.*", "west"),
    (r"req_.*", "notch_west"),
    (r"ref_tdata\[(\d+)\]", lambda bit: "notch_west" if int(bit) in REF_WEST_BITS else "notch_south"),
    (r"ref_.*", "notch_south"),
    (r"(dec|ring|scan)_.*|core_clk|core_rst_n|ring_clk|ring_rst_n|test_mode", "south"),
]


def port_edge(name):
    for pattern, edge in PORT_EDGES:
        match = re.fullmatch(pattern, name)
        if match:
            return edge(*match.groups()) if callable(edge) else edge
    return None


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = [(int(x), int(y), int(n) * int(step))
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x), int(y), orient)
        self.pins = {}
        for block in section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
            if not place:
                self.pins[name] = []
                continue
            px, py = int(place.group(1)), int(place.group(2))
            self.pins[name] = [(layer, px + int(a), py + int(b), px + int(c), py + int(d)) for layer, a, b, c, d in shapes]
        self.blockages = [(kind, [int(v) for v in box]) for kind, *box in re.findall(
            r"- (LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
        self.special = section(text, "SPECIALNETS")
        self.nets = {}
        for block in section(text, "NETS").split("\n    - ")[1:]:
            name = block.split()[0]
            head = block.split("+")[0]
            self.nets[name] = (re.findall(r"\( (\S+) (\S+) \)", head), block)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with lef/")
    parser.add_argument("--utilization", type=float, nargs=2, default=(0.45, 0.60), metavar=("MIN", "MAX"))
    args = parser.parse_args()

    faults = []

    def fault(message):
        faults.append(message)
        if len(faults) <= 20:
            print("FAIL " + message)

    print("check_floorplan: reading %s" % args.def_file)
    design = Def(args.def_file)
    sizes = lef_sizes(args.platform)
    if not design.components or not design.rows:
        sys.exit("check_floorplan: no placed components or rows in %s" % args.def_file)
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    # Outline and notch
    notch = None
    print("check_floorplan: outline %.3f x %.3f um" % (width, height))
    if abs(width / height - ASPECT) > 0.02:
        fault("outline ratio %.3f, not %.1f" % (width / height, ASPECT))
    placement_blocks = [box for kind, box in design.blockages if kind == "PLACEMENT"]
    layer_blocks = {kind.split()[1]: box for kind, box in design.blockages if kind.startswith("LAYER")}
    if "M1" in layer_blocks:
        notch = layer_blocks["M1"]
    else:
        fault("no routing obstruction marks the notch")
        notch = [x1 - int(NOTCH_WIDTH * (x1 - x0)), y1 - int(NOTCH_HEIGHT * (y1 - y0)), x1, y1]
    if abs((x1 - notch[0]) / (x1 - x0) - NOTCH_WIDTH) > 0.01 or abs((y1 - notch[1]) / (y1 - y0) - NOTCH_HEIGHT) > 0.01 \
            or notch[2:] != [x1, y1]:
        fault("the notch %s is not the north-east %d%% x %d%%" % (notch, NOTCH_WIDTH * 100, NOTCH_HEIGHT * 100))
    setback = round(PIN_LAYER_SETBACK * dbu)
    for layer in ("M%d" % i for i in range(1, 10)):
        wanted = notch
        if layer in PIN_LAYERS["vertical"] | PIN_LAYERS["horizontal"]:
            wanted = [notch[0] + setback, notch[1] + setback] + notch[2:]
        if layer_blocks.get(layer) != wanted:
            fault("%s is not obstructed over the notch" % layer)
    if not any(box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= x1 and box[3] >= y1 for box in placement_blocks):
        fault("no placement blockage covers the notch")

    # Rows, cells and macros in the L
    core_x = min(x for x, _, _ in design.rows)
    core_y = min(y for _, y, _ in design.rows)
    inset_x, inset_y = core_x - x0, core_y - y0
    keepout = [notch[0] - inset_x, notch[1] - inset_y, x1, y1]
    for x, y, length in design.rows:
        if overlaps((x, y, x + length, y + 1), keepout):
            fault("row at (%.3f %.3f) reaches into the notch" % (x / dbu, y / dbu))
    cell_area = macro_area = 0.0
    macros = []
    unknown = set()
    for name, (master, x, y, orient) in design.components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        box = (x, y, x + round(w * dbu), y + round(h * dbu))
        if re.match(r"fakeram", master):
            macro_area += w * h
            macros.append((name, master, box, orient))
        elif not master.startswith("FILLER"):
            cell_area += w * h
        if overlaps(box, keepout) or box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            fault("%s lies in the notch or off the die" % name)
    if unknown:
        fault("no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
    core_area = ((x1 - inset_x) - core_x) * ((y1 - inset_y) - core_y) / dbu ** 2
    l_area = core_area - (x1 - inset_x - keepout[0]) * (y1 - inset_y - keepout[1]) / dbu ** 2
    utilization = (cell_area + macro_area) / l_area
    print("check_floorplan: utilization of the L %.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2)"
          % (100 * utilization, cell_area, macro_area, l_area))
    if not args.utilization[0] <= utilization <= args.utilization[1]:
        fault("utilization of the L %.1f%% is outside %.0f%% to %.0f%%"
              % (100 * utilization, 100 * args.utilization[0], 100 * args.utilization[1]))

    # Macros: R0 or MY, on the row grid, apart
    print("check_floorplan: %d macros" % len(macros))
    if len(macros) != 7:
        fault("expected 7 SRAM macros, found %d" % len(macros))
    for index, (name, master, box, orient) in enumerate(macros):
        if orient not in ("N", "FN"):
            fault("%s is oriented %s, not R0 or MY" % (name, orient))
        if (box[1] - core_y) % 270:
            fault("%s at y %.3f is off the row grid" % (name, box[1] / dbu))
        for other in macros[index + 1:]:
            if overlaps(box, other[2]):
                fault("%s overlaps %s" % (name, other[0]))

    # Pins on their edges and layers, none in the notch
    for name, shapes in design.pins.items():
        if name in ("VDD", "VSS"):
            if not shapes or any(layer != "M9" for layer, *_ in shapes):
                fault("supply pin %s is not on M9" % name)
            continue
        edge = port_edge(name)
        if edge is None or not shapes:
            fault("port %s has no pin or no edge" % name)
            continue
        layer, a, b, c, d = shapes[0]
        on_edge = {
            "west": a == x0 and layer in PIN_LAYERS["vertical"],
            "south": b == y0 and layer in PIN_LAYERS["horizontal"],
            "notch_west": c == notch[0] and b >= notch[1] and layer in PIN_LAYERS["vertical"],
            "notch_south": d == notch[1] and a >= notch[0] and layer in PIN_LAYERS["horizontal"],
        }[edge]
        if not on_edge:
            fault("pin %s on %s at (%.3f %.3f) is not on the %s edge" % (name, layer, a / dbu, b / dbu, edge))
        if overlaps((a, b, c, d), notch):
            fault("pin %s lies in the notch" % name)

    # Wires: signals on M1 to M7, nothing in the notch
    for layer, width_text, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ ((?:\( [-\d*]+ [-\d*]+ [-\d*]* ?\) ?)+)",
                                                design.special):
        coords = re.findall(r"\( (\S+) (\S+)", points)
        xs = [int(v) for v, _ in coords if v != "*"]
        ys = [int(v) for _, v in coords if v != "*"]
        half = int(width_text) // 2
        horizontal = len(set(ys)) == 1
        box = (min(xs) - (0 if horizontal else half), min(ys) - (half if horizontal else 0),
               max(xs) + (0 if horizontal else half), max(ys) + (half if horizontal else 0))
        if overlaps(box, notch):
            fault("supply wire on %s at (%.3f %.3f) enters the notch" % (layer, box[0] / dbu, box[1] / dbu))
    for name, (_, block) in design.nets.items():
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", block):
            if layer not in SIGNAL_LAYERS:
                fault("net %s is routed on %s" % (name, layer))

    check_chains(design, fault)

    if faults:
        print("check_floorplan: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("check_floorplan: PASS")


def check_chains(design, fault):
    pins_on_net = {}
    net_of = defaultdict(dict)
    for net, (connections, _) in design.nets.items():
        pins_on_net[net] = connections
        for inst, pin in connections:
            net_of[inst][pin] = net
    master = {name: value[0] for name, value in design.components.items()}

    def trace(net, pins, depth=0):
        """Pins of kind `pins` reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in pins_on_net.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin in pins and master.get(inst, "").startswith("SDF"):
                found.append((inst, pin))
            elif PASS_THROUGH.match(master.get(inst, "")) and pin == "A" and depth < 20:
                found += trace(net_of[inst].get("Y"), pins, depth + 1)
        return found

    def clock_root(inst):
        net = net_of[inst].get("CLK")
        for _ in range(60):
            drivers = [(i, p) for i, p in pins_on_net.get(net, []) if i == "PIN" or p in ("Y", "GCLK")]
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            net = net_of[driver].get("A") or net_of[driver].get("CLK")
        return None

    def source_flop(inst):
        net = net_of[inst].get("D")
        for _ in range(20):
            drivers = [(i, p) for i, p in pins_on_net.get(net, []) if i != "PIN" and p in ("Y", "QN", "Q")]
            if not drivers:
                return None
            driver, pin = drivers[0]
            if pin in ("QN", "Q"):
                return driver
            if not PASS_THROUGH.match(master.get(driver, "")):
                return None
            net = net_of[driver].get("A")
        return None

    scan_flops = {name for name, m in master.items() if m.startswith("SDF")}
    chained = set()
    lengths = {}
    inputs = [re.fullmatch(r"scan_in\[(\d+)\]", name) for name in design.pins]
    indices = {int(match.group(1)) for match in inputs if match}
    print("check_floorplan: %d scan inputs" % len(indices))
    if len(indices) != CORE_CHAINS + 1:
        fault("%d chains, not %d" % (len(indices), CORE_CHAINS + 1))
    for index in sorted(indices | set(range(CORE_CHAINS + 1))):
        start = "scan_in[%d]" % index
        stop = "scan_out[%d]" % index
        net = next((n for n, conns in pins_on_net.items() if ("PIN", start) in conns), None)
        chain = []
        while net is not None:
            reached = [r for r in trace(net, ("SI",)) if r != ("PIN", start)]
            flops = [inst for inst, pin in reached if inst != "PIN"]
            ports = [pin for inst, pin in reached if inst == "PIN"]
            if stop in ports or len(flops) != 1 or flops[0] in chained or len(chain) > len(scan_flops):
                break
            chain.append(flops[0])
            chained.add(flops[0])
            net = net_of[flops[0]].get("QN")
        else:
            reached = []
        ended = net is not None and ("PIN", stop) in trace(net, ("SI",))
        domain = "ring_clk" if index == CORE_CHAINS else "core_clk"
        roots = {clock_root(inst) for inst in chain}
        print("check_floorplan: chain %2d has %4d flops on %s" % (index, len(chain), ", ".join(sorted(map(str, roots)))))
        lengths[index] = len(chain)
        if not ended or not chain:
            fault("chain %d does not run from %s to %s" % (index, start, stop))
        if roots - {domain}:
            fault("chain %d mixes clocks %s" % (index, ", ".join(sorted(map(str, roots)))))
        if chain:
            source = source_flop(chain[-1])
            if source and clock_root(source) not in (None, domain):
                fault("chain %d ends on %s, the first stage of a crossing" % (index, chain[-1]))
    core = [lengths[index] for index in range(CORE_CHAINS)]
    print("check_floorplan: core chains of %d to %d flops" % (min(core), max(core)))
    if max(core) - min(core) > CHAIN_SPREAD:
        fault("the core chains hold %d to %d flops, more than %d apart" % (min(core), max(core), CHAIN_SPREAD))
    missing = scan_flops - chained
    if missing:
        fault("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))


if __name__ == "__main__":
    main()
