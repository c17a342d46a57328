#!/usr/bin/env python3
"""Spare cell groups of a layout"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

# Cells of each kind of group by role: master and count
COMMON = [("nand", "NAND2x1", 2), ("nor", "NOR2x1", 2), ("aoi", "AOI22x1", 1), ("oai", "OAI22x1", 1),
          ("inv", "INVx1", 2), ("buffer", "BUFx4", 1), ("hold", "HB2xp67", 2), ("tiehi", "TIEHIx1", 1),
          ("tielo", "TIELOx1", 1)]
SMALL = [("flop", "SDFHx1", 2), ("select", "AO22x1", 1), ("select_inverter", "INVx1", 1), ("xor", "XOR2x1", 1)]
LARGE = [("flop", "SDFHx1", 4), ("select", "AO22x1", 6), ("select_inverter", "INVx1", 1), ("xor", "XOR2x1", 3)]
CONTENTS = {"core": SMALL + COMMON, "ring": SMALL + COMMON, "answer": LARGE + COMMON, "decision": LARGE + COMMON}
RING_KINDS = {"ring"}
TIES = {"tiehi": ("H", "high"), "tielo": ("L", "low")}

# The groups list gives orientations as the database names them
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
# Repair puts inverter pairs, the clock inverters among them, as well as
# buffers on the scan and scan enable nets
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CHAIN_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|fakeram)")


class Fault(Exception):
    pass


def elapsed(start):
    return "%.1f s" % (time.time() - start)


def say(message):
    print("spare-check: %s" % message, flush=True)


def read_lefs(paths):
    """Size in um and pin directions of every macro."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Fault("cannot read LEF %s: %s" % (path, error.strerror))
        macro = pin = None
        count = 0
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                    count += 1
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = pin = None
        if not count:
            raise Fault("no macro in LEF %s" % path)
    return masters


class Design:
    """Components, ports and net connections of a DEF."""

    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}

    def pins_of(self):
        pins = defaultdict(dict)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    pins[inst][pin] = net
        return pins

    def port_nets(self):
        return {pin: net for net, connections in self.nets.items() for inst, pin in connections if inst == "PIN"}


def section_count(words, name, path):
    if len(words) < 3 or not words[1].isdigit():
        raise Fault("%s: cannot read the %s header" % (path, name))
    return int(words[1])


def read_def(path, with_nets=True):
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise Fault("cannot read DEF %s: %s" % (path, error.strerror))
    seen = set()
    expected = {}
    section = None
    pending = ""
    net = None
    connections = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                # skip the routing lines, which never start with a dash
                text = line.lstrip()
                if connections is None:
                    if text.startswith("- "):
                        words = text.split()
                        net = words[1]
                        if net in design.nets:
                            raise Fault("%s:%d: net %s given twice" % (path, number, net))
                        connections = []
                        design.nets[net] = connections
                        words = words[2:]
                    elif text.startswith("END NETS"):
                        section = None
                        seen.add("NETS")
                        continue
                    else:
                        continue
                else:
                    words = text.split()
                pending_words = pending.split() + words if pending else words
                pending = ""
                index = 0
                while index < len(pending_words):
                    word = pending_words[index]
                    if word == "(":
                        if len(pending_words) < index + 4:
                            pending = " ".join(pending_words[index:])
                            break
                        if pending_words[index + 3] != ")":
                            raise Fault("%s:%d: cannot read the connections of net %s" % (path, number, net))
                        connections.append((pending_words[index + 1], pending_words[index + 2]))
                        index += 4
                    elif word.startswith("+") or word == ";":
                        connections = None
                        break
                    else:
                        raise Fault("%s:%d: cannot read the connections of net %s" % (path, number, net))
                continue

            if section == "COMPONENTS":
                text = line.strip()
                if text.startswith("END COMPONENTS"):
                    if pending:
                        raise Fault("%s:%d: component without its end" % (path, number))
                    section = None
                    seen.add("COMPONENTS")
                    continue
                pending = pending + " " + text if pending else text
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                if not match:
                    raise Fault("%s:%d: cannot read component line: %s" % (path, number, pending[:120]))
                name, master, rest = match.groups()
                found = LOCATION.search(rest)
                if found:
                    place = (int(found.group(2)), int(found.group(3)), found.group(4), found.group(1))
                elif "UNPLACED" in rest:
                    place = (None, None, None, "UNPLACED")
                else:
                    raise Fault("%s:%d: component %s has no location" % (path, number, name))
                if name in design.components:
                    raise Fault("%s:%d: component %s given twice" % (path, number, name))
                design.components[name] = (master,) + place
                pending = ""
                continue

            if section == "PINS":
                text = line.strip()
                if text.startswith("END PINS"):
                    section = None
                    seen.add("PINS")
                elif text.startswith("- "):
                    port = text.split()[1]
                    design.ports[port] = None
                    found = re.search(r"\+ DIRECTION (\w+)", text)
                    if found:
                        design.ports[port] = found.group(1)
                elif "+ DIRECTION" in text:
                    design.ports[port] = re.search(r"\+ DIRECTION (\w+)", text).group(1)
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design.units = int(words[3])
            elif words[0] == "COMPONENTS":
                expected["COMPONENTS"] = section_count(words, "COMPONENTS", path)
                section = "COMPONENTS"
            elif words[0] == "PINS":
                expected["PINS"] = section_count(words, "PINS", path)
                section = "PINS"
            elif words[0] == "NETS":
                expected["NETS"] = section_count(words, "NETS", path)
                if not with_nets:
                    seen.add("NETS")
                    break
                section = "NETS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                seen.add("END DESIGN")

    if section is not None:
        raise Fault("%s: the %s section has no end" % (path, section))
    for name in ["COMPONENTS", "PINS", "NETS"]:
        if name not in seen:
            raise Fault("%s: no %s section" % (path, name))
    if with_nets and "END DESIGN" not in seen:
        raise Fault("%s: no END DESIGN line" % path)
    if design.units is None:
        raise Fault("%s: no UNITS line" % path)
    found = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for name, count in expected.items():
        if name in seen and name in found and (with_nets or name != "NETS") and found[name] != count:
            raise Fault("%s: the %s section holds %d entries against its count of %d" % (path, name, found[name], count))
    return design


def read_groups(path):
    """Cells of the groups list as {cell: (group, kind, role, master, x, y, orient)}."""
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fault("cannot read the groups list %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 8 or words[2] not in CONTENTS or words[7] not in ORIENTS:
                raise Fault("%s:%d: cannot read line: %s" % (path, number, line.strip()))
            cell, group, kind, role, master, x, y, orient = words
            try:
                cells[cell] = (group, kind, role, master, float(x), float(y), orient)
            except ValueError:
                raise Fault("%s:%d: cannot read line: %s" % (path, number, line.strip()))
    if not cells:
        raise Fault("no spare cell in %s" % path)
    return cells


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                       for column, (value, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join("  " + line for line in lines)


class Check:

    def __init__(self, args):
        self.args = args
        self.faults = []

    def fail(self, message):
        self.faults.append(message)

    def load(self):
        args = self.args
        start = time.time()
        say("reading %d LEFs" % len(args.lef))
        self.masters = read_lefs(args.lef)
        say("%d masters (%s)" % (len(self.masters), elapsed(start)))

        start = time.time()
        say("reading %s" % args.def_file)
        self.design = read_def(args.def_file)
        design = self.design
        say("%d components, %d ports, %d nets (%s)"
            % (len(design.components), len(design.ports), len(design.nets), elapsed(start)))
        self.pins = design.pins_of()
        self.port_net = design.port_nets()
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst != "PIN" and inst not in design.components:
                    raise Fault("net %s names %s, which is no component" % (net, inst))

        self.cells = read_groups(args.groups)
        self.groups = defaultdict(list)
        for cell, record in self.cells.items():
            self.groups[record[0]].append(cell)
        say("%d groups, %d cells in %s" % (len(self.groups), len(self.cells), args.groups))

    def master(self, inst):
        return self.design.components[inst][0]

    def macro(self, inst):
        macro = self.masters.get(self.master(inst))
        if macro is None:
            raise Fault("no LEF gives the master %s of %s" % (self.master(inst), inst))
        return macro

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design.ports.get(pin) == "INPUT" else "INPUT"
        return self.macro(inst)["pins"].get(pin)

    def inputs(self, inst):
        return [pin for pin, direction in self.macro(inst)["pins"].items() if direction == "INPUT"]

    def outputs(self, inst):
        return [pin for pin, direction in self.macro(inst)["pins"].items() if direction == "OUTPUT"]

    def driver(self, net):
        found = [(inst, pin) for inst, pin in self.design.nets[net] if self.direction(inst, pin) == "OUTPUT"]
        return found[0] if len(found) == 1 else None

    # Groups, cells and their places
    def check_groups(self):
        design = self.design
        flavour = "_ASAP7_75t_%s" % self.args.flavour
        units = design.units
        for group, members in sorted(self.groups.items()):
            kind = self.cells[members[0]][1]
            listed = {self.cells[cell][1] for cell in members}
            if len(listed) > 1:
                self.fail("group %s is listed with kinds %s" % (group, ", ".join(sorted(listed))))
            expected = set()
            for role, master, count in CONTENTS[kind]:
                for index in range(count):
                    name = "%s_%s%d" % (group, role, index)
                    expected.add(name)
                    if name in self.cells and (self.cells[name][2], self.cells[name][3]) != (role, master + flavour):
                        self.fail("%s is listed as %s %s, not %s %s" % (name, self.cells[name][2], self.cells[name][3],
                                                                       role, master + flavour))
            for name in sorted(expected - set(members)):
                self.fail("group %s lacks %s in the groups list" % (group, name))
            for name in sorted(set(members) - expected):
                self.fail("group %s lists %s, which a %s group does not hold" % (group, name, kind))

            absent = [cell for cell in members if cell not in design.components]
            if len(absent) == len(members):
                self.fail("group %s is missing from the layout (%d cells)" % (group, len(members)))
                continue
            if absent:
                self.fail("group %s is incomplete: %d of %d cells missing, such as %s"
                          % (group, len(absent), len(members), absent[0]))
            for cell in sorted(set(members) - set(absent)):
                _, _, role, master, x, y, orient = self.cells[cell]
                placed_master, placed_x, placed_y, placed_orient, status = design.components[cell]
                if placed_master != master:
                    self.fail("%s is %s, not %s" % (cell, placed_master, master))
                if placed_x is None:
                    self.fail("%s is not placed" % cell)
                    continue
                if (placed_x, placed_y) != (round(x * units), round(y * units)):
                    self.fail("%s is at (%.3f, %.3f), not at (%.3f, %.3f)"
                              % (cell, placed_x / units, placed_y / units, x, y))
                if placed_orient != ORIENTS[orient]:
                    self.fail("%s is %s, not %s" % (cell, placed_orient, ORIENTS[orient]))

        strays = sorted(name for name in design.components if name.startswith("spare_") and name not in self.cells)
        if strays:
            self.fail("%d spare cells are in no listed group, such as %s" % (len(strays), strays[0]))

    # Ties on every input
    def check_ties(self):
        present = [cell for cell in self.cells if cell in self.design.components]
        if self.args.scan_enable not in self.port_net:
            raise Fault("no net on the port %s" % self.args.scan_enable)
        tied = 0
        for cell in sorted(present):
            group, kind, role = self.cells[cell][:3]
            pins = self.pins.get(cell, {})
            ties = {"%s_low" % group, "%s_high" % group}
            if role in TIES:
                pin, level = TIES[role]
                if pins.get(pin) != "%s_%s" % (group, level):
                    self.fail("%s %s drives %s, not %s_%s" % (cell, pin, pins.get(pin) or "no net", group, level))
                continue
            checked = ["D"] if role == "flop" else self.inputs(cell)
            for pin in checked:
                net = pins.get(pin)
                if net is None:
                    self.fail("%s input %s is not connected" % (cell, pin))
                elif net not in ties:
                    self.fail("%s input %s is on %s, not on a tie net of %s" % (cell, pin, net, group))
                else:
                    tied += 1
            if role == "flop":
                net = pins.get("SE")
                source, passed = self.trace_back(net, CHAIN_BUFFER) if net else (None, [])
                inverters = sum(bool(INVERTER.match(self.master(inst))) for inst in passed)
                if source != ("PIN", self.args.scan_enable) or inverters % 2:
                    self.fail("%s SE is on %s, which %s does not drive through buffers"
                              % (cell, net or "no net", self.args.scan_enable))

        # tie nets feed their own group alone
        for group, members in self.groups.items():
            for level in ("low", "high"):
                net = "%s_%s" % (group, level)
                for inst, pin in self.design.nets.get(net, []):
                    if inst not in members:
                        self.fail("tie net %s also reaches %s %s" % (net, inst, pin))
        say("%d spare inputs on tie nets" % tied)

    # Outputs of combinational spares
    def check_outputs(self):
        unloaded = 0
        for cell in sorted(self.cells):
            group, kind, role = self.cells[cell][:3]
            if role in TIES or role == "flop" or cell not in self.design.components:
                continue
            for pin in self.outputs(cell):
                net = self.pins.get(cell, {}).get(pin)
                others = [connection for connection in self.design.nets.get(net, []) if connection != (cell, pin)]
                if others:
                    self.fail("%s output %s drives %s, which also reaches %s" % (cell, pin, net, " ".join(others[0])))
                else:
                    unloaded += 1
        say("%d spare outputs unloaded" % unloaded)

    def trace_back(self, net, passes):
        """Source of a net through the cells whose master matches passes, with the cells passed."""
        passed = []
        while True:
            driver = self.driver(net)
            if driver is None:
                return ("no single driver of %s" % net, None), passed
            inst, pin = driver
            if inst == "PIN" or not passes.match(self.master(inst)):
                return driver, passed
            inputs = self.inputs(inst)
            if len(inputs) != 1 or self.pins.get(inst, {}).get(inputs[0]) is None:
                return driver, passed
            passed.append(inst)
            if len(passed) > 256:
                return ("a loop at %s" % inst, None), passed
            net = self.pins[inst][inputs[0]]

    # Spare flops on ungated clock leaves
    def check_clocks(self):
        by_clock = Counter()
        levels = defaultdict(list)
        for cell in sorted(self.cells):
            group, kind, role = self.cells[cell][:3]
            if role != "flop" or cell not in self.design.components:
                continue
            clock = self.args.ring_clock if kind in RING_KINDS else self.args.core_clock
            net = self.pins.get(cell, {}).get("CLK")
            if net is None:
                self.fail("%s CLK is not connected" % cell)
                continue
            (inst, pin), passed = self.trace_back(net, CLOCK_BUFFER)
            if inst != "PIN":
                what = inst if pin is None else "%s (%s)" % (inst, self.master(inst))
                self.fail("%s CLK on %s reaches %s on the way to %s" % (cell, net, what, clock))
                continue
            if pin != clock:
                self.fail("%s CLK on %s comes from %s, not %s" % (cell, net, pin, clock))
                continue
            inverters = sum(bool(INVERTER.match(self.master(inst))) for inst in passed)
            if inverters % 2:
                self.fail("%s CLK on %s passes %d inverters from %s" % (cell, net, inverters, clock))
                continue
            by_clock[clock] += 1
            levels[clock].append(len(passed))
        rows = [[clock, by_clock[clock], min(levels[clock]), max(levels[clock])] for clock in sorted(by_clock)]
        print(table(rows, ["clock", "spare flops", "fewest buffers", "most buffers"]), flush=True)
        self.flops_by_clock = by_clock

    def stage(self, net):
        """Scan inputs and ports that net reaches through buffers, with every other load passed on the way."""
        found = []
        others = []
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.design.nets[current]:
                if inst == "PIN":
                    if self.design.ports.get(pin) != "INPUT":
                        (found if pin.startswith("scan_out[") else others).append((inst, pin))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif CHAIN_BUFFER.match(master) and pin in self.inputs(inst) and len(self.outputs(inst)) == 1:
                    out = self.pins[inst].get(self.outputs(inst)[0])
                    if out is not None and out not in seen:
                        seen.add(out)
                        pending.append(out)
                else:
                    others.append((inst, pin))
        return found, others

    # Scan chains through the spare flops
    def check_chains(self):
        args = self.args
        chain_of = {}
        lengths = []
        for chain in range(args.chains):
            net = self.port_net.get("scan_in[%d]" % chain)
            if net is None:
                self.fail("chain %d: no net on scan_in[%d]" % (chain, chain))
                lengths.append(None)
                continue
            order = []
            end = "scan_out[%d]" % chain
            while True:
                found, others = self.stage(net)
                if len(found) != 1:
                    what = ", ".join(" ".join(item) for item in found) or "no scan input"
                    self.fail("chain %d: after %d flops the chain reaches %s" % (chain, len(order), what))
                    break
                inst, pin = found[0]
                if order and order[-1] in self.cells and others:
                    self.fail("%s QN also reaches %s" % (order[-1], " ".join(others[0])))
                if inst == "PIN":
                    if pin != end:
                        self.fail("chain %d ends at %s" % (chain, pin))
                    break
                if inst in chain_of:
                    self.fail("chain %d reaches %s, which is on chain %d already" % (chain, inst, chain_of[inst]))
                    break
                chain_of[inst] = chain
                order.append(inst)
                net = self.pins[inst].get("QN")
                if net is None:
                    self.fail("chain %d: %s QN is not connected" % (chain, inst))
                    break
            lengths.append(len(order))
            spares = sum(1 for inst in order if inst in self.cells)
            say("chain %2d: %4d flops, %d spare" % (chain, len(order), spares))

        for cell in sorted(self.cells):
            group, kind, role = self.cells[cell][:3]
            if role != "flop" or cell not in self.design.components:
                continue
            if cell not in chain_of:
                self.fail("spare flop %s is in no chain" % cell)
                continue
            ring = kind in RING_KINDS
            if ring != (chain_of[cell] >= args.core_chains):
                self.fail("spare flop %s of a %s group is on chain %d" % (cell, kind, chain_of[cell]))

        core = [length for length in lengths[:args.core_chains] if length is not None]
        if core and max(core) - min(core) > 1:
            self.fail("core chains hold %d to %d flops, more than one apart" % (min(core), max(core)))
        flops = sum(1 for master, *_ in self.design.components.values() if SCAN_FLOP.match(master))
        say("%d of %d scan flops in %d chains, core chains %d to %d flops"
            % (len(chain_of), flops, args.chains, min(core or [0]), max(core or [0])))

    def box(self, inst):
        master, x, y, orient, status = self.design.components[inst]
        size = self.macro(inst)["size"]
        if size is None:
            raise Fault("no LEF gives the size of %s (%s)" % (master, inst))
        width, height = size
        if orient in TURNED:
            width, height = height, width
        units = self.design.units
        return x / units, y / units, width, height

    # Distance from every logic cell to its nearest group
    def check_reach(self):
        centres = []
        for group, members in sorted(self.groups.items()):
            boxes = []
            for cell in members:
                if cell in self.design.components and self.design.components[cell][1] is not None:
                    x, y, width, height = self.box(cell)
                    boxes.append((x, y, x + width, y + height))
            if boxes:
                centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
        if not centres:
            raise Fault("no spare group is placed")

        distances = []
        far = []
        worst = None
        for inst, (master, x, y, orient, status) in self.design.components.items():
            if inst in self.cells or NOT_LOGIC.match(master):
                continue
            if x is None:
                self.fail("%s is not placed" % inst)
                continue
            left, bottom, width, height = self.box(inst)
            cx, cy = left + width / 2, bottom + height / 2
            distance = min(abs(cx - gx) + abs(cy - gy) for gx, gy in centres)
            distances.append(distance)
            if distance > self.args.reach:
                far.append((distance, inst, cx, cy))
            if worst is None or distance > worst[0]:
                worst = (distance, inst, cx, cy)
        if not distances:
            raise Fault("no logic cell to measure the reach of")

        distances.sort()
        count = len(distances)
        mean = sum(distances) / count
        rows = []
        width = 5.0
        top = int(distances[-1] // width) + 1
        bins = Counter(int(d // width) for d in distances)
        for index in range(top):
            rows.append(["%g-%g" % (index * width, (index + 1) * width), bins[index], "%.1f%%" % (100.0 * bins[index] / count)])
        print(table(rows, ["reach (um)", "cells", "share"]), flush=True)
        percentile = {p: distances[min(count - 1, int(p / 100.0 * count))] for p in (50, 90, 99)}
        say("reach over %d logic cells to %d group centres: worst %.1f um (%s at %.1f, %.1f), mean %.1f um, "
            "50/90/99th %.1f/%.1f/%.1f um"
            % (count, len(centres), worst[0], worst[1], worst[2], worst[3], mean,
               percentile[50], percentile[90], percentile[99]))
        for distance, inst, cx, cy in sorted(far, reverse=True)[:10]:
            say("%.1f um from the nearest group: %s at (%.1f, %.1f)" % (distance, inst, cx, cy))
        if far:
            self.fail("%d logic cells are more than %g um from every group, the worst %.1f um (%s)"
                      % (len(far), self.args.reach, worst[0], worst[1]))
        self.worst = worst[0]

    def report_counts(self):
        kinds = defaultdict(lambda: [set(), 0, 0])
        roles = Counter()
        for cell, (group, kind, role, *_) in self.cells.items():
            if cell not in self.design.components:
                continue
            kinds[kind][0].add(group)
            kinds[kind][1] += 1
            kinds[kind][2] += role == "flop"
            roles[role, self.master(cell)] += 1
        rows = [[kind, len(groups), cells, flops] for kind, (groups, cells, flops) in sorted(kinds.items())]
        rows.append(["all", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows)])
        print(table(rows, ["kind", "groups", "cells", "flops"]), flush=True)
        rows = [[role, master, count] for (role, master), count in sorted(roles.items())]
        print(table(rows, ["role", "master", "cells"]), flush=True)

    def run(self):
        self.load()
        self.report_counts()
        steps = [("groups and places", self.check_groups), ("ties", self.check_ties),
                 ("unloaded outputs", self.check_outputs), ("clock leaves", self.check_clocks),
                 ("scan chains", self.check_chains), ("reach", self.check_reach)]
        for title, step in steps:
            start = time.time()
            before = len(self.faults)
            say("checking %s" % title)
            step()
            say("%s: %d new faults (%s)" % (title, len(self.faults) - before, elapsed(start)))
        return ", ".join("%d on %s" % (count, clock) for clock, count in sorted(self.flops_by_clock.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--groups", required=True, help="groups list of the spares stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance from a logic cell to a group (um)")
    parser.add_argument("--flavour", default="L", help="threshold flavour of the spare masters")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--core-chains", type=int, default=16)
    args = parser.parse_args()

    start = time.time()
    check = Check(args)
    try:
        clocks = check.run()
    except Fault as fault:
        check.fail(str(fault))
    if check.faults:
        for fault in check.faults[:200]:
            say("FAIL %s" % fault)
        if len(check.faults) > 200:
            say("FAIL and %d faults more" % (len(check.faults) - 200))
        say("failed with %d fault%s (%s)" % (len(check.faults), "" if len(check.faults) == 1 else "s", elapsed(start)))
        sys.exit(1)
    say("passed, %d groups and %d cells in place, every input tied and output unloaded, spare flops %s, "
        "worst reach %.1f um (%s)" % (len(check.groups), len(check.cells), clocks, check.worst, elapsed(start)))


if __name__ == "__main__":
    main()
