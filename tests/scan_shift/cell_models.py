#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 standard cells from the Liberty functions."""

# The platform's behavioural models are built on user-defined primitives, which Verilator does
# not take. Clock gates get a hand model and the LEF's physical-only cells empty modules.

import argparse
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["L", "R", "SL"]
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


def default_liberty():
    paths = []
    for library in LIBRARIES:
        for flavor in FLAVORS:
            folder = os.path.join(PLATFORM, "lib", "NLDM")
            prefix = f"asap7sc7p5t_{library}_{flavor}VT_TT_nldm_"
            matches = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
            if not matches:
                sys.exit(f"cell_models: no TT Liberty for {library} {flavor}VT in {folder}")
            paths.append(os.path.join(folder, matches[-1]))
    return paths


def default_lef():
    folder = os.path.join(PLATFORM, "lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted):
    """Cells as {name: {'pins': {pin: (direction, function)}, 'ff': [...], 'latch': [...],
    'statetable': bool}}. Only cell, pin, ff, latch and statetable groups are read."""
    cells = {}
    stack = []
    cell = None
    pin = None
    state = None
    with open_text(path) as handle:
        for line in handle:
            if "{" in line:
                match = GROUP.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed group line: {line.strip()}")
                kind = match.group(1)
                names = [name.strip().strip('"') for name in match.group(2).split(",")]
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    name = names[0]
                    cell = None
                    if wanted is None or name in wanted:
                        cell = {"pins": {}, "ff": [], "latch": [], "statetable": False}
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"name": names[0], "direction": None, "function": None}
                    elif kind in ("ff", "latch"):
                        state = {"kind": kind, "names": names}
                    elif kind == "statetable":
                        cell["statetable"] = True
                if line.count("}") and line.rstrip().endswith("}"):
                    raise ValueError(f"{path}: one-line group not handled: {line.strip()}")
                continue
            if "}" in line:
                # a statetable closes on its last table row
                if line.count("}") != 1 or not line.rstrip().endswith("}"):
                    raise ValueError(f"{path}: unparsed closing line: {line.strip()}")
                kind = stack.pop()
                if cell is not None and len(stack) == 2:
                    if kind == "pin" and pin is not None:
                        cell["pins"][pin["name"]] = (pin["direction"], pin["function"])
                        pin = None
                    elif kind in ("ff", "latch") and state is not None:
                        cell[kind].append(state)
                        state = None
                if len(stack) == 1:
                    cell = None
                continue
            if cell is None or len(stack) != 3:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key = match.group(1)
            value = match.group(2).strip('"')
            if pin is not None and key in ("direction", "function"):
                pin[key] = value
            elif state is not None:
                state[key] = value
    return cells


def read_lef_physical(path):
    cells = set()
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 3 and words[0] == "CLASS":
                if words[1] == "CORE" and words[2].rstrip(";") in PHYSICAL_CLASSES:
                    cells.add(macro)
                macro = None
    return cells


def expression(text, names):
    """Liberty Boolean expression to Verilog."""
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    for identifier in IDENTIFIER.findall(text):
        if identifier not in names:
            raise ValueError(f"unknown name {identifier} in '{text}'")
    if re.search(r"[^A-Za-z0-9_!*+^&|() ]", text) or re.search(r"[\w)]\s+[\w(!]", text):
        raise ValueError(f"unsupported operator in '{text}'")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def clock_edge(text, names):
    text = text.strip().strip("()")
    if text.startswith("!") and text[1:] in names:
        return f"negedge {text[1:]}"
    if text in names:
        return f"posedge {text}"
    raise ValueError(f"unsupported clock '{text}'")


def clock_gate(name, cell):
    pins = cell["pins"]
    for pin in ("ENA", "SE", "CLK", "GCLK"):
        if pin not in pins:
            raise ValueError(f"{name}: clock gate without pin {pin}")
    return "\n".join([
        f"module {name} (",
        "  input  ENA,",
        "  input  SE,",
        "  input  CLK,",
        "  output GCLK",
        ");",
        "",
        "  /* verilator tracing_off */",
        "  reg latch_q;",
        "  /* verilator tracing_on */",
        "",
        "  // latch open while CLK is low, test enable ORed in",
        "  always @(CLK or ENA or SE) begin",
        "    if (!CLK) begin",
        "      latch_q = ENA | SE;",
        "    end",
        "  end",
        "",
        "  assign GCLK = CLK & latch_q;",
        "",
        "endmodule",
        "",
    ])


def cell_module(name, cell):
    if name.startswith("ICG"):
        return clock_gate(name, cell)
    pins = cell["pins"]
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
    if cell["statetable"]:
        raise ValueError(f"{name}: statetable cell without a hand model")
    if len(cell["ff"]) + len(cell["latch"]) > 1:
        raise ValueError(f"{name}: more than one state group")
    states = []
    for group in cell["ff"] + cell["latch"]:
        states += group["names"]
    names = set(inputs) | set(states)

    lines = [f"module {name} ("]
    ports = [f"  input  {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    for group in cell["ff"]:
        for key in ("clear", "preset"):
            if key in group:
                raise ValueError(f"{name}: asynchronous {key} not modelled")
        state, complement = group["names"]
        edge = clock_edge(group["clocked_on"], names)
        lines += [
            "  /* verilator tracing_off */",
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            "  /* verilator tracing_on */",
            "",
            f"  always @({edge}) begin",
            f"    {state} <= {expression(group['next_state'], names)};",
            "  end",
            "",
        ]
    for group in cell["latch"]:
        for key in ("clear", "preset"):
            if key in group:
                raise ValueError(f"{name}: asynchronous {key} not modelled")
        state, complement = group["names"]
        enable = expression(group["enable"], names)
        data = expression(group["data_in"], names)
        lines += [
            "  /* verilator tracing_off */",
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            "  /* verilator tracing_on */",
            "",
            f"  always @({' or '.join(sorted(IDENTIFIER.findall(group['enable'] + ' ' + group['data_in'])))}) begin",
            f"    if ({enable}) begin",
            f"      {state} = {data};",
            "    end",
            "  end",
            "",
        ]

    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def netlist_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: ASAP7 TT, L R SL)")
    parser.add_argument("--lef", nargs="*", help="LEF files for the physical-only cells")
    parser.add_argument("--netlist", help="model only the cells this netlist instantiates")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = None
    if args.netlist:
        wanted = netlist_cells(args.netlist) - set(args.skip)
    cells = {}
    for path in args.liberty or default_liberty():
        cells.update(read_liberty(path, wanted))
    physical = set()
    for path in args.lef or default_lef():
        physical |= read_lef_physical(path)

    modules = []
    missing = []
    skipped = []
    names = sorted(wanted) if wanted is not None else sorted(cells)
    for name in names:
        if name in cells:
            try:
                modules.append(cell_module(name, cells[name]))
            except ValueError as error:
                if wanted is not None:
                    sys.exit(f"cell_models: {error}")
                skipped.append(name)
        elif name in physical:
            modules.append(f"module {name} ();\nendmodule\n")
        elif not name.endswith("_ASAP7_75t_L") and not name.endswith("_ASAP7_75t_R") \
                and not name.endswith("_ASAP7_75t_SL"):
            continue
        else:
            missing.append(name)
    if missing:
        sys.exit(f"cell_models: no Liberty or LEF cell for {', '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write(f"// generated by tests/scan_shift/cell_models.py, {len(modules)} cells; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(modules))
    print(f"cell_models: {len(modules)} cells written to {args.output}")
    if skipped:
        print(f"cell_models: not modelled: {', '.join(skipped)}")


if __name__ == "__main__":
    main()
