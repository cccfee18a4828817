#!/usr/bin/env python3
"""Scan chains of a gate-level ifs netlist: trace, rules, bad copies and the shift check."""

import argparse
import json
import re
import sys
from collections import defaultdict

from netlist import Netlist, module_ports

CHAINS = 32
CHAIN_LIMIT = 500
RING_CHAINS = (30, 31)
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Design:
    def __init__(self, netlist_path, model_paths):
        self.netlist = Netlist(netlist_path)
        directions = module_ports(model_paths)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = defaultdict(list)
        self.driver = {}
        unknown = set()
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {cell} has no pin {pin}")
                for bit in bits:
                    if bit in ("0", "1", "x", "z"):
                        continue
                    net = find(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        if unknown:
            raise ValueError(f"no model for {', '.join(sorted(unknown))}")
        self.port_nets = {find(port): port for port in self.netlist.ports}

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        if len(bits) != 1:
            return None
        if bits[0] in ("0", "1", "x", "z"):
            return bits[0]
        return self.find(bits[0])

    def source(self, net, through_gates):
        """Port behind a net through buffers, inverters and optionally clock gates, with the
        inversion count, or (None, reason)."""
        inversions = 0
        for _ in range(256):
            if net in ("0", "1", "x", "z"):
                return None, f"tied to {net}"
            if net is None:
                return None, "unconnected"
            port = self.port_nets.get(net)
            if port is not None and self.netlist.ports[port] == "input":
                return port, inversions
            if net not in self.driver:
                return None, f"net {net} has no driver"
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(name, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin_net(name, "CLK")
            else:
                return None, f"driven by {name} ({cell})"
        return None, "too deep"

    def successors(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = self.port_nets.get(net)
            if port is not None and port.startswith("scan_out["):
                found.append(("port", port, inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions + 1))
        return found


def trace(design):
    errors = []
    chains = []
    flops = sorted(name for name, (cell, _) in design.netlist.instances.items() if SCAN_FLOP.match(cell))
    owner = {}

    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in design.netlist.ports or scan_out not in design.netlist.ports:
            errors.append(f"chain {index}: no port {scan_in} or {scan_out}")
            chains.append(None)
            continue
        members = []
        inversions = 0
        net = design.find(scan_in)
        end = None
        while True:
            found = design.successors(net)
            ports = [item for item in found if item[0] == "port"]
            links = [item for item in found if item[0] == "flop"]
            if len(links) + len(ports) != 1:
                where = members[-1] if members else scan_in
                names = ", ".join(item[1] for item in found) or "nothing"
                errors.append(f"chain {index}: {where} reaches {names}, not exactly one scan input or port")
                break
            if ports:
                end = ports[0][1]
                inversions += ports[0][2]
                break
            _, flop, link_inversions = links[0]
            if flop in owner:
                errors.append(f"chain {index}: {flop} is already on chain {owner[flop]}")
                break
            owner[flop] = index
            members.append(flop)
            inversions += link_inversions + 1
            net = design.pin_net(flop, "QN")
            if net in (None, "0", "1", "x", "z"):
                errors.append(f"chain {index}: {flop} output QN is not connected")
                break
        if end is None:
            chains.append(None)
            continue
        if end != scan_out:
            errors.append(f"chain {index}: ends at {end}, not at {scan_out}")

        clocks = set()
        for flop in members:
            port, detail = design.source(design.pin_net(flop, "CLK"), through_gates=True)
            if port is None:
                errors.append(f"chain {index}: clock of {flop} not traced, {detail}")
                continue
            edge = "falling" if detail % 2 else "rising"
            clocks.add(port if edge == "rising" else f"{port} {edge}")
            port, detail = design.source(design.pin_net(flop, "SE"), through_gates=False)
            if port != "scan_en" or detail % 2:
                reason = detail if port is None else f"from {port}, {detail} inversions"
                errors.append(f"chain {index}: scan enable of {flop} is not scan_en ({reason})")
        expected = "ring_clk" if index in RING_CHAINS else "clk"
        if len(clocks) != 1:
            errors.append(f"chain {index}: flops on {', '.join(sorted(clocks)) or 'no clock'}")
        elif clocks != {expected}:
            errors.append(f"chain {index}: shifts on {clocks.pop()}, expected {expected}")
        if not members:
            errors.append(f"chain {index}: no flops")
        if len(members) > CHAIN_LIMIT:
            errors.append(f"chain {index}: {len(members)} flops, above {CHAIN_LIMIT}")
        chains.append({
            "index": index,
            "flops": len(members),
            "inversions": inversions,
            "clock": ", ".join(sorted(clocks)),
            "first": members[0] if members else None,
            "last": members[-1] if members else None,
            "members": members,
        })

    outside = [flop for flop in flops if flop not in owner]
    if outside:
        errors.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")

    # the test enable of every clock gate
    for name, (cell, _) in sorted(design.netlist.instances.items()):
        if CLOCK_GATE.match(cell):
            port, detail = design.source(design.pin_net(name, "SE"), through_gates=False)
            if port != "scan_mode" or detail % 2:
                reason = detail if port is None else f"from {port}, {detail} inversions"
                errors.append(f"clock gate {name}: test enable is not scan_mode ({reason})")
    return chains, errors, len(flops)


def command_trace(args):
    design = Design(args.netlist, args.models)
    chains, errors, total = trace(design)
    with open(args.json, "w") as handle:
        json.dump({"netlist": args.netlist, "chains": chains, "errors": errors}, handle, indent=1)
    for chain in chains:
        if chain is not None:
            print(f"trace: chain {chain['index']}: {chain['flops']} flops, {chain['clock']},"
                  f" {chain['inversions']} inversions")
    traced = sum(chain["flops"] for chain in chains if chain is not None)
    print(f"trace: {traced} of {total} scan flops on {sum(chain is not None for chain in chains)} chains")
    for error in errors:
        print(f"trace: FAIL {error}")
    return 1 if errors else 0


def read_shift_log(path):
    """Values before each rising edge: {cycle: (scan_in, scan_out)} as bit strings, bit 0 first."""
    samples = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("shift "):
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"unparsed shift line: {line.strip()}")
            cycle = int(words[1])
            samples[cycle] = (words[2][::-1], words[3][::-1])
    return samples


def command_compare(args):
    with open(args.json) as handle:
        traced = json.load(handle)
    samples = read_shift_log(args.log)
    if not samples:
        print(f"compare: FAIL no shift lines in {args.log}")
        return 1
    cycles = max(samples)
    if sorted(samples) != list(range(1, cycles + 1)):
        print(f"compare: FAIL shift log has gaps, {len(samples)} lines for {cycles} cycles")
        return 1
    for cycle, (scan_in, scan_out) in samples.items():
        if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
            print(f"compare: FAIL cycle {cycle}: expected {CHAINS} bits per port")
            return 1

    failed = 0
    for index in range(CHAINS):
        chain = traced["chains"][index]
        if chain is None:
            print(f"chain {index}: not traced, FAIL")
            failed += 1
            continue
        length = chain["flops"]
        parity = chain["inversions"] % 2
        checked = 0
        mismatches = 0
        unknown = 0
        first_bad = None
        for cycle in range(length + 1, cycles + 1):
            applied = samples[cycle - length][0][index]
            seen = samples[cycle][1][index]
            if applied not in "01":
                raise ValueError(f"scan_in[{index}] is {applied} at cycle {cycle - length}")
            checked += 1
            if seen not in "01":
                unknown += 1
                first_bad = first_bad or cycle
            elif int(seen) != int(applied) ^ parity:
                mismatches += 1
                first_bad = first_bad or cycle
        if checked == 0:
            print(f"chain {index}: {length} flops, {chain['clock']}, FAIL (pattern shorter than the chain)")
            failed += 1
        elif mismatches or unknown:
            print(f"chain {index}: {length} flops, {chain['clock']}, FAIL ({mismatches} wrong and"
                  f" {unknown} unknown of {checked} bits, first at cycle {first_bad}{guess(samples, index, cycles)})")
            failed += 1
        else:
            print(f"chain {index}: {length} flops, {chain['clock']}, PASS ({checked} bits)")
    print(f"compare: {CHAINS - failed} of {CHAINS} chains pass")
    return 1 if failed else 0


def guess(samples, index, cycles):
    """Delay and polarity at which scan_out best follows scan_in, as a hint."""
    best = None
    for delay in range(1, cycles // 2):
        for parity in (0, 1):
            agree = sum(samples[cycle][1][index] == str(int(samples[cycle - delay][0][index]) ^ parity)
                        for cycle in range(delay + 1, cycles + 1))
            score = agree / (cycles - delay)
            if best is None or score > best[0]:
                best = (score, delay, parity)
    if best is None or best[0] < 0.99:
        return ""
    return f"; scan_out follows scan_in {best[1]} cycles later{', inverted' if best[2] else ''}"


def command_break(args):
    """Bad copies of the netlist for the self-test."""
    with open(args.json) as handle:
        traced = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault == "swap":
        chain = max((chain for chain in traced["chains"] if chain), key=lambda chain: chain["flops"])
        members = chain["members"]
        first = members[len(members) // 3]
        second = members[2 * len(members) // 3]
        spans = [instance_span(text, name) for name in (first, second)]
        connections = [re.search(r"\.SI\(([^()]*)\)", text[start:end]) for start, end in spans]
        if not all(connections):
            sys.exit("break: scan input connection not found")
        values = [connection.group(1) for connection in connections]
        for (start, end), connection, value in sorted(zip(spans, connections, reversed(values)), reverse=True):
            text = text[:start + connection.start(1)] + value + text[start + connection.end(1):]
        print(f"break: scan inputs of {first} and {second} on chain {chain['index']} swapped")
    else:
        design = Design(args.netlist, args.models)
        fanout = defaultdict(int)
        # the gate above each flop, through the clock tree's buffers and inverters
        for name, (cell, _) in design.netlist.instances.items():
            if SCAN_FLOP.match(cell):
                net = design.pin_net(name, "CLK")
                for _ in range(64):
                    if net not in design.driver:
                        break
                    driver, pin = design.driver[net]
                    if CLOCK_GATE.match(design.cell(driver)):
                        fanout[driver] += 1
                        break
                    if not re.match(r"^(BUF|INV|CKINV|HB)", design.cell(driver)):
                        break
                    net = design.pin_net(driver, "A")
        if not fanout:
            sys.exit("break: no clock gate drives a scan flop")
        gate = max(fanout, key=fanout.get)
        start, end = instance_span(text, gate)
        connection = re.search(r"\.SE\(([^()]*)\)", text[start:end])
        if not connection:
            sys.exit(f"break: test enable of {gate} not found")
        text = text[:start + connection.start(1)] + "1'b0" + text[start + connection.end(1):]
        print(f"break: test enable of {gate} ({fanout[gate]} flops) tied low")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


def instance_span(text, name):
    match = None
    for written in ("\\" + name + " ", name):
        match = match or re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        sys.exit(f"break: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--json", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--json", required=True)
    command.add_argument("--log", required=True)
    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--json", required=True)
    command.add_argument("--fault", choices=["swap", "gate"], required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    handlers = {"trace": command_trace, "compare": command_compare, "break": command_break}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
