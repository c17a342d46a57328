#!/usr/bin/env python3
"""Functional ECO: cones of new and changed registers, for the routed layout."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

# Random vectors a net is simulated with. A net whose ones or zeros fall
# under MIN_SHARE of them is never reused, because rare values (a 12-bit
# address compare, say) would look constant.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
MIN_SHARE = 0.02


def progress(message):
    print(f"eco-cones: {message}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.area = 0.0

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        stack = []
        cell = None
        pin = None
        pending = ""
        for raw in text.split("\n"):
            line = pending + raw.strip()
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = argument
                elif kind in ("ff", "latch") and cell is not None:
                    cell.state = [name.strip() for name in argument.split(",")]
                elif kind == "statetable" and cell is not None:
                    cell.clock_gate = True
                if line.endswith("}"):
                    stack.pop()
                continue
            if line.startswith("}"):
                if stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?);?$", line)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip().rstrip(";").strip().strip('"')
            if key == "area" and len(stack) == 2:
                cell.area = float(value)
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and stack and stack[-1] == "pin":
                if key == "direction":
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif key == "function":
                    cell.outputs[pin] = value
            elif key == "next_state" and stack and stack[-1] in ("ff", "latch"):
                cell.next_state = value
    return cells


def compile_function(text):
    """Liberty boolean function to a Python expression over a dict v."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|0|1", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            return f"(M ^ {factor()})"
        if token == "(":
            inner = expression()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    code = expression()
    return eval(f"lambda v, M: {code}")


# Verilog netlists

def read_netlist(path):
    """Ports, and instances as (master, name, {pin: [nets, most significant first]})."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # escaped names end at white space
    names = {}

    def escape(match):
        key = f"@{len(names)}@"
        names[key] = match.group(1)
        return key + " "

    text = re.sub(r"\\(\S+)\s", escape, text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    widths = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = names.get(name.strip(), name.strip())
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)]
                else:
                    bits = [name]
                if kind in ports:
                    ports[kind].extend(bits)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco-cones: {path} has an assign, which this reader does not take")
        instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco-cones: cannot read '{statement[:80]}' in {path}")
        master = instance.group(1)
        name = names.get(instance.group(2), instance.group(2))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            expression = expression.strip()
            if not expression:
                continue
            parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            nets = []
            for part in parts:
                part = part.strip()
                part = re.sub(r"@\d+@", lambda m: names[m.group(0)], part).strip()
                if part in widths:
                    high, low = widths[part]
                    nets.extend(f"{part}[{i}]" for i in range(high, low - 1, -1))
                else:
                    nets.append(part)
            pins[pin] = nets
        instances.append((master, name, pins))
    return ports, instances


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_name = {}
        for index, (master, name, pins) in enumerate(self.instances):
            self.by_name[name] = index
            cell = cells.get(master)
            for pin, nets in pins.items():
                output = cell is not None and pin in cell.outputs or cell is None and pin.endswith(("out", "_out"))
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if output:
                        self.driver[net] = (index, key)
                    else:
                        self.loads[net].append((index, key))
        progress(f"{label}: {len(self.instances)} instances, {len(self.driver)} driven nets")

    def registers(self):
        return {name: index for index, (master, name, pins) in enumerate(self.instances)
                if master in self.cells and self.cells[master].state is not None}


def seed(name):
    """Random vector of a variable, the same in both netlists."""
    digest = hashlib.blake2b(name.encode(), digest_size=64).digest()
    value = 0
    for block in range(WIDTH // 512):
        word = hashlib.blake2b(digest + bytes([block]), digest_size=64).digest()
        value = (value << 512) | int.from_bytes(word, "little")
    return value & MASK


def simulate(netlist, held):
    """Value of every net: registers' states, macro outputs and input ports are random by name."""
    cells = netlist.cells
    value = {}
    for port in netlist.ports["input"]:
        value[port] = held.get(port, seed("port:" + port))
    value["1'b0"] = 0
    value["1'b1"] = MASK
    compiled = {}
    state = {}
    order = []
    for index, (master, name, pins) in enumerate(netlist.instances):
        cell = cells.get(master)
        if cell is None:
            # a macro: every output bit is a variable
            for pin, nets in pins.items():
                if pin in ("rd_out",):
                    for bit, net in enumerate(nets):
                        value[net] = seed(f"macro:{name}/{pin}[{len(nets) - 1 - bit}]")
            continue
        if cell.clock_gate:
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    value[nets[0]] = seed(f"gate:{name}/{pin}")
            continue
        if cell.state is not None:
            variable = seed("register:" + name)
            state[name] = {cell.state[0]: variable, cell.state[1]: variable ^ MASK}
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    function = compiled.setdefault(cell.outputs[pin], compile_function(cell.outputs[pin]))
                    value[nets[0]] = function(state[name], MASK)
            continue
        order.append(index)

    # evaluate combinational cells in order of their inputs
    waiting = {}
    ready = []
    users = defaultdict(list)
    for index in order:
        master, name, pins = netlist.instances[index]
        cell = cells[master]
        missing = {nets[0] for pin, nets in pins.items() if pin in cell.inputs and nets[0] not in value}
        waiting[index] = len(missing)
        for net in missing:
            users[net].append(index)
        if not missing:
            ready.append(index)
    done = 0
    while ready:
        index = ready.pop()
        master, name, pins = netlist.instances[index]
        cell = cells[master]
        inputs = {pin: value[nets[0]] for pin, nets in pins.items() if pin in cell.inputs}
        for pin in cell.inputs:
            inputs.setdefault(pin, 0)
        for pin, nets in pins.items():
            if pin in cell.outputs and cell.outputs[pin] is not None:
                function = compiled.setdefault(cell.outputs[pin], compile_function(cell.outputs[pin]))
                net = nets[0]
                if net in value:
                    continue
                value[net] = function(inputs, MASK)
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        done += 1
    if done != len(order):
        stuck = [netlist.instances[i][1] for i in order if waiting.get(i, 0) > 0][:5]
        raise SystemExit(f"eco-cones: {netlist.label}: {len(order) - done} cells never evaluated (a loop?), such as {stuck}")

    # next state of every register
    next_state = {}
    for index, (master, name, pins) in enumerate(netlist.instances):
        cell = cells.get(master)
        if cell is None or cell.state is None:
            continue
        inputs = {pin: value.get(nets[0], 0) for pin, nets in pins.items() if pin in cell.inputs}
        for pin in cell.inputs:
            inputs.setdefault(pin, 0)
        inputs.update(state[name])
        function = compiled.setdefault(cell.next_state, compile_function(cell.next_state))
        next_state[name] = function(inputs, MASK)
    return value, next_state


def balanced(signature):
    ones = bin(signature).count("1")
    return MIN_SHARE * WIDTH <= ones <= (1 - MIN_SHARE) * WIDTH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed 1.0 layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or 1 in functional mode")
    parser.add_argument("--inserted", action="append", default=[], help="outputs that the layout adds, such as scan_out")
    parser.add_argument("--scan-twin", action="append", default=[], help="MASTER=SCAN_MASTER for new registers")
    parser.add_argument("--spare", action="append", default=[],
                        help="pattern of the old layout's spare cells, which the patched synthesis lacks")
    parser.add_argument("--changes", required=True, help="edits for the layout, one a line")
    parser.add_argument("--report", required=True, help="figures of the change, JSON")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    progress(f"{len(cells)} library cells")
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0
    twins = dict(item.split("=") for item in args.scan_twin)

    old = Netlist(args.old, cells, "1.0 layout")
    new = Netlist(args.new, cells, "patched synthesis")
    old_value, old_next = simulate(old, held)
    progress("1.0 layout simulated")
    new_value, new_next = simulate(new, held)
    progress("patched synthesis simulated")

    # compare the registers by name, spare flops aside
    def spare(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare)

    old_registers = {name: index for name, index in old.registers().items() if not spare(name)}
    if args.spare:
        spares = sum(1 for master, name, pins in old.instances if spare(name))
        progress(f"{spares} spare cells of the old layout left out")
    new_registers = new.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"eco-cones: {len(removed)} 1.0 registers are gone, such as {removed[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    changed = sorted(name for name in new_registers if name in old_registers and new_next[name] != old_next[name])
    progress(f"{len(added)} new registers, {len(changed)} registers of changed function")
    for name in changed:
        progress(f"changed: {name}")

    # outputs and macro inputs must keep their function
    faults = []
    for port in new.ports["output"]:
        if any(port.startswith(prefix + "[") or port == prefix for prefix in args.inserted):
            continue
        if port in old_value and new_value.get(port) != old_value.get(port):
            faults.append(f"output {port}")
    if faults:
        raise SystemExit(f"eco-cones: {len(faults)} outputs change, which this ECO does not take: {faults[:5]}")

    # nets of the 1.0 layout by function, sources before buffered copies
    by_function = {}
    buffers = re.compile(r"^(BUF|HB)")
    for net in sorted(old_value, key=lambda n: (n in old.driver and bool(buffers.match(old.instances[old.driver[n][0]][0])), n)):
        signature = old_value[net]
        if net in old.driver and balanced(signature) and not spare(old.instances[old.driver[net][0]][1]):
            by_function.setdefault(signature, net)

    # new registers get a scan master and nets of their own
    edits = []
    mapped = {}
    copies = {}
    for name in added:
        master, _, pins = new.instances[new_registers[name]]
        if master not in twins:
            raise SystemExit(f"eco-cones: no scan twin given for {master} ({name})")
        copies[new_registers[name]] = name
        edits.append(f"register {name} {twins[master]}")
        for pin, nets in pins.items():
            if pin in cells[master].outputs:
                mapped[nets[0]] = f"eco_q_{len(mapped)}"
                edits.append(f"net {mapped[nets[0]]}")
                edits.append(f"connect {name} {pin} {mapped[nets[0]]}")

    reused = set()
    copied_cells = []
    ties = {}

    def cone(net):
        if net in mapped:
            return mapped[net]
        signature = new_value[net]
        tie = net in new.driver and new.instances[new.driver[net][0]][0].startswith("TIE")
        if net in ("1'b0", "1'b1") or tie:
            level = "1" if signature == MASK else "0"
            if level not in ties:
                tie = f"eco_tie_{level}"
                ties[level] = f"eco_tie_net_{level}"
                master = "TIEHIx1_ASAP7_75t_L" if level == "1" else "TIELOx1_ASAP7_75t_L"
                edits.append(f"net {ties[level]}")
                edits.append(f"cell {tie} {master}")
                edits.append(f"connect {tie} {'H' if level == '1' else 'L'} {ties[level]}")
                copied_cells.append(tie)
            mapped[net] = ties[level]
            return mapped[net]
        if balanced(signature) and signature in by_function:
            mapped[net] = by_function[signature]
            reused.add(mapped[net])
            return mapped[net]
        if net not in new.driver:
            raise SystemExit(f"eco-cones: {net} has no driver and no match in the 1.0 layout")
        index, pin = new.driver[net]
        master, name, pins = new.instances[index]
        if cells.get(master) is None or cells[master].sequential:
            raise SystemExit(f"eco-cones: {net} comes from {master} {name}, which has no match in the 1.0 layout")
        copy = f"eco_cell_{len(copied_cells)}"
        copies[index] = copy
        copied_cells.append(copy)
        edits.append(f"cell {copy} {master}")
        for output, nets in pins.items():
            if output in cells[master].outputs:
                mapped[nets[0]] = f"eco_net_{len(mapped)}"
                edits.append(f"net {mapped[nets[0]]}")
                edits.append(f"connect {copy} {output} {mapped[nets[0]]}")
        for input_pin, nets in pins.items():
            if input_pin in cells[master].inputs:
                edits.append(f"connect {copy} {input_pin} {cone(nets[0])}")
        return mapped[net]

    # A changed register whose next state is "s ? a : as before" keeps its 1.0
    # cone and gets a 2:1 select in front of its D pin, so no 1.0 gate loses
    # its load. s and a are nets of the patched netlist, or a constant for a.
    def fan_in(net, seen):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.driver:
                master, name, pins = new.instances[new.driver[net][0]]
                cell = cells.get(master)
                if cell is not None and not cell.sequential:
                    stack.extend(nets[0] for pin, nets in pins.items() if pin in cell.inputs)
        return seen

    selects = {}

    def select_net(net, inverted):
        source = cone(net)
        if not inverted:
            return source
        if source not in selects:
            inverter = f"eco_cell_{len(copied_cells)}"
            copied_cells.append(inverter)
            selects[source] = f"eco_select_{len(selects)}"
            edits.append(f"cell {inverter} INVx1_ASAP7_75t_R")
            edits.append(f"net {selects[source]}")
            edits.append(f"connect {inverter} A {source}")
            edits.append(f"connect {inverter} Y {selects[source]}")
        return selects[source]

    def rectify(name):
        old_pins = old.instances[old_registers[name]][2]
        new_pins = new.instances[new_registers[name]][2]
        old_d = old_value[old_pins["D"][0]]
        new_d = new_value[new_pins["D"][0]]
        differ = old_d ^ new_d
        candidates = sorted(fan_in(new_pins["D"][0], set()))
        for net in candidates:
            for inverted in (False, True):
                select = new_value[net] ^ (MASK if inverted else 0)
                if select & differ != differ or not balanced(select):
                    continue
                wanted = new_d & select
                if wanted == select or wanted == 0:
                    return net, inverted, "1" if wanted else "0"
                for data in candidates:
                    if new_value[data] & select == wanted and balanced(new_value[data]):
                        return net, inverted, data
        return None

    rectified = {}
    for name in changed:
        found = rectify(name)
        if found is None:
            continue
        net, inverted, data = found
        old_d = old.instances[old_registers[name]][2]["D"][0]
        gate = f"eco_cell_{len(copied_cells)}"
        copied_cells.append(gate)
        output = f"eco_net_{len(mapped) + len(rectified) + 100000}"
        edits.append(f"net {output}")
        if data == "1":
            edits.append(f"cell {gate} OR2x2_ASAP7_75t_R")
            edits.append(f"connect {gate} A {select_net(net, inverted)}")
            edits.append(f"connect {gate} B {old_d}")
            edits.append(f"connect {gate} Y {output}")
        elif data == "0":
            edits.append(f"cell {gate} AND2x2_ASAP7_75t_R")
            edits.append(f"connect {gate} A {select_net(net, not inverted)}")
            edits.append(f"connect {gate} B {old_d}")
            edits.append(f"connect {gate} Y {output}")
        else:
            edits.append(f"cell {gate} AO22x1_ASAP7_75t_R")
            edits.append(f"connect {gate} A1 {select_net(net, inverted)}")
            edits.append(f"connect {gate} A2 {cone(data)}")
            edits.append(f"connect {gate} B1 {select_net(net, not inverted)}")
            edits.append(f"connect {gate} B2 {old_d}")
            edits.append(f"connect {gate} Y {output}")
        edits.append(f"rewire {name} D {output}")
        rectified[name] = output
    progress(f"{len(rectified)} of {len(changed)} changed registers take a 2:1 select in front of their 1.0 cone")

    sys.setrecursionlimit(100000)
    for name in added + [name for name in changed if name not in rectified]:
        master, _, pins = new.instances[new_registers[name]]
        for pin, nets in pins.items():
            if pin in cells[master].inputs and pin != "CLK":
                source = cone(nets[0])
                if name in changed:
                    edits.append(f"rewire {name} {pin} {source}")
                else:
                    edits.append(f"connect {name} {pin} {source}")

    # 1.0 cells whose every load was rewired
    dropped = defaultdict(set)
    for name in changed:
        if name in rectified:
            continue
        _, _, pins = old.instances[old_registers[name]]
        dropped[pins["D"][0]].add((old_registers[name], "D"))
    dead = set()
    frontier = list(dropped)
    while frontier:
        net = frontier.pop()
        if net in reused or net not in old.driver:
            continue
        loads = {load for load in old.loads[net] if old.instances[load[0]][1] not in dead}
        if loads - dropped[net]:
            continue
        index, _ = old.driver[net]
        master, name, pins = old.instances[index]
        if cells.get(master) is None or cells[master].sequential or name in dead:
            continue
        dead.add(name)
        for pin, nets in pins.items():
            if pin in cells[master].inputs:
                dropped[nets[0]].add((index, pin))
                frontier.append(nets[0])

    area = sum(cells[new.instances[index][0]].area for index in copies)
    area += sum(cells[f"TIE{'HI' if level == '1' else 'LO'}x1_ASAP7_75t_L"].area for level in ties)
    with open(args.changes, "w") as out:
        out.write("\n".join(edits) + "\n")
    report = {
        "new_registers": added,
        "changed_registers": changed,
        "cells_estimate": len(copied_cells) + len(added),
        "combinational_cells": len(copied_cells),
        "cell_area_um2": round(area, 3),
        "reused_nets": len(reused),
        "selects_in_front": sorted(rectified),
        "dead_cells": sorted(dead),
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
        out.write("\n")
    progress(f"{len(added)} new and {len(changed)} changed registers: {len(copied_cells)} gates and "
             f"{len(added)} flops to add ({area:.1f} um2), {len(reused)} 1.0 nets reused, "
             f"{len(dead)} 1.0 gates left without load")


if __name__ == "__main__":
    main()
