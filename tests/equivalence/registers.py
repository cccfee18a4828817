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
def register_bits(module, instance=None):
    bits = set()
    for name, cell in module["cells"].items():
        if cell["type"] in STORAGE:
            if instance is None or name.startswith(f"$driver${instance}."):
                bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        elif "ff" in cell["type"] or "latch" in cell["type"]:
            sys.exit(f"unexpected storage cell {cell['type']}")
    return bits


# every flip-flop bit of the equivalence module must sit on one side of a $equiv cell
def covered(args):
    module = load(args.netlist, args.module)
    registers = register_bits(module)
    paired = set()
    for cell in module["cells"].values():
        if cell["type"] == "$equiv":
            paired.update(b for b in cell["connections"]["A"] if isinstance(b, int))
            paired.update(b for b in cell["connections"]["B"] if isinstance(b, int))

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    alone = sorted({names.get(b, f"bit {b}") for b in registers - paired})
    print(f"{len(registers)} flip-flop bits in gold and gate, "
          f"{len(registers & paired)} of them paired by name")
    for name in alone:
        print(f"register {name} has no counterpart")
    return 1 if alone else 0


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


# Registers of the same name in a gold and a gate instance start equal and
# must stay equal. Bits that no flip-flop drives are masked off.
def pairs(args):
    module = load(args.netlist, args.module)
    lines = []
    index = 0
    status = 0
    for gold, gate in (pair.split(",") for pair in args.instances):
        gold_registers = instance_registers(module, gold)
        gate_registers = instance_registers(module, gate)
        common = sorted(gold_registers.keys() & gate_registers.keys())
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
                f"    assert ({difference} == '0);",
                "  end",
                "",
            ]
            index += 1
        print(f"{gold} and {gate}: {len(common)} registers of the same name, {bits} bits")
        for name in sorted(gold_registers.keys() - gate_registers.keys()):
            print(f"{gold}: register {name} only here")
        for name in sorted(gate_registers.keys() - gold_registers.keys()):
            print(f"{gate}: register {name} only here")
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("covered")
    check.add_argument("netlist")
    check.add_argument("module")
    check.set_defaults(run=covered)
    write = commands.add_parser("pairs")
    write.add_argument("netlist")
    write.add_argument("module")
    write.add_argument("output")
    write.add_argument("instances", nargs="+", help="gold,gate instance names")
    write.set_defaults(run=pairs)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
