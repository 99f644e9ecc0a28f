#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,{}]")


def name_of(token):
    # Escaped names are written with a trailing space, which the tokenizer drops.
    return token[1:] if token.startswith("\\") else token


def parse_instance(statement):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 3 or tokens[2] != "(":
        return None
    master, instance = tokens[0], name_of(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        nets = []
        depth = 1
        while depth > 0:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token not in "{},":
                nets.append(name_of(token))
            position += 1
        pins[pin] = nets
    return master, instance, pins


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = set()
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("", "module", "endmodule", "wire"):
                continue
            if word in ("input", "output", "inout"):
                self.declare_ports(statement)
                continue
            if word == "assign":
                match = re.match(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$']+(?:\[\d+\])?)\s*$", statement)
                if not match:
                    sys.exit(f"scan_chains: FAIL, cannot read '{statement}'")
                self.join(name_of(match.group(1)), name_of(match.group(2)))
                continue
            parsed = parse_instance(statement)
            if parsed is None:
                sys.exit(f"scan_chains: FAIL, cannot read '{statement[:80]}'")
            master, instance, pins = parsed
            self.masters[instance] = master
            self.pins[instance] = pins
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def declare_ports(self, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        high, low, names = match.groups()
        for name in re.split(r"[\s,]+", names.strip()):
            if high is None:
                self.ports.add(name_of(name))
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports.add(f"{name_of(name)}[{bit}]")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep the port name as the root
        if second in self.ports and first not in self.ports:
            first, second = second, first
        self.alias[second] = first

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None



def scan_targets(netlist, start, out_ports):
    # Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches.
    targets = []
    queue = deque([(start, 0, 0)])
    seen = {start}
    while queue:
        net, inversions, buffers = queue.popleft()
        if net in out_ports:
            targets.append(("port", out_ports[net], inversions, buffers))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                targets.append(("flop", instance, inversions, buffers))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                following = netlist.net(instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    step = 1 if INVERTER.match(master) else 0
                    queue.append((following, inversions + step, buffers + 1))
    return targets


def clock_of(netlist, net, cache):
    # Walk a clock net back through buffers, inverters and clock gates to its port.
    path = []
    inverted = 0
    result = None
    for _ in range(64):
        if net in cache:
            port, tail_inverted = cache[net]
            result = (port, (inverted + tail_inverted) % 2 if port else 0)
            break
        path.append((net, inverted))
        if net in netlist.ports:
            result = (net, inverted % 2)
            break
        if net not in netlist.driver:
            result = (None, 0)
            break
        instance, _ = netlist.driver[net]
        master = netlist.masters[instance]
        if CLOCK_GATE.match(master):
            net = netlist.net(instance, "CLK")
        elif BUFFER.match(master):
            net = netlist.net(instance, "A")
        elif INVERTER.match(master):
            net = netlist.net(instance, "A")
            inverted += 1
        else:
            result = (None, 0)
            break
    if result is None:
        result = (None, 0)
    port, total = result
    for step_net, step_inverted in path:
        cache[step_net] = (port, (total - step_inverted) % 2 if port else 0)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    print(f"scan_chains: reading {options.netlist}")
    netlist = Netlist(options.netlist)
    # Spare flip-flops wait for a metal-only ECO, inputs tied, and stand on no chain.
    spares = sorted(name for name, master in netlist.masters.items()
                    if SCAN_FLOP.match(master) and name.startswith("spare_"))
    flops = sorted(name for name, master in netlist.masters.items()
                   if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    print(f"scan_chains: {len(netlist.masters)} instances, {len(flops)} scan flip-flops")

    # Only flip-flops with an asynchronous reset or set may stay off the chains, having no scan twin.
    plain = defaultdict(int)
    for master in netlist.masters.values():
        if re.match(r"^(DFF|DHL|DLL|SDF)", master) and not SCAN_FLOP.match(master):
            plain[master] += 1
    for master, count in sorted(plain.items()):
        print(f"scan_chains: {count} {master} without scan")

    out_ports = {}
    for chain in range(options.chains):
        port = f"scan_out[{chain}]"
        if port not in netlist.ports:
            sys.exit(f"scan_chains: FAIL, no port {port}")
        out_ports[netlist.find(port)] = chain

    # trace each chain from its input port
    errors = []
    owner = {}
    chains = []
    clock_cache = {}
    for chain in range(options.chains):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            errors.append(f"chain {chain}: no port {port}")
            chains.append(None)
            continue
        net = netlist.find(port)
        members = []
        inversions = 0
        buffers = 0
        clocks = set()
        while True:
            targets = scan_targets(netlist, net, out_ports)
            last = members[-1] if members else port
            if len(targets) == 0:
                errors.append(f"chain {chain}: broken after {last} ({len(members)} flip-flops), its output reaches no scan input or scan output")
                break
            if len(targets) > 1:
                names = ", ".join(target[1] if target[0] == "flop" else f"scan_out[{target[1]}]" for target in targets[:4])
                errors.append(f"chain {chain}: branches after {last} to {names}")
                break
            kind, target, link_inversions, link_buffers = targets[0]
            inversions += link_inversions
            buffers += link_buffers
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in owner:
                errors.append(f"chain {chain}: reaches {target} a second time, already on chain {owner[target]}")
                break
            owner[target] = chain
            members.append(target)
            inversions += 1
            clock = netlist.net(target, "CLK")
            clocks.add(clock_of(netlist, clock, clock_cache) if clock else (None, 0))
            net = netlist.net(target, "QN")
            if net is None:
                errors.append(f"chain {chain}: {target} drives nothing")
                break
        if len(clocks) != 1:
            errors.append(f"chain {chain}: flip-flops on several clocks or edges {sorted(clocks, key=str)}")
        (clock, clock_inverted), = clocks if len(clocks) == 1 else {(None, 0)}
        if clock not in ("clk", "pclk") or clock_inverted:
            errors.append(f"chain {chain}: clocked from {clock}{' inverted' if clock_inverted else ''}")
        chains.append({"length": len(members), "inversions": inversions, "buffers": buffers,
                       "clock": clock, "first": members[0] if members else "", "last": members[-1] if members else ""})

    # report
    lines = [f"{'chain':>5} {'clock':>5} {'flops':>6} {'buffers':>7} {'inversions':>10} {'output':>8}  last flip-flop"]
    for chain, found in enumerate(chains):
        if found is None:
            lines.append(f"{chain:>5} {'-':>5} {'-':>6} {'-':>7} {'-':>10} {'-':>8}  -")
            continue
        polarity = "inverted" if found["inversions"] % 2 else "true"
        lines.append(f"{chain:>5} {str(found['clock']):>5} {found['length']:>6} {found['buffers']:>7} "
                     f"{found['inversions']:>10} {polarity:>8}  {found['last']}")
    stitched = len(owner)
    off_chain = [name for name in flops if name not in owner]
    lines.append(f"{stitched} of {len(flops)} scan flip-flops on chains, {len(off_chain)} off chain")
    lines.append(f"{len(spares)} spare flip-flops, on no chain")
    misplaced = [name for name in spares if name in owner]
    if misplaced:
        errors.append(f"{len(misplaced)} spare flip-flops are on a chain, first {misplaced[0]}")

    # A flip-flop whose D and SI share a net shifts the same with its scan enable stuck low.
    unproven = [name for name in flops if netlist.net(name, "D") is not None and netlist.net(name, "D") == netlist.net(name, "SI")]
    lines.append(f"{len(unproven)} scan flip-flops with D and SI on one net, whose scan enable the shift cannot show")
    for name in off_chain[:10]:
        lines.append(f"off chain: {name}")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flip-flops are on no chain")
    for master, count in sorted(plain.items()):
        if not master.startswith("DFFASR"):
            errors.append(f"{count} {master} have a scan twin but were not swapped")
    lines.extend(f"ERROR {error}" for error in errors)
    with open(options.report, "w") as handle:
        handle.write(f"Scan chains of {options.netlist}\n\n")
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"scan_chains: {line}")
    if errors:
        print(f"scan_chains: FAIL, {len(errors)} errors")
        return 1

    # testbench parameters
    with open(options.include, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {options.netlist}\n")
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int CHAIN_STITCHED = {stitched};\n")
        values = ", ".join(str(found["length"]) for found in chains)
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values}}};\n")
        values = ", ".join(str(found["inversions"]) for found in chains)
        handle.write(f"localparam int CHAIN_INVERSIONS [CHAINS] = '{{{values}}};\n")
        values = ", ".join("1'b1" if found["clock"] == "pclk" else "1'b0" for found in chains)
        handle.write(f"localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{values}}};\n")
    print(f"scan_chains: PASS, {options.chains} chains, {stitched} flip-flops, parameters in {options.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
