#!/usr/bin/env python3
import argparse
import gzip
import re
import struct
import sys

TOP = "ifs"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(ASYNC_)?DFF\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
CLOCKS = ("clk", "ring_clk")
SCAN_CHAINS = 32
SWAPPED = {"R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"}


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    if not text.strip():
        raise ValueError(f"{path} is empty")
    return text


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# netlist

def read_netlist(path):
    text = read_text(path)
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {TOP}")
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            bits = expand(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None)
            for bit in bits:
                ports[bit] = direction
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters


def check_netlist(checker, ports, masters):
    physical = {name: count for name, count in masters.items() if PHYSICAL_ONLY.match(name)}
    checker.check("netlist physical-only cells", not physical,
                  f"{sum(physical.values())} instances of {sample(physical)}" if physical
                  else f"none among {sum(masters.values())} instances")
    plain = {name: count for name, count in masters.items() if PLAIN_FLOP.match(name)}
    scan = sum(count for name, count in masters.items() if SCAN_FLOP.match(name))
    checker.check("netlist scan flops", scan > 0 and not plain,
                  f"{scan} scan flops, {sum(plain.values())} plain flops"
                  + (f" ({sample(plain)})" if plain else ""))
    scan_ports = []
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        bits = [f"{name}[{chain}]" for chain in range(SCAN_CHAINS)]
        scan_ports += [bit for bit in bits if ports.get(bit) != direction]
    checker.check("netlist scan ports", not scan_ports,
                  f"missing {sample(scan_ports)}" if scan_ports
                  else f"scan_in and scan_out with {SCAN_CHAINS} chains each")
    clocks = [clock for clock in CLOCKS if ports.get(clock) != "input"]
    checker.check("netlist clocks", not clocks,
                  f"missing {sample(clocks)}" if clocks else ", ".join(CLOCKS))


# LEF

def read_lef(path, wanted=None):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "pins": {}, "obstructions": {}}
            macros[words[1]] = macro
            section = None
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "layers": {}}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(value) for value in words[1:] if value != ";"][-4:]
            shapes = pin["layers"] if section == "pin" else macro["obstructions"]
            shapes.setdefault(layer, []).append(values)
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
    if wanted is None:
        return macros
    return {name: macro for name, macro in macros.items() if name in wanted}


def covered(rects, box, step=0.5):
    x0, y0, x1, y1 = box
    points = 0
    x = x0 + step / 2
    while x < x1:
        y = y0 + step / 2
        while y < y1:
            points += 1
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False, (x, y)
            y += step
        x += step
    return points > 0, None


def read_macro_placements(path, masters):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    placed = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not location:
            raise ValueError(f"macro {words[1]} is not placed")
        placed.append((words[1], words[2], int(location.group(1)) / units,
                       int(location.group(2)) / units, location.group(3)))
    return placed


def check_lef(checker, ports, block, macro_lefs, def_path):
    pins = block["pins"]
    checker.check("lef size", block["size"] is not None, f"{block['size']}")
    missing = [port for port in ports if port not in pins]
    checker.check("lef pins", not missing,
                  f"missing {sample(missing)}" if missing else f"{len(ports)} signal pins")
    unplaced = [name for name, pin in pins.items() if not any(pin["layers"].values())]
    checker.check("lef pin shapes", not unplaced,
                  f"no shape on {sample(unplaced)}" if unplaced
                  else "layers " + ", ".join(sorted({layer for pin in pins.values() for layer in pin["layers"]})))
    wrong = [port for port, direction in ports.items()
             if port in pins and (pins[port]["direction"] or "").lower() != direction]
    checker.check("lef pin directions", not wrong,
                  f"differ from the netlist on {sample(wrong)}" if wrong else "as in the netlist")
    supplies = {pin["use"] for pin in pins.values()}
    checker.check("lef supply pins", {"POWER", "GROUND"} <= supplies,
                  f"uses {sorted(use for use in supplies if use)}")
    checker.check("lef obstructions", bool(block["obstructions"]),
                  "layers " + ", ".join(block["obstructions"]))

    macros = read_lef_files(macro_lefs)
    placements = read_macro_placements(def_path, macros)
    open_boxes = []
    for name, master, x, y, orient in placements:
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        layers = {layer for pin in macros[master]["pins"].values() for layer in pin["layers"]}
        layers |= set(macros[master]["obstructions"])
        for layer in sorted(layer for layer in layers if re.match(r"M\d+$", layer)):
            inside, hole = covered(block["obstructions"].get(layer, []), box)
            if not inside:
                open_boxes.append(f"{name} on {layer} at {hole}")
    checker.check("lef macro area blocked", placements and not open_boxes,
                  f"open: {sample(open_boxes)}".replace("\\", "") if open_boxes
                  else f"{len(placements)} macros covered on their layers")


def read_lef_files(paths):
    macros = {}
    for path in paths:
        macros.update(read_lef(path))
    return macros


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|(\S))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = text.replace("\\\n", " ")
    position = 0

    def token():
        nonlocal position
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return None
        position = match.end()
        quoted, word, mark = match.groups()
        return quoted[1:-1] if quoted is not None else word if word is not None else mark

    def arguments():
        values = []
        while True:
            item = token()
            if item is None:
                raise ValueError("unterminated argument list")
            if item == ")":
                return values
            if item != ",":
                values.append(item)

    def body(group):
        nonlocal position
        while True:
            name = token()
            if name is None:
                raise ValueError(f"unterminated group {group.kind}")
            if name == "}":
                return
            if name == ";":
                continue
            mark = token()
            if mark == ":":
                end = re.compile(r"[;\n]").search(text, position)
                value = text[position:end.start()].strip().strip('"')
                position = end.end()
                group.attributes[name] = value
            elif mark == "(":
                args = arguments()
                saved = position
                follow = token()
                if follow == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif follow != ";":
                    position = saved
                    group.attributes.setdefault(name, args)
                else:
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected {mark!r} after {name} in {group.kind}")

    if token() != "library" or token() != "(":
        raise ValueError("no library group")
    library = Group("library", arguments())
    if token() != "{":
        raise ValueError("library group has no body")
    body(library)
    return library


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.args[0]] = member
    return pins


def clock_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    values = [float(value) for row in table.attributes.get("values", [])
                              for value in row.split(",")]
                    key = (timing.attributes.get("related_pin"), name, kind, table.kind)
                    arcs[key] = values
    return arcs


def read_model(path):
    library = parse_liberty(read_text(path))
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == TOP]
    if not cells:
        raise ValueError(f"no cell {TOP}")
    return library, liberty_pins(cells[0])


def check_model(checker, label, ports, pins):
    missing = [port for port in ports if port not in pins]
    checker.check(f"{label} pins", not missing,
                  f"missing {sample(missing)}" if missing else f"{len(ports)} signal pins")
    wrong = [port for port, direction in ports.items()
             if port in pins and pins[port].attributes.get("direction") != direction]
    checker.check(f"{label} pin directions", not wrong,
                  f"differ from the netlist on {sample(wrong)}" if wrong else "as in the netlist")
    clocks = [clock for clock in CLOCKS
              if clock not in pins or pins[clock].attributes.get("clock") != "true"]
    checker.check(f"{label} clock pins", not clocks,
                  f"not marked as clock: {sample(clocks)}" if clocks else ", ".join(CLOCKS))
    outputs = [port for port, direction in ports.items() if direction == "output"]
    arcs = clock_arcs(pins)
    timed = {key[1] for key in arcs}
    untimed = [port for port in outputs if port not in timed]
    checker.check(f"{label} clock-to-output arcs", not untimed and arcs,
                  f"no arc to {sample(untimed)}" if untimed else f"{len(arcs)} tables on {len(timed)} outputs")
    return arcs


def check_corners(checker, slow, fast):
    only = sorted(set(slow) ^ set(fast))
    checker.check("models arc sets", not only and slow,
                  f"in one model only: {sample(' '.join(key) for key in only)}" if only
                  else f"{len(slow)} clock-to-output tables in both")
    slower = []
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        if len(slow[key]) != len(fast[key]) or not slow[key]:
            slower.append(" ".join(key) + " table sizes differ")
            continue
        if any(f >= s for s, f in zip(slow[key], fast[key])):
            slower.append(f"{key[0]}->{key[1]} {key[3]} ss {max(slow[key]):.1f} ff {max(fast[key]):.1f}")
        ratios.append(max(fast[key]) / max(slow[key]))
    checker.check("fast clock-to-output below slow", not slower and ratios,
                  f"not below: {sample(slower, 3)}" if slower
                  else f"ff/ss of the largest entry {min(ratios):.2f} to {max(ratios):.2f}")
    for key in [("clk", "res_valid", "rising_edge", "cell_rise"),
                ("clk", "scan_out[0]", "rising_edge", "cell_rise"),
                ("ring_clk", "ring_out_valid", "rising_edge", "cell_rise")]:
        if key in slow and key in fast:
            print(f"arc {key[0]}->{key[1]} {key[3]}: ss {slow[key][0]:.1f} to {slow[key][-1]:.1f} ps,"
                  f" ff {fast[key][0]:.1f} to {fast[key][-1]:.1f} ps")


# SPEF, SDC and GDS

def check_spef(checker, path, ports):
    names = {}
    found = set()
    section = None
    design = None
    nets = 0
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets += 1
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            elif section == "*NAME_MAP" and len(words) > 1:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                found.add(names.get(words[0], words[0]).replace("\\", ""))
    checker.check("spef design", design == TOP and nets > 0, f"design {design}, {nets} nets")
    missing = [port for port in ports if port not in found]
    checker.check("spef ports", not missing,
                  f"missing {sample(missing)}" if missing else f"{len(found)} ports")


def check_sdc(checker, path, ports):
    text = read_text(path)
    clocks = re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", text, re.M)
    wanted = [(clock, clock) for clock in CLOCKS]
    checker.check("sdc clocks", sorted(clocks) == sorted(wanted), f"{clocks}")
    cases = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M))
    checker.check("sdc func mode", cases == {"scan_en": "0", "scan_mode": "0"}, f"case analysis {cases}")
    delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]", text, re.M))
    missing = [port for port in ports if port not in delayed and port not in CLOCKS]
    checker.check("sdc port delays", not missing,
                  f"no delay on {sample(missing)}" if missing else f"{len(delayed)} ports")


def check_gds(checker, path):
    structures = []
    ended = False
    with open(path, "rb") as stream:
        while not ended:
            header = stream.read(4)
            if len(header) < 4:
                break
            length, record = struct.unpack(">HB", header[:3])
            if length < 4:
                break
            if record == 0x06:
                structures.append(stream.read(length - 4).rstrip(b"\0").decode())
            else:
                stream.seek(length - 4, 1)
            ended = record == 0x04
        size = stream.tell()
    checker.check("gds", ended and TOP in structures,
                  f"{size} bytes, {len(structures)} structures, top {TOP}"
                  f" {'found' if TOP in structures else 'missing'}, ENDLIB {'read' if ended else 'missing'}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of ifs against its netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for the macro places")
    parser.add_argument("--macro-lef", action="append", required=True)
    args = parser.parse_args()

    checker = Checker()
    try:
        ports, masters = read_netlist(args.netlist)
    except Exception as error:
        checker.check("netlist", False, f"could not be read: {type(error).__name__}: {error}")
        print(f"check_views: {checker.failed} failed")
        return 1
    checker.check("netlist ports", bool(ports), f"{len(ports)} port bits")
    check_netlist(checker, ports, masters)

    def guarded(name, step, *step_args):
        try:
            return step(checker, *step_args)
        except Exception as error:
            checker.check(name, False, f"could not be checked: {type(error).__name__}: {error}")
            return None

    def lef_step(checker, path):
        blocks = read_lef(path, {TOP})
        if TOP not in blocks:
            raise ValueError(f"no macro {TOP}")
        check_lef(checker, ports, blocks[TOP], args.macro_lef, args.def_path)

    guarded("lef", lef_step, args.lef)
    arcs = {}
    for label, path in (("ss model", args.slow), ("ff model", args.fast)):
        def model_step(checker, path, label=label):
            library, pins = read_model(path)
            print(f"{label}: library {library.args[0]}, {len(pins)} pins")
            return check_model(checker, label, ports, pins)
        arcs[label] = guarded(label, model_step, path)
    if arcs["ss model"] and arcs["ff model"]:
        check_corners(checker, arcs["ss model"], arcs["ff model"])
    else:
        checker.check("fast clock-to-output below slow", False, "a model could not be read")
    guarded("spef", check_spef, args.spef, ports)
    guarded("sdc", check_sdc, args.sdc, ports)
    guarded("gds", check_gds, args.gds)
    print(f"check_views: {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
