#!/usr/bin/env python3
"""Register-by-register equivalence of the RTL with an earlier release's RTL."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

FLOPS = {"$dff", "$adff", "$aldff"}
CLOCK_GATE = "ICGx1_ASAP7_75t_L"

# the memories' ports, by role
MACRO_ENABLE = "ce_in"
MACRO_WRITE = "we_in"
MACRO_ADDRESS = "addr_in"
MACRO_DATA = "wd_in"
MACRO_CLOCK = "clk"
MACRO_READ = "rd_out"


def log(message):
    print(f"release-equiv: {message}", flush=True)


def fail(message):
    log(message)
    sys.exit(1)


def write_models(folder, macro_models):
    # blackbox the memories and the clock gate cell, and model the reset select cell
    stubs = []
    for path in macro_models:
        text = open(path).read()
        header = re.search(r"^module\s+\w+\s*\(.*?^\);", text, re.S | re.M)
        if not header:
            fail(f"no module header in {path}")
        stubs.append("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    stubs.append(f"(* blackbox *)\nmodule {CLOCK_GATE} (input logic CLK, input logic ENA, input logic SE, "
                 "output logic GCLK);\nendmodule\n")
    stubs.append("module AO22x1_ASAP7_75t_L (input logic A1, A2, B1, B2, output logic Y);\n"
                 "  assign Y = (A1 & A2) | (B1 & B2);\nendmodule\n")
    path = os.path.join(folder, "models.sv")
    with open(path, "w") as out:
        out.write("\n".join(stubs))
    return path


def elaborate(name, files, models, top, params, folder):
    # flatten to word-level cells with every memory as flops
    script = os.path.join(folder, f"{name}.ys")
    netlist = os.path.join(folder, f"{name}.json")
    parameters = " ".join(f"-G {p}" for p in params)
    with open(script, "w") as out:
        out.write(f"read_slang --no-implicit-memories --top {top} {parameters} {' '.join(files)} {models}\n")
        out.write(f"hierarchy -top {top}\nproc\nflatten\nmemory_collect\nmemory_map\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"{name}.log"), script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"elaboration of the {name} RTL failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.load(open(netlist))["modules"][top]


class Design:
    """One flattened design, with its flops cut into current and next state."""

    def __init__(self, name, module, macro_types, holds):
        self.name = name
        self.module = module
        self.cells = {}
        self.ports = module["ports"]
        self.next_bit = 2 + max((b for net in module["netnames"].values() for b in net["bits"]
                                 if isinstance(b, int)), default=1)
        self.names = defaultdict(list)
        for net_name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(f"{net_name}[{index}]")
        self.macro_types = macro_types
        self.flops = {}
        self.macros = {}
        self.gated = 0
        self.apply_holds(holds)
        self.cut()

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def apply_holds(self, holds):
        # tie held inputs to their values wherever they are read
        tied = {}
        for port, value in holds.items():
            if port not in self.ports:
                fail(f"{self.name}: no input {port} to hold")
            for index, bit in enumerate(self.ports[port]["bits"]):
                tied[bit] = str((value >> index) & 1)
        for cell in self.module["cells"].values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    cell["connections"][pin] = [tied.get(b, b) if isinstance(b, int) else b for b in bits]

    def cut(self):
        gates = {}
        for cell_name, cell in self.module["cells"].items():
            if cell["type"] == CLOCK_GATE:
                c = cell["connections"]
                gates[c["GCLK"][0]] = (c["CLK"][0], c["ENA"][0], c["SE"][0])

        # take each gate as an enable of its flops
        enable_of = {}

        def enable(gclk):
            if gclk not in enable_of:
                clock, ena, se = gates[gclk]
                bit = self.new_bit()
                self.cells[f"$release_enable${len(enable_of)}"] = {
                    "type": "$or", "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                    "connections": {"A": [ena], "B": [se], "Y": [bit]}}
                enable_of[gclk] = bit
            return enable_of[gclk]

        for cell_name, cell in self.module["cells"].items():
            kind = cell["type"]
            c = cell["connections"]
            if kind == CLOCK_GATE:
                continue
            if kind in self.macro_types:
                self.macros[cell_name] = (kind, c)
                continue
            if not kind.startswith("$"):
                fail(f"{self.name}: unknown cell {cell_name} of type {kind}")
            if kind not in FLOPS and any(word in kind for word in ("dff", "dlatch", "sr", "mem", "aldff")):
                fail(f"{self.name}: {cell_name} is a {kind}, which this check does not model")
            if kind not in FLOPS:
                self.cells[cell_name] = cell
                continue
            polarity = cell["parameters"].get("CLK_POLARITY", 1)
            if (int(polarity, 2) if isinstance(polarity, str) else polarity) != 1:
                fail(f"{self.name}: {cell_name} is clocked on the falling edge")
            clock = c["CLK"][0]
            data = list(c["D"])
            # a gated flop loads its data when the gate is enabled and holds otherwise
            while clock in gates:
                bit = enable(clock)
                held = [self.new_bit() for _ in data]
                self.cells[f"$release_hold${cell_name}"] = {
                    "type": "$mux", "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "parameters": {"WIDTH": len(data)},
                    "connections": {"A": list(c["Q"]), "B": data, "S": [bit], "Y": held}}
                data = held
                clock = gates[clock][0]
                self.gated += len(data)
            reset = c.get("ARST", c.get("ALOAD", [None]))[0]
            reset_value = cell["parameters"].get("ARST_VALUE") if kind == "$adff" else None
            if kind == "$aldff":
                if any(isinstance(b, int) for b in c["AD"]):
                    fail(f"{self.name}: {cell_name} loads a signal asynchronously")
                reset_value = "".join(reversed(c["AD"]))
            for index, q in enumerate(c["Q"]):
                if not isinstance(q, int):
                    fail(f"{self.name}: flop {cell_name} drives a constant")
                value = None
                if reset_value is not None:
                    value = str(reset_value)[::-1][index] if isinstance(reset_value, str) else (reset_value >> index) & 1
                self.flops[q] = {"d": data[index], "clock": clock, "reset": reset, "reset_value": value,
                                 "cell": cell_name}

    def observable(self):
        # flops in the fan-in of an output or a memory input, bit by bit through bitwise cells
        driver = {}
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for position, b in enumerate(bits):
                        driver[b] = (cell, position)
        work = [b for p in self.ports.values() if p["direction"] == "output" for b in p["bits"]]
        work += [b for kind, c in self.macros.values() for pin, bits in c.items() if pin != MACRO_READ for b in bits]
        seen = set()
        while work:
            b = work.pop()
            if not isinstance(b, int) or b in seen:
                continue
            seen.add(b)
            if b in self.flops:
                work.append(self.flops[b]["d"])
                if self.flops[b]["reset"] is not None:
                    work.append(self.flops[b]["reset"])
            elif b in driver:
                work += fan_in(*driver[b])
        return {b for b in self.flops if b in seen}

    def port_name(self, bit):
        for name, port in self.ports.items():
            if bit in port["bits"]:
                return name
        return None

    def clock_name(self, bit):
        name = self.port_name(bit)
        return name if name else (sorted(self.names.get(bit, ["?"]))[0])


def match_flops(ref, new):
    # pair flops whose state bits share a name in both designs
    by_name = {}
    for bit in new.flops:
        for name in new.names.get(bit, []):
            by_name[name] = bit
    pairs = {}
    unmatched = []
    for bit in ref.flops:
        found = {by_name[name] for name in ref.names.get(bit, []) if name in by_name}
        if len(found) == 1:
            pairs[bit] = found.pop()
        elif len(found) > 1:
            fail(f"flop {sorted(ref.names[bit])[0]} matches {len(found)} flops of the new RTL")
        else:
            unmatched.append(bit)
    taken = set(pairs.values())
    extra = [bit for bit in new.flops if bit not in taken]
    return pairs, unmatched, extra


BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}


def fan_in(cell, position):
    # the input bits that one output bit of a cell depends on
    c = cell["connections"]
    kind = cell["type"]
    width = len(c["Y"])
    if kind == "$mux" and len(c["A"]) == width:
        return [c["A"][position], c["B"][position]] + c["S"]
    if kind == "$pmux" and len(c["A"]) == width:
        return [c["A"][position]] + c["B"][position::width] + c["S"]
    if kind in BITWISE and all(len(c[pin]) == width for pin in ("A", "B") if pin in c):
        return [c[pin][position] for pin in ("A", "B") if pin in c]
    return [b for pin, bits in c.items() if cell["port_directions"].get(pin) == "input" for b in bits]


def register_of(design, bit):
    names = design.names.get(bit, [])
    return sorted(names, key=lambda n: (-n.count("."), n))[0] if names else f"bit {bit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", required=True, help="file listing the reference release's RTL")
    parser.add_argument("--new", required=True, help="file listing the RTL to prove")
    parser.add_argument("--macro-model", action="append", default=[], help="memory model, taken as a blackbox")
    parser.add_argument("--changes", required=True, help="TOML file of the deliberate changes")
    parser.add_argument("--top", default="rru")
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=600, help="seconds before the proof is stopped")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    changes = tomllib.load(open(args.changes, "rb"))
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value, 0)

    models = write_models(args.out, args.macro_model)
    macro_types = {re.search(r"^module\s+(\w+)", open(p).read(), re.M).group(1) for p in args.macro_model}
    read_list = lambda path: [line.strip() for line in open(path) if line.strip()]

    log("elaborating the reference and the new RTL")
    ref = Design("reference", elaborate("reference", read_list(args.ref), models, args.top, args.param, args.out),
                 macro_types, holds)
    new = Design("new", elaborate("new", read_list(args.new), models, args.top, args.param, args.out),
                 macro_types, holds)

    # An array that became packed is named by element and bit in both designs. The reference's
    # unpacked array comes out as one vector with element 0 at its top, the packed one with
    # element 0 at its bottom.
    for array in changes.get("packed", []):
        found = 0
        width = array["width"]
        for design in (ref, new):
            size = len(design.module["netnames"].get(array["name"], {}).get("bits", [])) // width
            for bit, names in design.names.items():
                for name in list(names):
                    flat = re.fullmatch(re.escape(array["name"]) + r"\[(\d+)\]", name)
                    if flat:
                        index = int(flat.group(1))
                        element = index // width if design is new else size - 1 - index // width
                        names.remove(name)
                        names.append(f"{array['name']}[{element}][{index % width}]")
                        found += 1
        if not found:
            fail(f"the packed array {array['name']} was not found")
        log(f"  packed array {array['name']}: elements of {array['width']} bits")
    log(f"reference: {len(ref.flops)} flops, {ref.gated} behind clock gates; "
        f"new: {len(new.flops)} flops, {new.gated} behind clock gates")

    # name the deliberately changed groups and their valid flags
    excepted = {}
    for change in changes.get("change", []):
        patterns = [re.compile(re.escape(p).replace(r"\*", r".*") + r"\[\d+\]$") for p in change["registers"]]
        hits = 0
        for bit in ref.flops:
            if any(p.match(n) for p in patterns for n in ref.names.get(bit, [])):
                excepted[bit] = change
                hits += 1
        if hits == 0:
            fail(f"the change '{change['name']}' names no register of the reference")
        change["flops"] = hits

    pairs, unmatched, extra = match_flops(ref, new)

    # A flop in one design only is a free input of both networks and has no next state to
    # compare, so the proof fails if anything compared depends on it.
    only = [(ref, b) for b in unmatched] + [(new, b) for b in extra]
    if only:
        log(f"{len(unmatched)} reference and {len(extra)} new flops have no namesake and are left free, such as "
            f"{', '.join(register_of(d, b) for d, b in only[:6])}")

    # every pair must be clocked by the same source and reset alike
    for ref_bit, new_bit in pairs.items():
        a, b = ref.flops[ref_bit], new.flops[new_bit]
        if ref.clock_name(a["clock"]) != new.clock_name(b["clock"]):
            fail(f"{register_of(ref, ref_bit)} is clocked by {ref.clock_name(a['clock'])} in the reference "
                 f"and by {new.clock_name(b['clock'])} in the new RTL")
        if (a["reset"] is None) != (b["reset"] is None) or a["reset_value"] != b["reset_value"]:
            fail(f"{register_of(ref, ref_bit)} is reset differently")

    matched = sum(1 for r in pairs if r not in excepted)
    log(f"{matched} flops compared one to one, {len(excepted)} in {len(changes.get('change', []))} "
        f"deliberately changed groups compared while valid, {len(ref.macros)} memories, "
        f"{sum(1 for p in ref.ports.values() if p['direction'] == 'output')} outputs")
    for change in changes.get("change", []):
        log(f"  changed: {change['name']}: {change['flops']} flops, while {change['valid']} is set")

    qualified = {entry["port"]: entry["valid"] for entry in changes.get("output", [])}
    for name, valid in qualified.items():
        if name not in ref.ports or valid not in ref.ports:
            fail(f"the qualified output {name} or its valid {valid} is not a port")

    # number the compared flops alike in both designs
    order = sorted(pairs, key=lambda b: register_of(ref, b))
    index = {bit: i for i, bit in enumerate(order)}
    with open(os.path.join(args.out, "flops.txt"), "w") as out:
        out.writelines(f"{i} {register_of(ref, bit)}\n" for i, bit in enumerate(order))
    valid_of = {}
    for change in changes.get("change", []):
        name = change["valid"] if change["valid"].endswith("]") else change["valid"] + "[0]"
        found = [b for b in ref.flops if name in ref.names.get(b, [])]
        if len(found) != 1 or found[0] in excepted:
            fail(f"the valid flag {change['valid']} of '{change['name']}' is not one compared flop")
        valid_of[change["name"]] = found[0]

    # facts of the reference's valid flags, assumed now and proved for the next state
    invariants = []
    for fact in changes.get("invariant", []):
        bits = []
        for key in ("when", "then"):
            name = fact[key] if fact[key].endswith("]") else fact[key] + "[0]"
            found = [b for b in ref.flops if name in ref.names.get(b, [])]
            if len(found) != 1 or found[0] in excepted:
                fail(f"{fact[key]} of the invariant '{fact['name']}' is not one compared flop")
            bits.append(found[0])
        invariants.append((fact["name"], bits[0], bits[1]))
        log(f"  invariant: {fact['name']}: {fact['when']} implies {fact['then']}")

    # build both networks side by side
    building = []
    for design in (ref, new):
        own = {r: (r if design is ref else pairs[r]) for r in order}
        lone = [(f"u{i}", b if d is design else None) for i, (d, b) in enumerate(only)]
        building.append(cut_network(design, order, index, own, excepted, valid_of, qualified, invariants, lone,
                                    args.out))
    networks = []
    for name, aiger, process in building:
        output = process.communicate()[0]
        if process.returncode != 0:
            fail(f"the {name} network did not build:\n{output[-2000:]}")
        log(f"{name}: network written to {aiger}")
        networks.append(aiger)

    log("proving, log in " + os.path.join(args.out, "prove.log"))
    try:
        result = subprocess.run(["yosys-abc", "-c", f"cec {networks[0]} {networks[1]}"],
                                capture_output=True, text=True, timeout=args.wall)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.wall} s")
    with open(os.path.join(args.out, "prove.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if "etworks are" in line]
    if result.returncode != 0 or not verdict:
        fail("the prover gave no verdict:\n" + (result.stdout + result.stderr)[-1500:])
    log(verdict[-1].strip())
    if "NOT" in verdict[-1] or "equivalent" not in verdict[-1]:
        failed = [line for line in result.stdout.splitlines()
                  if line.startswith(("Verification failed", "Output ", "Input pattern"))]
        for line in failed[:10]:
            log(line.strip()[:400])
        names = dict(line.split(" ", 1) for line in open(os.path.join(args.out, "flops.txt")).read().splitlines())
        for number in re.findall(r"\bn(\d+)\b", " ".join(failed))[:10]:
            log(f"  n{number} is the next state of {names.get(number, '?')}")
        fail("not proved: some state and inputs give a different next state, output or memory access")
    log("every compared flop, memory access and output is equal")


def cut_network(design, order, index, own, excepted, valid_of, qualified, invariants, lone, folder):
    """One design as a combinational network from state and inputs to next state and outputs."""
    module = {"attributes": {"top": 1}, "ports": {}, "cells": dict(design.cells), "netnames": {}}
    ports = module["ports"]
    top = [design.next_bit + 10]

    def bit():
        top[0] += 1
        return top[0]

    def cell(kind, connections, width=1):
        y = bit() if width == 1 else None
        directions = {pin: "input" for pin in connections}
        if kind in ("$and", "$or"):
            parameters = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
        elif kind == "$not":
            parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        else:
            parameters = {"WIDTH": 1}
        connections = dict(connections, Y=[y])
        directions["Y"] = "output"
        module["cells"][f"$cut${y}"] = {"type": kind, "port_directions": directions, "parameters": parameters,
                                        "connections": connections}
        return y

    def masked(condition, bits):
        return [cell("$and", {"A": [condition], "B": [b]}) for b in bits]

    # inputs, held ones too
    for name, port in design.ports.items():
        if port["direction"] == "input":
            ports[f"in_{name}"] = {"direction": "input", "bits": port["bits"]}

    # state: an excepted flop of the new design reads the shared value while its group is valid
    change_of = {}
    for r, change in excepted.items():
        change_of[r] = change["name"]
    for r in order:
        q = own[r]
        i = index[r]
        if r in excepted:
            shared, free = bit(), bit()
            ports[f"s{i}"] = {"direction": "input", "bits": [shared]}
            ports[f"f{i}"] = {"direction": "input", "bits": [free]}
            if design.name == "reference":
                source = shared
            else:
                valid = own_bit(valid_of[change_of[r]], own, design)
                source = cell("$mux", {"A": [free], "B": [shared], "S": [valid]})
            module["cells"][f"$cut$state{i}"] = {
                "type": "$pos", "port_directions": {"A": "input", "Y": "output"},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                "connections": {"A": [source], "Y": [q]}}
        else:
            ports[f"s{i}"] = {"direction": "input", "bits": [q]}

    # flops of one design only
    for name, q in lone:
        ports[name] = {"direction": "input", "bits": [q if q is not None else bit()]}

    # next state, an excepted flop's only while its group will be valid
    for r in order:
        flop = design.flops[own[r]]
        data = flop["d"]
        if r in excepted:
            valid_next = design.flops[own_bit(valid_of[change_of[r]], own, design)]["d"]
            data = masked(valid_next, [data])[0]
        ports[f"n{index[r]}"] = {"direction": "output", "bits": [data]}
        if flop["reset"] is not None:
            ports[f"r{index[r]}"] = {"direction": "output", "bits": [flop["reset"]]}

    # memories: enable and clock always, write and address while enabled, data while writing
    for number, instance in enumerate(sorted(design.macros)):
        kind, c = design.macros[instance]
        ports[f"m{number}_read"] = {"direction": "input", "bits": c[MACRO_READ]}
        enable = c[MACRO_ENABLE][0]
        write = cell("$and", {"A": [enable], "B": [c[MACRO_WRITE][0]]})
        ports[f"m{number}_enable"] = {"direction": "output", "bits": c[MACRO_ENABLE] + c[MACRO_CLOCK]}
        ports[f"m{number}_access"] = {"direction": "output",
                                      "bits": masked(enable, c[MACRO_WRITE] + c[MACRO_ADDRESS])}
        ports[f"m{number}_data"] = {"direction": "output", "bits": masked(write, c[MACRO_DATA])}

    # outputs, those named with a valid port only while it is set
    for name, port in design.ports.items():
        if port["direction"] != "output":
            continue
        bits = port["bits"]
        if name in qualified:
            bits = masked(design.ports[qualified[name]]["bits"][0], bits)
        ports[f"out_{name}"] = {"direction": "output", "bits": bits}

    # compare only in states that keep the invariants, and prove them for the next state in the reference
    if invariants:
        holds_now = []
        for number, (name, when, then) in enumerate(invariants):
            holds_now.append(cell("$or", {"A": [cell("$not", {"A": [own[when]]})], "B": [own[then]]}))
        assumed = holds_now[0]
        for term in holds_now[1:]:
            assumed = cell("$and", {"A": [assumed], "B": [term]})
        for name, port in list(ports.items()):
            if port["direction"] == "output":
                port["bits"] = masked(assumed, port["bits"])
        for number, (name, when, then) in enumerate(invariants):
            if design.name == "reference":
                when_next, then_next = design.flops[own[when]]["d"], design.flops[own[then]]["d"]
                holds_next = cell("$or", {"A": [cell("$not", {"A": [when_next]})], "B": [then_next]})
                proved = cell("$or", {"A": [cell("$not", {"A": [assumed]})], "B": [holds_next]})
            else:
                proved = "1"
            ports[f"invariant{number}"] = {"direction": "output", "bits": [proved]}

    path = os.path.join(folder, f"{design.name}_cut.json")
    with open(path, "w") as out:
        json.dump({"modules": {"cut": module}}, out)
    aiger = os.path.join(folder, f"{design.name}.aig")
    script = os.path.join(folder, f"{design.name}_cut.ys")
    with open(script, "w") as out:
        out.write(f"read_json {path}\nhierarchy -top cut\nsetundef -zero\nsetundef -undriven -zero\n"
                  f"techmap\nopt_clean\nsetundef -zero\naigmap\nwrite_aiger -symbols {aiger}\n")
    log_path = os.path.join(folder, f"{design.name}_cut.log")
    process = subprocess.Popen(["yosys", "-q", "-l", log_path, script], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    return design.name, aiger, process


def own_bit(reference_bit, own, design):
    return own[reference_bit]


if __name__ == "__main__":
    main()
