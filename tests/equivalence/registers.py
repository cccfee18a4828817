#!/usr/bin/env python3
import argparse
import json
import sys

STORAGE = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
           "$dffsr", "$dffsre", "$ff", "$anyinit", "$dlatch", "$adlatch", "$dlatchsr")


def load(path, name):
    modules = json.load(open(path))["modules"]
    if name not in modules:
        sys.exit(f"{path}: no module {name}")
    return modules[name]


# Flattening names each flip-flop $driver$<instance>.<register>, which tells
# the instance that a register belongs to from those that only read it.
def register_bits(module, instance):
    bits = set()
    for name, cell in module["cells"].items():
        if cell["type"] in STORAGE:
            if name.startswith(f"$driver${instance}."):
                bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        elif "ff" in cell["type"] or "latch" in cell["type"]:
            sys.exit(f"unexpected storage cell {cell['type']}")
    return bits


def instance_registers(module, instance):
    registers = register_bits(module, instance)
    found = {}
    prefix = instance + "."
    for name, net in module["netnames"].items():
        if not name.startswith(prefix) or net.get("hide_name"):
            continue
        mask = sum(1 << i for i, b in enumerate(net["bits"]) if b in registers)
        if mask:
            found[name[len(prefix):]] = (len(net["bits"]), mask)
    return found


# Every copy of a copied register, gold or gate, equals the gold's copy 0 of
# its row whenever the qualifier holds. Copy 0 is the lowest bit of a row,
# and the gold and the gate may differ in their number of copies.
def copy_lines(gold, gate, name, rows, qualifier, gold_register, gate_register):
    lines = [f"  // {name} copies", "  always_comb begin", f"    if ({qualifier}) begin"]
    count = 0
    for row in range(rows):
        index = f"[{row}]" if rows > 1 else ""
        first = f"{gold}.{name}{index}[0]"
        for instance, (width, mask) in ((gold, gold_register), (gate, gate_register)):
            if width % rows or not (mask >> (row * (width // rows))) & 1:
                sys.exit(f"{instance}: register {name}{index} has no copy 0")
            row_width = width // rows
            for bit in range(row_width):
                if (mask >> (row * row_width + bit)) & 1 and (instance, bit) != (gold, 0):
                    lines.append(f"      assert ({instance}.{name}{index}[{bit}] == {first});")
                    count += 1
    return lines + ["    end", "  end", ""], count


# Registers of the same name in a gold and a gate instance start equal and
# must stay equal, while their qualifier holds where one is given. Bits that
# no flip-flop drives are masked off.
def pairs(args):
    module = load(args.netlist, args.module)
    copies = {}
    for item in args.copies:
        name, qualifier = item.split("=", 1)
        name, _, rows = name.partition("/")
        copies[name] = (int(rows or 1), qualifier)
    qualifiers = dict(item.split("=", 1) for item in args.when)
    copied_names = set()
    lines = []
    index = 0
    status = 0
    for gold, gate in (pair.split(",") for pair in args.instances):
        gold_registers = instance_registers(module, gold)
        gate_registers = instance_registers(module, gate)
        common = sorted(gold_registers.keys() & gate_registers.keys() - copies.keys())
        for name in sorted(gold_registers.keys() & gate_registers.keys() & copies.keys()):
            rows, qualifier = copies[name]
            copied, count = copy_lines(gold, gate, name, rows, qualifier,
                                       gold_registers[name], gate_registers[name])
            lines += copied
            print(f"{gold} and {gate}: register {name} as copies of the gold's copy 0, {count} bits")
            copied_names.add(name)
        bits = 0
        for name in common:
            width, mask = gold_registers[name]
            if gate_registers[name] != (width, mask):
                print(f"{gold} and {gate}: register {name} differs in shape")
                status = 1
                continue
            bits += bin(mask).count("1")
            difference = f"(gold_register_{index} ^ gate_register_{index})"
            if mask != (1 << width) - 1:
                difference = f"({difference} & {width}'h{mask:x})"
            check = [f"    assert ({difference} == '0);"]
            if name in qualifiers:
                check = [f"    if ({qualifiers[name]}) begin", "  " + check[0], "    end"]
            lines += [
                f"  // {name}",
                f"  logic [{width - 1}:0] gold_register_{index};",
                f"  logic [{width - 1}:0] gate_register_{index};",
                "",
                f"  assign gold_register_{index} = {gold}.{name};",
                f"  assign gate_register_{index} = {gate}.{name};",
                "",
                "  always_comb begin",
                "    if (!started) begin",
                f"      assume ({difference} == '0);",
                "    end",
                *check,
                "  end",
                "",
            ]
            index += 1
        print(f"{gold} and {gate}: {len(common)} registers of the same name, {bits} bits")
        for name in sorted(gold_registers.keys() - gate_registers.keys()):
            print(f"{gold}: register {name} only here")
        for name in sorted(gate_registers.keys() - gold_registers.keys()):
            print(f"{gate}: register {name} only here")
    for name in sorted(copies.keys() - copied_names):
        print(f"register {name} is given as copies but no gold and gate pair has it")
        status = 1
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("pairs")
    write.add_argument("netlist")
    write.add_argument("module")
    write.add_argument("output")
    write.add_argument("instances", nargs="+", help="gold,gate instance names")
    write.add_argument("--copies", action="append", default=[], metavar="NAME[/ROWS]=QUALIFIER",
                       help="a register built as copies, in ROWS rows")
    write.add_argument("--when", action="append", default=[], metavar="NAME=QUALIFIER",
                       help="a register of the same name compared only while QUALIFIER holds")
    write.set_defaults(run=pairs)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
