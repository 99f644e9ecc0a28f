#!/usr/bin/env python3
# Difference between two synthesized netlists
"""Compare the synthesized netlist of the released RTL (old) with that of the
changed RTL (new), and count what a patch copied from the new synthesis would
have to add, rewire and remove in the old netlist's names.

Registers, clock gates, macros and ports carry the same names in both netlists,
gates and nets do not. A net of the new netlist is taken as existing when its
driving logic, traced back to registers and ports, has exactly the structure of
a net in the old one. A gate of the new netlist that is not existing is paired,
from the registers' inputs backwards, with the old gate of the same cell in the
same place, and only its changed inputs are rewired. Every other gate is new.
The patch is written as Tcl lists, for reading; the ECO stage does not use it.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
TIE = re.compile(r"^TIE")


class Netlist:
    def __init__(self, path):
        self.cells = {}      # name -> (master, {pin: net})
        self.ports = {}      # bit name -> direction
        self.driver = {}     # net -> (cell, pin) or ("<port>", bit)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    msb, lsb = map(int, width[1:-1].split(":"))
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for master, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [b.strip() for b in value.strip("{} ").split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                elif value:
                    pins[pin] = value
            self.cells[name] = (master, pins)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            else:
                self.loads[bit].append(("<port>", bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_logic(self, name):
        master = self.cells[name][0]
        return not SEQUENTIAL.match(master) and not TIE.match(master)


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def constant(net):
    return re.fullmatch(r"1'b[01]", net) is not None


class Signatures:
    """Structure of each net from registers and ports, interned to numbers."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def compute(self, netlist):
        result = {}
        sys.setrecursionlimit(100000)

        def visit(net):
            if net in result:
                return result[net]
            if constant(net):
                key = ("const", net)
            elif net not in netlist.driver:
                key = ("undriven", net)
            else:
                cell, pin = netlist.driver[net]
                if cell == "<port>":
                    key = ("port", pin)
                else:
                    master, pins = netlist.cells[cell]
                    if SEQUENTIAL.match(master):
                        key = ("register", cell, pin)
                    elif TIE.match(master):
                        key = ("tie", pin)
                    else:
                        inputs = tuple((p, visit(n)) for p, n in sorted(pins.items()) if not is_output(p))
                        key = ("gate", master, pin, inputs)
            result[net] = self.intern(key)
            return result[net]

        for net in list(netlist.driver):
            visit(net)
        return result


def sinks(netlist):
    """Input pins of registers, clock gates and macros, and output ports."""
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if not is_output(pin):
                    yield (name, pin), net
    for bit, direction in netlist.ports.items():
        if direction == "output":
            yield ("<port>", bit), bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"netlist_patch: reading {arguments.old} and {arguments.new}", flush=True)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    new_registers = [name for name, (master, _) in new.cells.items()
                     if not new.is_logic(name) and not TIE.match(master) and name not in old.cells]
    for name, (master, _) in old.cells.items():
        if not old.is_logic(name) and not TIE.match(master) and name not in new.cells:
            sys.exit(f"netlist_patch: register, gate or macro {name} of the old netlist is gone")

    signatures = Signatures()
    old_signature = signatures.compute(old)
    new_signature = signatures.compute(new)
    old_by_signature = {}
    for net, signature in old_signature.items():
        old_by_signature.setdefault(signature, net)
    existing = {net: old_by_signature[s] for net, s in new_signature.items() if s in old_by_signature}

    # pair gates from the registers' inputs backwards
    paired_cell = {}
    paired_net = {}
    taken_cells = set()
    taken_nets = set()
    queue = []
    for (name, pin), net in sinks(new):
        if name == "<port>":
            queue.append((net, pin))
        elif name in new_registers:
            continue
        else:
            old_net = old.cells[name][1].get(pin)
            if old_net is not None:
                queue.append((net, old_net))
    while queue:
        net, old_net = queue.pop()
        if net in existing or net in paired_net or old_net in taken_nets or constant(old_net):
            continue
        if net not in new.driver or old_net not in old.driver:
            continue
        cell, pin = new.driver[net]
        old_cell, old_pin = old.driver[old_net]
        if cell == "<port>" or old_cell == "<port>" or not new.is_logic(cell) or not old.is_logic(old_cell):
            continue
        if new.cells[cell][0] != old.cells[old_cell][0] or pin != old_pin or old_cell in taken_cells:
            continue
        paired_net[net] = old_net
        taken_nets.add(old_net)
        paired_cell[cell] = old_cell
        taken_cells.add(old_cell)
        for input_pin, input_net in new.cells[cell][1].items():
            if not is_output(input_pin) and input_pin in old.cells[old_cell][1]:
                queue.append((input_net, old.cells[old_cell][1][input_pin]))

    # the gates that the new logic needs
    needed = []
    seen = set()
    stack = [net for _, net in sinks(new)]
    while stack:
        net = stack.pop()
        if net in seen or constant(net) or net in existing:
            continue
        seen.add(net)
        if net not in new.driver:
            sys.exit(f"netlist_patch: net {net} of the new netlist has no driver")
        cell, _ = new.driver[net]
        if cell == "<port>" or not new.is_logic(cell):
            continue
        needed.append(cell)
        for pin, input_net in new.cells[cell][1].items():
            if not is_output(pin):
                stack.append(input_net)
    needed = sorted(set(needed))

    def reference(net, current=None):
        """The old netlist's name for a net of the new one, or a new name."""
        if constant(net):
            return ["constant", net]
        if current is not None and net in new_signature and old_signature.get(current) == new_signature[net]:
            return ["old", current]
        if net in existing:
            return ["old", existing[net]]
        if net in paired_net:
            return ["old", paired_net[net]]
        return ["new", f"eco_{net.strip('_')}"]

    added = []
    rewired = []
    for cell in needed:
        master, pins = new.cells[cell]
        if cell in paired_cell:
            old_cell = paired_cell[cell]
            for pin, net in sorted(pins.items()):
                if is_output(pin):
                    continue
                target = reference(net, old.cells[old_cell][1].get(pin))
                if target != ["old", old.cells[old_cell][1].get(pin)]:
                    rewired.append([old_cell, pin, target])
        else:
            added.append([f"eco_{cell.strip('_')}", master,
                          [[pin, reference(net)] for pin, net in sorted(pins.items())]])
    for name in new_registers:
        master, pins = new.cells[name]
        added.append([name, master, [[pin, reference(net)] for pin, net in sorted(pins.items())]])
    for (name, pin), net in sinks(new):
        if name in new_registers:
            continue
        target = reference(net, pin if name == "<port>" else old.cells[name][1].get(pin))
        if name == "<port>":
            if target != ["old", pin]:
                rewired.append(["<port>", pin, target])
        elif target != ["old", old.cells[name][1].get(pin)]:
            rewired.append([name, pin, target])

    # old gates that nothing reads once the rewiring is done
    reads = defaultdict(int)
    for net, loads in old.loads.items():
        reads[net] = len(loads)
    for name, pin, _ in rewired:
        net = pin if name == "<port>" else old.cells[name][1].get(pin)
        reads[net] -= 1
    for _, _, pins in added:
        for _, target in pins:
            if target[0] == "old":
                reads[target[1]] += 1
    for name, pin, target in rewired:
        if target[0] == "old":
            reads[target[1]] += 1
    dead = set()
    stack = [net for net, count in reads.items() if count == 0]
    while stack:
        net = stack.pop()
        if net not in old.driver:
            continue
        cell, _ = old.driver[net]
        if cell == "<port>" or not old.is_logic(cell) or cell in dead:
            continue
        outputs = [n for p, n in old.cells[cell][1].items() if is_output(p)]
        if any(reads[n] > 0 for n in outputs):
            continue
        dead.add(cell)
        for pin, input_net in old.cells[cell][1].items():
            if not is_output(pin):
                reads[input_net] -= 1
                if reads[input_net] == 0:
                    stack.append(input_net)

    with open(arguments.out, "w") as handle:
        handle.write("# Netlist difference, written by eco/netlist_patch.py\n")
        handle.write(f"# old {arguments.old}, new {arguments.new}\n")
        handle.write("set patch_added {\n")
        for name, master, pins in added:
            handle.write(f"  {{{name} {master} {{{' '.join('{' + p + ' {' + ' '.join(t) + '}}' for p, t in pins)}}}}}\n")
        handle.write("}\nset patch_rewired {\n")
        for name, pin, target in rewired:
            handle.write(f"  {{{{{name}}} {pin} {{{' '.join(target)}}}}}\n")
        handle.write("}\nset patch_dead {\n")
        for name in sorted(dead):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
    print(f"netlist_patch: {len(new.cells)} cells in the new netlist, {len(old.cells)} in the old", flush=True)
    print(f"netlist_patch: {len(existing)} nets unchanged, {len(paired_cell)} gates paired, "
          f"{len(needed)} gates needed", flush=True)
    print(f"netlist_patch: {len(new_registers)} new registers", flush=True)
    print(f"netlist_patch: {len(added)} cells added, {len(rewired)} pins rewired, {len(dead)} old gates dead",
          flush=True)


if __name__ == "__main__":
    main()
