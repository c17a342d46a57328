#!/usr/bin/env python3
"""Metal-only ECO: the change mapped onto spare cells."""

import argparse
import fnmatch
import gzip
import json
import math
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, compile_function, read_liberty, read_netlist  # noqa: E402

# An output whose support is wider than this is not proved by truth table
SUPPORT_MAX = 22

# Nets with more pins than this (clocks, scan enable, resets) do not pull a cell
WIDE_NET = 40


def progress(message):
    print(f"eco-metal: {message}", flush=True)


def stop(message):
    print(f"eco-metal: STOP: {message}", flush=True)
    sys.exit(1)


def db_name(name):
    """Instance name as the layout database holds it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def base_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# Liberty function to a Verilog expression

def verilog_function(text, pins):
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
            return f"(~{factor()})"
        if token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = pins[token]
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    return expression()


# Changes list of the cone script

def read_changes(path):
    cells = {}
    registers = {}
    rewires = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "net":
                continue
            if kind == "cell":
                cells[words[1]] = {"master": words[2], "pins": {}}
            elif kind == "register":
                registers[words[1]] = {"master": words[2], "pins": {}}
            elif kind == "connect":
                inst, pin, net = words[1:4]
                owner = cells.get(inst) or registers.get(inst)
                if owner is None:
                    stop(f"'{line.strip()}' connects an instance that the change does not add")
                owner["pins"][pin] = net
            elif kind == "rewire":
                rewires.append({"inst": words[1], "pin": words[2], "net": words[3]})
            else:
                stop(f"cannot read '{line.strip()}' in {path}")
    return cells, registers, rewires


# Clock of each new register in the patched synthesis

def trace_clock(netlist, cells, net):
    gates = []
    ports = set(netlist.ports["input"])
    for _ in range(64):
        if net in ports:
            return net, gates
        if net not in netlist.driver:
            return None, gates
        index, pin = netlist.driver[net]
        master, name, pins = netlist.instances[index]
        cell = cells.get(master)
        if cell is None:
            return None, gates
        if cell.clock_gate:
            gates.append((name, pins["ENA"][0]))
            net = pins["CLK"][0]
        elif base_master(master).startswith(("BUF", "INV", "HB")) and len(cell.inputs) == 1:
            if base_master(master).startswith("INV"):
                return None, gates
            net = pins[cell.inputs[0]][0]
        else:
            return None, gates
    return None, gates


# Restricted Liberty of the spare types

def write_spare_liberty(paths, masters, folder):
    written = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            continue
        keep = [m for m in starts if m.group(1) in masters]
        if not keep:
            continue
        parts = [text[:starts[0].start()]]
        for match in keep:
            depth = 0
            position = match.end() - 1
            while True:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            parts.append(text[match.start():position + 1] + "\n")
        parts.append("}\n")
        out = os.path.join(folder, os.path.basename(path).replace(".gz", "").replace(".lib", "_spares.lib"))
        with open(out, "w") as sink:
            sink.write("".join(parts))
        written.append(out)
    found = set()
    for out in written:
        with open(out) as source:
            found.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", source.read(), re.M))
    missing = sorted(set(masters) - found)
    if missing:
        stop(f"no Liberty view of the spare masters {missing}")
    return written


# Mapped cone, as the synthesis writes it

def read_mapped(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    assigns = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or re.match(r"(input|output|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            assigns[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if not instance:
            stop(f"cannot read '{statement[:80]}' in {path}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
        instances.append((instance.group(1), instance.group(2), pins))
    return instances, assigns


def constant_of(net):
    return {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}.get(net)


# Truth tables over each output's support

def evaluate(nodes, target, support):
    """Truth table of net target over the variables of support, by the node functions."""
    size = 1 << len(support)
    mask = (1 << size) - 1
    values = {}
    for position, variable in enumerate(support):
        block = 1 << position
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[variable] = pattern & mask

    def value(net):
        if net in values:
            return values[net]
        constant = constant_of(net)
        if constant is not None:
            return mask if constant else 0
        function, inputs = nodes[net]
        result = function({pin: value(source) for pin, source in inputs.items()}, mask)
        values[net] = result
        return result

    return value(target)


def support_of(nodes, net, seen=None):
    seen = set() if seen is None else seen
    variables = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or constant_of(net) is not None:
            continue
        seen.add(net)
        if net in nodes:
            stack.extend(nodes[net][1].values())
        else:
            variables.add(net)
    return variables


def command_map(args):
    libs = read_liberty(args.lib)
    progress(f"{len(libs)} library cells")
    cells, registers, rewires = read_changes(args.changes)
    progress(f"change: {len(cells)} cells, {len(registers)} registers, {len(rewires)} rewired pins")
    os.makedirs(args.work, exist_ok=True)

    # layout netlist and patched synthesis
    start_ports, start_instances = read_netlist(args.start)
    start_by_name = {name: (master, pins) for master, name, pins in start_instances}
    start_nets = set(start_ports["input"]) | set(start_ports["output"])
    for master, name, pins in start_instances:
        for nets in pins.values():
            start_nets.update(nets)
    progress(f"start layout: {len(start_instances)} instances")
    new = None
    if registers:
        new = Netlist(args.new, libs, "patched synthesis")

    # function of every net that a new cell drives
    nodes = {}
    for name, cell in cells.items():
        lib = libs.get(cell["master"])
        if lib is None:
            stop(f"{name} is a {cell['master']}, which no Liberty file describes")
        if lib.sequential:
            stop(f"{name} is a {cell['master']}, a sequential cell that no spare type gives; "
                 "only registers map onto the spare flops")
        inputs = {pin: net for pin, net in cell["pins"].items() if pin in lib.inputs}
        for pin in lib.inputs:
            if pin not in inputs:
                stop(f"{name}/{pin} is left open in the change")
        for pin, net in cell["pins"].items():
            if pin in lib.outputs:
                if lib.outputs[pin] is None:
                    stop(f"{name}/{pin} of {cell['master']} has no function")
                text = verilog_function(lib.outputs[pin], {pin: pin for pin in lib.inputs})
                nodes[net] = (compile_function(lib.outputs[pin]), inputs, text)

    # registers: clock domain, clock gate and the spare flop's output
    outputs = {}
    register_list = []
    for name, register in registers.items():
        if name not in new.by_name:
            stop(f"register {name} is not in {args.new}")
        master, _, pins = new.instances[new.by_name[name]]
        lib = libs[master]
        next_state = (lib.next_state or "").replace(" ", "").strip("()")
        if lib.state is None or next_state not in ("D", "!D") or set(lib.inputs) != {"CLK", "D"}:
            stop(f"register {name} is a {master}, with a reset or enable that no spare flop has")
        domain, gates = trace_clock(new, libs, pins["CLK"][0])
        if domain is None:
            stop(f"the clock of register {name} does not come from a port through buffers and clock gates")
        if domain not in args.domain:
            stop(f"register {name} is clocked by {domain}, which no spare flop kind serves")
        if len(gates) > 1:
            stop(f"register {name} sits behind {len(gates)} clock gates in a row")

        # The spare flop's QN is the complement of the value stored, so each
        # output of the register is a function of that net
        variable = f"stored_n:{name}"
        state = "A" if next_state == "!D" else "!A"
        levels = {lib.state[0]: state, lib.state[1]: f"!({state})"}
        for pin, net in register["pins"].items():
            if pin in lib.outputs:
                text = re.sub(r"\b(\w+)\b", lambda m: f"({levels[m.group(1)]})" if m.group(1) in levels
                              else m.group(1), lib.outputs[pin])
                nodes[net] = (compile_function(text), {"A": variable}, verilog_function(text, {"A": "A"}))
        data = register["pins"].get("D")
        if data is None:
            stop(f"register {name} has no D in the change")
        enable = None
        if gates:
            gate, _ = gates[0]
            if gate not in start_by_name:
                stop(f"register {name} is gated by {gate}, which the start layout lacks")
            gate_master, gate_pins = start_by_name[gate]
            enable = gate_pins["ENA"][0]
            select = f"eco_load_{len(register_list)}"
            nodes[select] = (compile_function("(E * D) + (!E * !S)"), {"E": enable, "D": data, "S": variable},
                             None)
            data = select
        outputs[f"d:{name}"] = data
        register_list.append({"name": name, "domain": domain, "gate": gates[0][0] if gates else None,
                              "enable": enable})
    for index, rewire in enumerate(rewires):
        if rewire["inst"] not in start_by_name:
            stop(f"rewired instance {rewire['inst']} is not in the start layout")
        outputs[f"r:{index}"] = rewire["net"]

    # nets of the start layout read by the change
    inputs = set()
    for target in outputs.values():
        inputs |= support_of(nodes, target)
    for net in sorted(inputs):
        if not net.startswith("stored_n:") and net not in start_nets:
            stop(f"net {net} that the change reads is neither in the start layout nor driven by the change")
    inputs = sorted(inputs)
    progress(f"cone: {len(outputs)} outputs over {len(inputs)} inputs, {len(cells)} cells as synthesized")

    # the cone as a module of its own, in the synthesis library's functions
    names = {net: f"i{index}" for index, net in enumerate(inputs)}
    output_names = {key: f"o{index}" for index, key in enumerate(outputs)}
    wires = {}

    def wire(net):
        if net in names:
            return names[net]
        constant = constant_of(net)
        if constant is not None:
            return f"1'b{constant}"
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    body = []
    done = set()

    def emit(net):
        if net in done or net in names or constant_of(net) is not None:
            return
        done.add(net)
        function, pins, _ = nodes[net][:3]
        for source in pins.values():
            emit(source)
        if nodes[net][2] is None:
            text = "({E} & {D}) | (~{E} & ~{S})".format(**{pin: wire(source) for pin, source in pins.items()})
        else:
            text = re.sub(r"\b([A-Z]\w*)\b", lambda m: wire(pins[m.group(1)]) if m.group(1) in pins else m.group(1),
                          nodes[net][2])
        body.append(f"  assign {wire(net)} = {text};")

    for key, net in outputs.items():
        emit(net)
    lines = ["module eco_cone (" + ", ".join(list(names.values()) + list(output_names.values())) + ");"]
    lines += [f"  input {name};" for name in names.values()]
    lines += [f"  output {name};" for name in output_names.values()]
    lines += [f"  wire {name};" for name in wires.values()]
    lines += body
    lines += [f"  assign {output_names[key]} = {wire(net)};" for key, net in outputs.items()]
    lines.append("endmodule")
    cone_file = os.path.join(args.work, "cone.v")
    with open(cone_file, "w") as out:
        out.write("\n".join(lines) + "\n")

    # map onto the spare types
    masters = [f"{kind}_ASAP7_75t_{args.flavour}" for kind in args.types]
    threshold = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[args.flavour]
    liberty = write_spare_liberty([path for path in args.lib if f"_{threshold}_" in path],
                                  masters + [f"TIEHIx1_ASAP7_75t_{args.flavour}", f"TIELOx1_ASAP7_75t_{args.flavour}"],
                                  args.work)
    mapped_file = os.path.join(args.work, "cone_mapped.v")
    if os.path.exists(mapped_file):
        os.remove(mapped_file)
    command = shlex.split(args.remap) + ["libs", " ".join(liberty), "in", cone_file, "out", mapped_file,
                                         "cells", " ".join(masters)]
    progress(f"mapping the cone onto {' '.join(args.types)}")
    log = os.path.join(args.work, "remap.log")
    with open(log, "w") as sink:
        status = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(mapped_file):
        with open(log) as source:
            tail = source.read().splitlines()[-8:]
        print("\n".join(tail))
        stop(f"the cone cannot be mapped onto the spare types {' '.join(args.types)} (log {log})")
    instances, assigns = read_mapped(mapped_file)

    # mapped netlist back on the layout's nets
    port_net = {name: net for net, name in names.items()}
    functions = {}
    mapped_cells = []
    counts = defaultdict(int)
    for master, name, pins in instances:
        lib = libs.get(master)
        if master.startswith("TIE"):
            level = 1 if master.startswith("TIEHI") else 0
            for pin, net in pins.items():
                assigns[net] = f"1'b{level}"
            continue
        if lib is None or master not in masters:
            stop(f"the mapped cone uses {master}, which is no spare type")
        counts[base_master(master)] += 1
        mapped_cells.append((master, name, pins))

    def resolve(net):
        seen = 0
        while net in assigns and seen < 100:
            net = assigns[net]
            seen += 1
        return net

    for master, name, pins in mapped_cells:
        lib = libs[master]
        inputs_of = {pin: resolve(net) for pin, net in pins.items() if pin in lib.inputs}
        for pin, net in pins.items():
            if pin in lib.outputs:
                functions[net] = (compile_function(lib.outputs[pin]), inputs_of)

    # prove each output equal to the change's function
    mapped_nodes = {}
    for net, (function, pins) in functions.items():
        mapped_nodes[net] = (function, {pin: port_net.get(source, source) for pin, source in pins.items()})
    for name in output_names.values():
        driver = resolve(name)
        mapped_nodes[f"out:{name}"] = (compile_function("A"), {"A": port_net.get(driver, driver)})
    original = {net: (node[0], node[1]) for net, node in nodes.items()}
    proved = 0
    for key, net in outputs.items():
        support = sorted(support_of(original, net) | support_of(mapped_nodes, f"out:{output_names[key]}"))
        if len(support) > SUPPORT_MAX:
            stop(f"output {key} of the cone reads {len(support)} nets, more than the {SUPPORT_MAX} "
                 "that the truth-table proof takes")
        want = evaluate(original, net, support)
        have = evaluate(mapped_nodes, f"out:{output_names[key]}", support)
        if want != have:
            stop(f"the mapped cone differs from the change at {key}")
        proved += 1
    progress(f"mapped cone proved equal to the change at all {proved} outputs")

    # cells, nets and constants of the result
    internal = {}

    def layout_net(net):
        net = resolve(net)
        if constant_of(net) is not None:
            return f"const:{constant_of(net)}"
        if net in port_net:
            return port_net[net]
        if net not in internal:
            internal[net] = f"eco_metal_net_{len(internal)}"
        return internal[net]

    result_cells = []
    for index, (master, name, pins) in enumerate(mapped_cells):
        result_cells.append({"name": f"m{index}", "master": master,
                             "pins": {pin: layout_net(net) for pin, net in pins.items()}})
    output_nets = {key: layout_net(name) for key, name in output_names.items()}

    for register in register_list:
        register["d_net"] = output_nets[f"d:{register['name']}"]
    for index, rewire in enumerate(rewires):
        rewire["layout_net"] = output_nets[f"r:{index}"]
    report = {"cells": result_cells, "registers": register_list, "rewires": rewires,
              "counts": dict(sorted(counts.items())), "synthesized_cells": len(cells),
              "cone_inputs": len(inputs), "cone_outputs": len(outputs)}
    if args.dead:
        with open(args.dead) as source:
            report["removed"] = json.load(source).get("dead_cells", [])
    else:
        report["removed"] = []
    with open(args.out, "w") as out:
        json.dump(report, out, indent=1)
        out.write("\n")

    # what the probe of the start layout must place
    layout_nets = set()
    for cell in result_cells:
        layout_nets.update(cell["pins"].values())
    layout_nets.update(register["d_net"] for register in register_list)
    layout_nets.update(rewire["layout_net"] for rewire in rewires)
    layout_nets = sorted(net for net in layout_nets if net in start_nets)
    with open(args.request, "w") as out:
        for net in layout_nets:
            out.write(f"net {net}\n")
        for rewire in rewires:
            out.write(f"inst {db_name(rewire['inst'])} {rewire['pin']}\n")
        for name in report["removed"]:
            out.write(f"cell {db_name(name)}\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "no gates"
    progress(f"mapped: {summary}; {len(register_list)} registers onto spare flops; "
             f"{len(report['removed'])} cells to detach")


# Assignment onto free spares

DOMAIN_KINDS = {"core_clk": ("core", "answer", "decision"), "ring_clk": ("ring",)}

# Distance (um) that an equivalent form must save to be taken before the type itself
FORM_PENALTY = 6.0

# Equivalent forms of a type on another spare type, with the spare's other
# inputs tied: type, then (spare type, {pin of the type: pin of the spare},
# {tied pin: level}). Each is proved by truth table before use.
FORMS = {
    "INVx1": [("NAND2x1", {"A": "A", "Y": "Y"}, {"B": 1}),
              ("NOR2x1", {"A": "A", "Y": "Y"}, {"B": 0}),
              ("XOR2x1", {"A": "A", "Y": "Y"}, {"B": 1}),
              ("AOI22x1", {"A": "A1", "Y": "Y"}, {"A2": 1, "B1": 0, "B2": 0}),
              ("OAI22x1", {"A": "A1", "Y": "Y"}, {"A2": 0, "B1": 1, "B2": 1})],
    "NAND2x1": [("AOI22x1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": 0, "B2": 0}),
                ("OAI22x1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": 0, "B2": 0})],
    "NOR2x1": [("OAI22x1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": 1, "B2": 1}),
               ("AOI22x1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": 1, "B2": 1})],
    "BUFx4": [("AO22x1", {"A": "A1", "Y": "Y"}, {"A2": 1, "B1": 0, "B2": 0})],
}


def prove_forms(libs, flavour):
    """Check each equivalent form against the Liberty functions."""
    for kind, forms in FORMS.items():
        original = libs.get(f"{kind}_ASAP7_75t_{flavour}")
        if original is None:
            continue
        for spare_kind, pins, ties in forms:
            spare = libs.get(f"{spare_kind}_ASAP7_75t_{flavour}")
            if spare is None:
                stop(f"no Liberty view of {spare_kind} for the forms of {kind}")
            inputs = [pin for pin in original.inputs]
            size = 1 << len(inputs)
            mask = (1 << size) - 1
            values = {}
            for position, pin in enumerate(inputs):
                block = 1 << position
                pattern = 0
                for start in range(0, size, 2 * block):
                    pattern |= ((1 << block) - 1) << (start + block)
                values[pin] = pattern & mask
            output = next(iter(original.outputs))
            want = compile_function(original.outputs[output])(values, mask)
            spare_values = {pins[pin]: values[pin] for pin in inputs}
            spare_values.update({pin: mask if level else 0 for pin, level in ties.items()})
            have = compile_function(spare.outputs[pins[output]])(spare_values, mask)
            if want != have or set(spare_values) != set(spare.inputs):
                stop(f"the form of {kind} on {spare_kind} is not equal to it")


def read_probe(path):
    spares = {}
    pins = defaultdict(list)
    slack = {}
    counts = {}
    places = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "spare":
            name, master, group, kind, role, x, y, free, output = words[1:10]
            spares[name] = {"name": name, "master": master, "group": group, "kind": kind, "role": role,
                            "x": float(x), "y": float(y), "free": free == "1", "output": output}
        elif words[0] == "pin":
            net, inst, pin, direction, x, y = words[1:7]
            pins[net].append((inst, pin, direction, float(x), float(y)))
        elif words[0] == "net":
            counts[words[1]] = int(words[2])
            slack[words[1]] = float(words[3]) if words[3] not in ("inf", "INF") else math.inf
        elif words[0] == "inst":
            inst, pin, x, y, value = words[1:6]
            places[(inst, pin)] = (float(x), float(y))
            slack[(inst, pin)] = float(value) if value not in ("inf", "INF") else math.inf
        elif words[0] == "cell":
            places[(words[1], None)] = (float(words[2]), float(words[3]))
    return spares, pins, slack, counts, places


def slack_text(value):
    return "inf" if math.isinf(value) else f"{value:.1f}"


def command_assign(args):
    with open(args.mapped) as source:
        mapped = json.load(source)
    spares, pins, slack, counts, places = read_probe(args.probe)
    allowed = [pattern for pattern in args.groups.split()]
    pool = {name: spare for name, spare in spares.items()
            if spare["free"] and any(fnmatch.fnmatch(spare["group"], pattern) for pattern in allowed)}
    progress(f"{len(pool)} free spares in groups {args.groups}, of {len(spares)}")
    groups = {}
    for spare in spares.values():
        if spare["role"] in ("tielo", "tiehi"):
            groups.setdefault(spare["group"], {"x": spare["x"], "y": spare["y"]})

    # the things to place: gates and flops, each with its nets
    items = []
    for cell in mapped["cells"]:
        items.append({"id": cell["name"], "kind": "gate", "master": cell["master"], "pins": dict(cell["pins"])})
    for register in mapped["registers"]:
        items.append({"id": register["name"], "kind": "flop", "domain": register["domain"],
                      "pins": {"D": register["d_net"], "QN": f"stored_n:{register['name']}"}})
    rewire_points = defaultdict(list)
    rewire_slack = defaultdict(lambda: math.inf)
    for rewire in mapped["rewires"]:
        key = (db_name(rewire["inst"]), rewire["pin"])
        rewire_points[rewire["layout_net"]].append(places[key])
        rewire_slack[rewire["layout_net"]] = min(rewire_slack[rewire["layout_net"]], slack[key])
    members = defaultdict(list)
    for item in items:
        for net in item["pins"].values():
            members[net].append(item["id"])

    # Criticality: the least start slack among an item's layout nets and the
    # rewired pins that it feeds, spread to neighbours through new nets
    criticality = {}
    for item in items:
        values = [slack.get(net, math.inf) for net in item["pins"].values()]
        values += [rewire_slack[net] for net in item["pins"].values()]
        criticality[item["id"]] = min(values + [math.inf])
    for _ in range(4):
        for item in items:
            if not math.isinf(criticality[item["id"]]):
                continue
            for net in item["pins"].values():
                for other in members[net]:
                    criticality[item["id"]] = min(criticality[item["id"]], criticality[other])

    placed = {}
    by_id = {item["id"]: item for item in items}
    forms_used = defaultdict(int)
    libs = read_liberty(args.lib)
    prove_forms(libs, args.flavour)

    def target(item):
        xs, ys = [], []
        for net in item["pins"].values():
            if net.startswith("const:"):
                continue
            if counts.get(net, 0) > WIDE_NET:
                continue
            for inst, pin, direction, x, y in pins.get(net, []):
                if inst.startswith("spare_") and net.endswith(("_low", "_high")):
                    continue
                xs.append(x)
                ys.append(y)
            for x, y in rewire_points.get(net, []):
                xs.append(x)
                ys.append(y)
            for other in members[net]:
                if other != item["id"] and other in placed:
                    xs.append(placed[other]["x"])
                    ys.append(placed[other]["y"])
        if not xs:
            return None
        return sum(xs) / len(xs), sum(ys) / len(ys)

    # flops first, then gates, the least slack first
    order = sorted(items, key=lambda item: (item["kind"] != "flop", criticality[item["id"]], item["id"]))
    waiting = list(order)
    assignment = {}
    while waiting:
        progressed = False
        left = []
        for item in waiting:
            place = target(item)
            if place is None:
                left.append(item)
                continue
            if item["kind"] == "flop":
                kinds = DOMAIN_KINDS[item["domain"]]
                fits = [spare for spare in pool.values() if spare["role"] == "flop" and spare["kind"] in kinds]
                label = f"{item['domain']} flop"
            else:
                kind = base_master(item["master"])
                fits = [spare for spare in pool.values() if base_master(spare["master"]) == kind
                        and spare["role"] not in ("flop", "tiehi", "tielo")]
                label = kind
            if not fits and item["kind"] == "flop":
                stop(f"no free {label} spare is left for {item['id']} (groups {args.groups})")

            def distance_to(spare):
                return abs(spare["x"] - place[0]) + abs(spare["y"] - place[1])

            best = min(fits, key=lambda spare: (distance_to(spare), spare["name"])) if fits else None
            form = None
            if item["kind"] == "gate":
                # An equivalent form on a nearer spare wins over the type
                # itself once it saves more than FORM_PENALTY of distance
                choices = []
                for spare_kind, pins_of, ties in FORMS.get(label, []):
                    for spare in pool.values():
                        if base_master(spare["master"]) == spare_kind and spare["role"] not in ("flop", "tiehi", "tielo"):
                            choices.append((distance_to(spare), spare["name"], spare, (spare_kind, pins_of, ties)))
                if choices:
                    nearest = min(choices, key=lambda choice: choice[:2])
                    if best is None or nearest[0] + FORM_PENALTY < distance_to(best):
                        best, form = nearest[2], nearest[3]
            if best is None:
                stop(f"no free {label} spare, nor one of its equivalent forms, is left for {item['id']} "
                     f"(groups {args.groups})")
            distance = distance_to(best)
            if distance > args.reach:
                stop(f"no free {label} spare, nor one of its equivalent forms, within {args.reach:g} um of "
                     f"({place[0]:.1f}, {place[1]:.1f}) for {item['id']}; the nearest, {best['name']}, "
                     f"is {distance:.1f} um away")
            if form is not None:
                spare_kind, pins_of, ties = form
                item["form"] = f"{label} as {spare_kind} with " + ", ".join(
                    f"{pin} {'high' if level else 'low'}" for pin, level in ties.items())
                item["pins"] = {pins_of[pin]: net for pin, net in item["pins"].items()}
                item["pins"].update({pin: f"const:{level}" for pin, level in ties.items()})
                forms_used[label] += 1
            del pool[best["name"]]
            assignment[item["id"]] = best
            placed[item["id"]] = best
            item["distance"] = distance
            progressed = True
        if not progressed:
            stop(f"{len(left)} cells of the change meet no net of the start layout, such as {left[0]['id']}")
        waiting = left

    # Improve the greedy result: move each cell to a nearer free spare of the
    # same master, or swap it with another cell of that master, while the
    # distances to the targets, now taken from every neighbour, shrink
    def spare_distance(item, spare):
        place = target(item)
        return abs(spare["x"] - place[0]) + abs(spare["y"] - place[1]) if place else 0.0

    def improve():
        for _ in range(4):
            moves = 0
            for item in order:
                current = assignment[item["id"]]
                here = spare_distance(item, current)
                kinds = DOMAIN_KINDS[item["domain"]] if item["kind"] == "flop" else None
                for spare in list(pool.values()):
                    if spare["master"] != current["master"] or spare["role"] in ("tiehi", "tielo"):
                        continue
                    if kinds and spare["kind"] not in kinds:
                        continue
                    if (spare["role"] == "flop") != (item["kind"] == "flop"):
                        continue
                    distance = spare_distance(item, spare)
                    if distance < here - 0.5:
                        pool[current["name"]] = current
                        del pool[spare["name"]]
                        assignment[item["id"]] = placed[item["id"]] = current = spare
                        here = distance
                        moves += 1
                for other in order:
                    if other is item or assignment[other["id"]]["master"] != current["master"]:
                        continue
                    if other["kind"] != item["kind"] or (kinds and assignment[other["id"]]["kind"] not in kinds):
                        continue
                    if other["kind"] == "flop" and current["kind"] not in DOMAIN_KINDS[other["domain"]]:
                        continue
                    theirs = assignment[other["id"]]
                    before = here + spare_distance(other, theirs)
                    after = spare_distance(item, theirs) + spare_distance(other, current)
                    if after < before - 0.5:
                        assignment[item["id"]] = placed[item["id"]] = theirs
                        assignment[other["id"]] = placed[other["id"]] = current
                        current = theirs
                        here = spare_distance(item, current)
                        moves += 1
            if not moves:
                break

    improve()
    for item in items:
        item["distance"] = spare_distance(item, assignment[item["id"]])
        if item["distance"] > args.reach:
            stop(f"{item['id']} ends {item['distance']:.1f} um from its target, beyond the reach of {args.reach:g} um")

    # Split each net with more loads than the fanout limit over spare
    # buffers, one a cluster of nearby loads, since the spares drive weakly
    def load_place(load):
        kind, key, pin = load
        if kind == "item":
            return placed[key]["x"], placed[key]["y"]
        return places[key]

    loads = defaultdict(list)
    for item in items:
        for pin, net in item["pins"].items():
            if pin not in ("Y", "QN") and not net.startswith("const:"):
                loads[net].append(("item", item["id"], pin))
    rewire_nets = {}
    for index, rewire in enumerate(mapped["rewires"]):
        key = (db_name(rewire["inst"]), rewire["pin"])
        rewire_nets[index] = rewire["layout_net"]
        loads[rewire["layout_net"]].append(("rewire", key, index))
    buffers = 0
    buffer_pool = [spare for spare in pool.values() if spare["role"] in ("buffer", "hold")]
    for net, members_of in sorted(loads.items()):
        if len(members_of) <= args.fanout:
            continue
        clusters = [members_of]
        while any(len(cluster) > args.fanout for cluster in clusters):
            cluster = max(clusters, key=len)
            clusters.remove(cluster)
            points = [load_place(load) for load in cluster]
            axis = 0 if max(p[0] for p in points) - min(p[0] for p in points) >= \
                max(p[1] for p in points) - min(p[1] for p in points) else 1
            ordered = sorted(cluster, key=lambda load: load_place(load)[axis])
            clusters += [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]
        for cluster in clusters:
            points = [load_place(load) for load in cluster]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if not buffer_pool:
                stop(f"no free buffer is left to split the {len(members_of)} loads of {net}")
            # a BUFx4 within reach before a weaker hold buffer
            buffer = min(buffer_pool, key=lambda spare: (
                spare["role"] != "buffer" or abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1]) > args.reach,
                abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])))
            distance = abs(buffer["x"] - centre[0]) + abs(buffer["y"] - centre[1])
            if distance > args.reach:
                stop(f"no free buffer within {args.reach:g} um of ({centre[0]:.1f}, {centre[1]:.1f}) to split "
                     f"the {len(members_of)} loads of {net}; the nearest, {buffer['name']}, is {distance:.1f} um away")
            buffer_pool.remove(buffer)
            del pool[buffer["name"]]
            branch = f"eco_metal_fan_{buffers}"
            buffers += 1
            item = {"id": f"b{buffers}", "kind": "gate", "master": buffer["master"], "pins": {"A": net, "Y": branch},
                    "distance": distance, "form": f"buffer of {net}"}
            items.append(item)
            order.append(item)
            assignment[item["id"]] = buffer
            placed[item["id"]] = buffer
            criticality[item["id"]] = min(criticality.get(key, math.inf) if kind == "item" else math.inf
                                          for kind, key, pin in cluster)
            for kind, key, pin in cluster:
                if kind == "item":
                    by_id[key]["pins"][pin] = branch
                else:
                    rewire_nets[pin] = branch
    if buffers:
        progress(f"{buffers} spare buffers split the nets over {args.fanout} loads")
        improve()
        for item in items:
            item["distance"] = spare_distance(item, assignment[item["id"]])

    # nets of the result: the register outputs are the spare flops' own QN nets
    def resolve(net, near, group=None):
        if net.startswith("stored_n:"):
            return assignment[net[len("stored_n:"):]]["output"]
        if net.startswith("const:"):
            if group is None:
                group = min(groups, key=lambda name: abs(groups[name]["x"] - near[0]) + abs(groups[name]["y"] - near[1]))
            return f"{group}_{'high' if net == 'const:1' else 'low'}"
        return net

    edits = []
    created = set()
    for item in items:
        for net in item["pins"].values():
            if net.startswith(("eco_metal_net_", "eco_metal_fan_")) and net not in created:
                created.add(net)
                edits.append(f"net {net}")
    for item in order:
        spare = assignment[item["id"]]
        near = (spare["x"], spare["y"])
        if item["kind"] == "flop":
            edits.append(f"connect {spare['name']} D {resolve(item['pins']['D'], near)}")
        else:
            for pin, net in item["pins"].items():
                edits.append(f"connect {spare['name']} {pin} {resolve(net, near, spare['group'])}")
    for index, rewire in enumerate(mapped["rewires"]):
        key = (db_name(rewire["inst"]), rewire["pin"])
        edits.append(f"connect {key[0]} {rewire['pin']} {resolve(rewire_nets[index], places[key])}")
    for name in mapped.get("removed", []):
        place = places[(db_name(name), None)]
        group = min(groups, key=lambda group: abs(groups[group]["x"] - place[0]) + abs(groups[group]["y"] - place[1]))
        edits.append(f"detach {db_name(name)} {group}_low")
    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")

    # what each spare now does
    feeds = defaultdict(set)
    for register in mapped["registers"]:
        feeds[register["d_net"]].add(f"D of {register['name']}")
    for index, rewire in enumerate(mapped["rewires"]):
        feeds[rewire_nets[index]].add(f"{rewire['pin']} of {rewire['inst']}")
    drivers = {}
    for item in items:
        if item["kind"] == "gate":
            for pin, net in item["pins"].items():
                if pin in ("Y",):
                    drivers[net] = item
    changed = True
    while changed:
        changed = False
        for item in items:
            if item["kind"] != "gate":
                continue
            output = item["pins"]["Y"]
            for pin, net in item["pins"].items():
                if pin != "Y" and net in drivers and not feeds[output] <= feeds[net]:
                    feeds[net] |= feeds[output]
                    changed = True
    with open(args.used, "w") as out:
        out.write("# spare role master distance_um start_slack_ps implements\n")
        for item in order:
            spare = assignment[item["id"]]
            if item["kind"] == "flop":
                what = f"register {item['id']} ({item['domain']})"
            else:
                targets = sorted(feeds[item["pins"]["Y"]])
                shown = ", ".join(targets[:3]) + (f" and {len(targets) - 3} more" if len(targets) > 3 else "")
                what = f"{item.get('form', base_master(item['master']))} of the cone feeding {shown}"
            out.write(f"{spare['name']} {spare['role']} {spare['master']} {item['distance']:.1f} "
                      f"{slack_text(criticality[item['id']])} {what}\n")
    kinds = defaultdict(int)
    for item in items:
        kinds[base_master(assignment[item["id"]]["master"])] += 1
    farthest = max((item["distance"] for item in items), default=0.0)
    progress(f"{len(items)} spares taken: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
             + f"; farthest {farthest:.1f} um from its target")
    if forms_used:
        progress("equivalent forms taken: " + ", ".join(f"{count} {kind}" for kind, count in sorted(forms_used.items())))
    progress(f"{len(edits)} edits in {args.edits}")


# Timing of the change in every mode

def read_timing(path):
    mode = os.path.basename(path)
    corners = {}
    paths = {}
    holds = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "mode":
            mode = words[1]
        elif words[0] == "corner":
            corners[words[1]] = {words[index]: float(words[index + 1]) for index in range(2, len(words), 2)}
        elif words[0] == "path":
            paths[(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif words[0] == "hold":
            holds.append((words[1], float(words[2]), float(words[3]), float(words[4]),
                          float(words[5]) if words[5] not in ("inf", "INF") else math.inf))
    return mode, corners, paths, holds


def command_check(args):
    rows = []
    faults = []
    for path in args.reports:
        mode, corners, paths, holds = read_timing(path)
        if set(corners) != {"slow", "fast"}:
            stop(f"{path} lacks a corner; the timing run did not finish")
        for corner in ("slow", "fast"):
            values = corners[corner]
            rows.append((mode, "SS" if corner == "slow" else "FF", values["setup_change"], values["hold_change"],
                         values["setup_all"], values["hold_all"]))
            checks = [("setup", args.setup_margin)]
            if args.stage == "pad":
                checks.append(("hold", 0.0))
            for check, margin in checks:
                if values[f"{check}_change"] < margin:
                    slack, start, end = paths[(corner, check)]
                    faults.append(f"{check} at {'SS' if corner == 'slow' else 'FF'} in {mode}: {slack:.1f} ps "
                                  f"(margin {margin:g}) from {start} to {end}")
    header = ("mode", "corner", "setup, change (ps)", "hold, change (ps)", "setup, all (ps)", "hold, all (ps)")
    lines = [f"Timing after the {args.stage} stage", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + [(m, c, f"{a:.1f}", f"{b:.1f}", f"{d:.1f}", f"{e:.1f}") for m, c, a, b, d, e in rows]:
        lines.append("   * - " + row[0])
        lines += [f"     - {value}" for value in row[1:]]
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    progress(f"timing after {args.stage}, the change's worst slack and the whole block's (ps)")
    print(f"  {'mode':16} corner  setup  hold   all: setup  hold", flush=True)
    for mode, corner, setup, hold, setup_all, hold_all in rows:
        print(f"  {mode:16} {corner:6} {setup:6.1f} {hold:6.1f}      {setup_all:6.1f} {hold_all:6.1f}", flush=True)
    if faults:
        for fault in faults:
            print(f"eco-metal: {fault}", flush=True)
        stop(f"{len(faults)} checks of the change cannot close after {args.stage}; the first is {faults[0]}")
    progress(f"every path through the change meets its margin after {args.stage}")


# Hold padding with spare hold buffers

def command_pad(args):
    spares, _, _, _, _ = read_probe(args.probe)
    taken = set()
    for line in open(args.taken):
        if line.strip() and not line.startswith("#"):
            taken.add(line.split()[0])
    allowed = args.groups.split()
    pool = [spare for spare in spares.values() if spare["free"] and spare["name"] not in taken
            and spare["role"] in ("hold", "buffer") and any(fnmatch.fnmatch(spare["group"], p) for p in allowed)]
    ends = {}
    for path in args.reports:
        mode, corners, paths, holds = read_timing(path)
        for name, slack, x, y, setup in holds:
            if name not in ends or slack < ends[name][0]:
                ends[name] = (slack, x, y, min(setup, ends.get(name, (0, 0, 0, math.inf))[3]), mode)
            else:
                ends[name] = ends[name][:3] + (min(setup, ends[name][3]),) + ends[name][4:]
    short = {name: value for name, value in ends.items() if value[0] < args.margin}
    progress(f"{len(short)} endpoints of the change under {args.margin:g} ps of hold at FF, "
             f"{len(pool)} spare hold cells and buffers free")
    edits = []
    used = ["# spare role master distance_um start_slack_ps implements"]
    count_all = 0
    for name, (slack, x, y, setup, mode) in sorted(short.items(), key=lambda item: item[1][0]):
        if "/" not in name:
            stop(f"hold at port {name} is {slack:.1f} ps in {mode}, and a port cannot be padded by reconnection")
        count = max(1, math.ceil((args.margin - slack) / args.step))
        if setup < args.guard + count * args.step * 2:
            stop(f"hold at {name} is {slack:.1f} ps in {mode}, and its setup slack at SS, {setup:.1f} ps, "
                 f"leaves no room for {count} hold cells")
        inst, pin = name.rsplit("/", 1)
        chain = []
        for _ in range(count):
            pool.sort(key=lambda spare: (spare["role"] != "hold", abs(spare["x"] - x) + abs(spare["y"] - y)))
            if not pool:
                stop(f"no free hold cell or buffer is left for {name}")
            best = pool.pop(0)
            distance = abs(best["x"] - x) + abs(best["y"] - y)
            if distance > args.reach:
                stop(f"no free hold cell or buffer within {args.reach:g} um of {name}; "
                     f"the nearest, {best['name']}, is {distance:.1f} um away")
            chain.append((best, distance))
        # the endpoint's net feeds the first cell, and the last drives the endpoint
        edits.append(f"padin {inst} {pin} {chain[0][0]['name']}")
        for index, (spare, distance) in enumerate(chain):
            net = f"eco_metal_hold_{count_all + index}"
            edits.append(f"net {net}")
            edits.append(f"connect {spare['name']} Y {net}")
            if index + 1 < len(chain):
                edits.append(f"connect {chain[index + 1][0]['name']} A {net}")
            else:
                edits.append(f"connect {inst} {pin} {net}")
            used.append(f"{spare['name']} {spare['role']} {spare['master']} {distance:.1f} {slack:.1f} "
                        f"hold delay in front of {name} ({mode})")
        count_all += count
    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + ("\n" if edits else ""))
    with open(args.used, "w") as out:
        out.write("\n".join(used) + "\n")
    progress(f"{count_all} spare hold cells or buffers in front of {len(short)} endpoints")


# Start and final layouts compared

def read_def_sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if len(words) < 2:
                continue
            if section == "components":
                match = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", whole)
                components[words[1]] = (words[2],) + (match.groups() if match else ())
            else:
                nets[words[1]] = whole
    return components, nets


def command_compare(args):
    start_cells, start_nets = read_def_sections(args.start)
    final_cells, final_nets = read_def_sections(args.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1:] != final_cells[name][1:])
    touched = set()
    for path in args.touched:
        for line in open(path):
            if line.strip():
                touched.add(line.strip())
    rerouted = sorted(name for name in final_nets if start_nets.get(name) != final_nets[name])
    gone = sorted(set(start_nets) - set(final_nets))
    others = [name for name in rerouted if name not in touched]
    lines = [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_resized {len(resized)}",
             f"cells_moved {len(moved)}", f"nets_rerouted {len(rerouted)}", f"nets_touched {len(touched)}",
             f"nets_rerouted_untouched {len(others)}", f"nets_removed {len(gone)}"]
    lines += [f"rerouted_untouched {name}" for name in others]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    progress(f"against the start: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
             f"{len(moved)} moved; {len(rerouted)} nets rerouted ({len(touched)} touched by the change, "
             f"{len(others)} others moved by the router)")
    faults = [(kind, names) for kind, names in (("added", added), ("removed", removed), ("resized", resized),
                                                ("moved", moved)) if names]
    if faults:
        stop("cells " + ", ".join(f"{kind}: {len(names)} such as {names[0]}" for kind, names in faults))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--changes", required=True)
    mapping.add_argument("--dead", help="the cone script's report, for the cells that the change leaves unloaded")
    mapping.add_argument("--new", required=True, help="patched synthesis")
    mapping.add_argument("--start", required=True, help="netlist of the start layout")
    mapping.add_argument("--lib", action="append", required=True)
    mapping.add_argument("--types", nargs="+", required=True, help="spare logic masters without flavour")
    mapping.add_argument("--flavour", default="L")
    mapping.add_argument("--domain", nargs="+", default=["core_clk", "ring_clk"])
    mapping.add_argument("--remap", required=True, help="command that maps a cone onto the spare Liberty")
    mapping.add_argument("--work", required=True)
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--request", required=True, help="nets and pins for the probe of the start layout")
    assign = commands.add_parser("assign")
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--probe", required=True)
    assign.add_argument("--reach", type=float, required=True, help="um, Manhattan, from a cell's target")
    assign.add_argument("--groups", default="spare_*", help="patterns of the groups that may be used")
    assign.add_argument("--edits", required=True)
    assign.add_argument("--lib", nargs="+", required=True, help="Liberty of the spare types")
    assign.add_argument("--fanout", type=int, default=12, help="loads a spare may drive before it is buffered")
    assign.add_argument("--flavour", default="L")
    assign.add_argument("--used", required=True)
    check = commands.add_parser("check")
    check.add_argument("--stage", required=True)
    check.add_argument("--setup-margin", type=float, default=0.0)
    check.add_argument("--reports", nargs="+", required=True)
    check.add_argument("--table", required=True)
    pad = commands.add_parser("pad")
    pad.add_argument("--reports", nargs="+", required=True)
    pad.add_argument("--probe", required=True)
    pad.add_argument("--taken", required=True)
    pad.add_argument("--groups", default="spare_*")
    pad.add_argument("--reach", type=float, required=True)
    pad.add_argument("--margin", type=float, required=True)
    pad.add_argument("--step", type=float, required=True)
    pad.add_argument("--guard", type=float, required=True)
    pad.add_argument("--edits", required=True)
    pad.add_argument("--used", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--start", required=True)
    compare.add_argument("--final", required=True)
    compare.add_argument("--touched", nargs="+", required=True)
    compare.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        command_check(args)
    elif args.command == "pad":
        command_pad(args)
    elif args.command == "compare":
        command_compare(args)
    elif args.command == "map":
        command_map(args)
    elif args.command == "assign":
        command_assign(args)


if __name__ == "__main__":
    main()
