#!/usr/bin/env python3
"""Hold buffers by class"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Timing repair names every hold buffer it inserts holdN and marks it SOURCE TIMING. The flow's
# padding of the data inputs ahead of the repair names its buffers port_holdN, and the hold fix after
# detailed routing route_holdN.
HOLD_NAME = re.compile(r"hold\d+")
ROUTED_NAME = re.compile(r"route_hold\d+")
PAD_NAME = re.compile(r"port_hold\d+")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("hold_buffers: no %s section" % name)
    return match.group(1)


def read_def(path):
    """Masters by instance, the cells that timing repair added, and the (instance, pin) pairs of each net."""
    text = open(path).read()
    masters = {}
    repaired = set()
    for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)([^;]*)", section(text, "COMPONENTS"), re.M):
        masters[name] = master
        if "+ SOURCE TIMING" in rest:
            repaired.add(name)
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        head = block.split("+")[0]
        nets[block.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return masters, repaired, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--by-register", type=int, default=0, metavar="N",
                        help="also list the N registers and ports whose inputs took most buffers")
    parser.add_argument("--max", type=int, metavar="N",
                        help="fail if more than N hold buffers remain once the register copies are set aside")
    args = parser.parse_args()

    print("hold_buffers: reading %s" % args.def_file)
    masters, repaired, nets = read_def(args.def_file)
    output_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin == "Y":
                output_net[inst] = net

    # Follow a buffer's output through buffers and inverters to the pins it ends on
    def ends(inst):
        found = []
        pending = [output_net.get(inst)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in nets[net]:
                if load == "PIN":
                    found.append(("PIN", pin))
                elif PASS_THROUGH.match(masters[load]) and pin == "A":
                    pending.append(output_net.get(load))
                elif pin != "Y":
                    found.append((load, pin))
        return found

    # Follow a buffer's input back through buffers and inverters to the pin that drives it
    input_net = {}
    driver_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin == "A":
                input_net.setdefault(inst, net)
            if pin in ("Y", "QN", "Q") or inst == "PIN":
                driver_of.setdefault(net, (inst, pin))

    def source(inst):
        net = input_net.get(inst)
        for _ in range(64):
            if net not in driver_of:
                return None
            driver, pin = driver_of[net]
            if driver == "PIN" or not PASS_THROUGH.match(masters.get(driver, "")):
                return driver, pin
            net = input_net.get(driver)
        return None

    pads = {name for name in masters if PAD_NAME.fullmatch(name)}
    routed = {name for name in masters if ROUTED_NAME.fullmatch(name)}
    hold = sorted(name for name in masters if HOLD_NAME.fullmatch(name)) + sorted(pads) + sorted(routed)
    strangers = [name for name in hold if (name not in repaired and name not in pads and name not in routed)
                 or not masters[name].startswith(("BUF", "HB"))]
    if strangers:
        sys.exit("hold_buffers: %d cells named as hold buffers are no buffers added by repair, such as %s %s"
                 % (len(strangers), strangers[0], masters[strangers[0]]))
    if not hold:
        sys.exit("hold_buffers: no cell named holdN, so the hold buffers cannot be told apart")

    classes = Counter()
    masters_used = Counter()
    registers = Counter()
    copies = Counter()
    register_of = lambda cell: re.sub(r"(\\?\[\d+\\?\])*(\$_\w+)?$", "", cell)
    for name in hold:
        reached = ends(name)
        if name in pads:
            kind = "input pad"
        elif any(masters.get(load, "").startswith("fakeram") for load, _ in reached):
            kind = "SRAM input"
        elif reached and all(pin == "SI" and masters.get(load, "").startswith("SDF") for load, pin in reached):
            kind = "scan hop"
        else:
            kind = "functional"
            start = source(name)
            flop = lambda cell: masters.get(cell, "").startswith(("SDF", "DFF"))
            if start and flop(start[0]) and reached and all(flop(load) and pin == "D" for load, pin in reached):
                kind = "register copy"
                copies[(register_of(start[0]), register_of(reached[0][0]))] += 1
        classes[kind] += 1
        masters_used[masters[name]] += 1
        for load, pin in reached:
            register = pin if load == "PIN" else re.sub(r"(\\?\[\d+\\?\])*(\$_\w+)?$", "", load)
            registers[(kind, register)] += 1.0 / len(reached)

    cells = sum(1 for master in masters.values() if not master.startswith(("FILLER", "TAPCELL")))
    print("hold_buffers: %d hold buffers among %d cells (fillers and taps left out)" % (len(hold), cells))
    print("%-12s %7s %7s" % ("class", "buffers", "share"))
    for kind in ("input pad", "scan hop", "SRAM input", "register copy", "functional"):
        print("%-12s %7d %6.1f%%" % (kind, classes[kind], 100.0 * classes[kind] / len(hold)))
    print("masters: %s" % ", ".join("%s %d" % item for item in sorted(masters_used.items())))
    for (start, end), count in copies.most_common():
        print("register copy %5d  %s -> %s" % (count, start, end))
    for (kind, register), count in registers.most_common(args.by_register):
        print("%-12s %7.0f  %s" % (kind, count, register))

    if args.max is not None:
        counted = len(hold) - classes["register copy"]
        verdict = "within" if counted <= args.max else "above"
        print("hold_buffers: %d hold buffers apart from %d register copies, %s the limit of %d"
              % (counted, classes["register copy"], verdict, args.max))
        if counted > args.max:
            sys.exit(1)


if __name__ == "__main__":
    main()
