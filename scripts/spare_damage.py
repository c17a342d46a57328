#!/usr/bin/env python3
"""Damaged copies of a layout with spares"""

import argparse
import re
import sys
import time

from spare_check import CHAIN_BUFFER, SCAN_FLOP, Fault, read_def


def say(message):
    print("spare-damage: %s" % message, flush=True)


class Damage:

    def __init__(self, design):
        self.design = design
        self.nets = {net: list(connections) for net, connections in design.nets.items()}
        self.removed = set()

    def net_of(self, inst, pin):
        for net, connections in self.nets.items():
            if (inst, pin) in connections:
                return net
        return None

    def move(self, inst, pin, net):
        old = self.net_of(inst, pin)
        if old is not None:
            self.nets[old].remove((inst, pin))
        if net is not None:
            self.nets[net].append((inst, pin))

    def successor(self, net):
        """Scan input that net reaches through buffers and inverters, as (inst, pin, net)."""
        pending = [net]
        seen = {net}
        found = []
        while pending:
            current = pending.pop()
            for inst, pin in self.nets[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((inst, pin, current))
                    continue
                master = self.design.components[inst][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin, current))
                elif CHAIN_BUFFER.match(master) and pin == "A":
                    out = self.net_of(inst, "Y")
                    if out is not None and out not in seen:
                        seen.add(out)
                        pending.append(out)
        if len(found) != 1:
            raise Fault("%s reaches %d scan inputs" % (net, len(found)))
        return found[0]

    # Take a flop off its chain
    def unchain(self, flop):
        before = self.net_of(flop, "SI")
        after = self.net_of(flop, "QN")
        if before is None or after is None:
            raise Fault("%s has no SI or QN net" % flop)
        inst, pin, net = self.successor(after)
        if inst == "PIN":
            raise Fault("%s is the last flop of its chain, so take another" % flop)
        self.move(inst, pin, before)
        self.move(flop, "SI", after)
        say("%s off its chain: %s now on %s, %s SI on its own %s" % (flop, inst, before, flop, after))

    def remove_group(self, group):
        members = [name for name in self.design.components if name.startswith(group + "_")]
        if not members:
            raise Fault("no cell of %s in the layout" % group)
        for name in sorted(members):
            if name.startswith(group + "_flop"):
                self.unchain(name)
        self.removed.update(members)
        for net, connections in self.nets.items():
            connections[:] = [(inst, pin) for inst, pin in connections if inst not in self.removed]
        say("%s removed, %d cells" % (group, len(members)))

    def write(self, source, target):
        """Copy the DEF with the changed components and connections."""
        dropped = {net for net, connections in self.nets.items() if not connections and self.design.nets[net]}
        changed = {}
        for net, connections in self.nets.items():
            old = self.design.nets[net]
            if connections != old and net not in dropped:
                changed[net] = ([c for c in old if c not in connections], [c for c in connections if c not in old])
        section = None
        editing = None
        skipping = False
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                text = line.lstrip()
                if section == "COMPONENTS":
                    if text.startswith("END COMPONENTS"):
                        section = None
                    elif text.startswith("- ") and text.split()[1] in self.removed:
                        continue
                elif section == "NETS":
                    if text.startswith("END NETS"):
                        section = None
                        skipping = False
                    elif text.startswith("- "):
                        name = text.split()[1]
                        skipping = name in dropped
                        editing = None
                        if not skipping and name in changed:
                            removals, additions = changed[name]
                            editing = removals
                            added = "".join(" ( %s %s )" % pair for pair in additions)
                            line = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + added, line, count=1)
                    if skipping:
                        continue
                    if editing:
                        for inst, pin in list(editing):
                            pattern = r"\( %s %s \) ?" % (re.escape(inst), re.escape(pin))
                            line, count = re.subn(pattern, "", line)
                            if count:
                                editing.remove((inst, pin))
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    line = "COMPONENTS %d ;\n" % (int(text.split()[1]) - len(self.removed))
                elif text.startswith("NETS "):
                    section = "NETS"
                    line = "NETS %d ;\n" % (int(text.split()[1]) - len(dropped))
                writer.write(line)
        for removals, _ in changed.values():
            if removals:
                raise Fault("could not take %s %s off its net" % removals[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="damaged DEF")
    parser.add_argument("--remove-group", metavar="GROUP", help="remove a whole group, its flops spliced out of their chains")
    parser.add_argument("--open-input", nargs=2, metavar=("CELL", "PIN"), help="leave a spare input unconnected")
    parser.add_argument("--move-input", nargs=3, metavar=("CELL", "PIN", "NET"), help="put a spare input on another net")
    parser.add_argument("--unchain", metavar="FLOP", help="take a spare flop off its chain")
    args = parser.parse_args()

    start = time.time()
    try:
        say("reading %s" % args.def_file)
        design = read_def(args.def_file)
        damage = Damage(design)
        if args.remove_group:
            damage.remove_group(args.remove_group)
        if args.open_input:
            cell, pin = args.open_input
            if damage.net_of(cell, pin) is None:
                raise Fault("%s %s is on no net" % (cell, pin))
            damage.move(cell, pin, None)
            say("%s %s taken off its net" % (cell, pin))
        if args.move_input:
            cell, pin, net = args.move_input
            if net not in damage.nets or damage.net_of(cell, pin) is None:
                raise Fault("no net %s, or %s %s is on no net" % (net, cell, pin))
            damage.move(cell, pin, net)
            say("%s %s moved to %s" % (cell, pin, net))
        if args.unchain:
            damage.unchain(args.unchain)
        damage.write(args.def_file, args.out)
    except (Fault, OSError) as error:
        sys.exit("spare-damage: FAIL %s" % error)
    say("wrote %s (%.1f s)" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
