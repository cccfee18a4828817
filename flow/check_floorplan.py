#!/usr/bin/env python3
"""Holds the floorplan and the scan chains of ifs to the flow's targets.

Reads the DEF of the floorplan stage (for utilization), the DEF of the placed
design, the cell LEFs and the flow's config.mk. Prints one line per check and
exits with 1 if any check fails or cannot be made.
"""

import argparse
import collections
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SINGLE_INPUT = re.compile(r"^(BUF|INV|CKINV|HB)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SRAM = "fakeram_256x128"
REGFILE = "fakeregfile_128x64"


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.outputs = collections.defaultdict(set)
        for path in paths:
            macro = None
            pin = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                        macro = words[1]
                    elif words[0] == "SIZE" and macro:
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None

    def area(self, master):
        width, height = self.size[master]
        return width * height


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                 text, re.M):
            site = match.group(1)
            x, y, count, step = (int(value) for value in match.groups()[1:])
            self.rows.append((site, x, y, x + count * step))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "location": (int(placed.group(1)) / self.units,
                             int(placed.group(2)) / self.units) if placed else None,
                "orient": placed.group(3) if placed else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(1)) / self.units,
                             int(placed.group(2)) / self.units) if placed else None,
            }
        self.soft_blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement and "SOFT" in statement:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                self.soft_blockages.append([int(value) / self.units for value in rect.groups()])
        self.nets = {}
        self.routed_layers = set()
        for statement in self.section(text, "NETS"):
            words = statement.split()
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";")
                if statement.strip().startswith("-")]

    def core(self, lef):
        """Bounding box of the rows."""
        height = max(lef.size[site][1] for site, *_ in self.rows)
        return (min(row[1] for row in self.rows) / self.units,
                min(row[2] for row in self.rows) / self.units,
                max(row[3] for row in self.rows) / self.units,
                max(row[2] for row in self.rows) / self.units + height)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


class Netlist:
    """Connectivity of the placed DEF, for tracing through buffers."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.net_terms = design.nets
        for net, terms in design.nets.items():
            for instance, pin in terms:
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        return self.design.components[instance]["master"]

    def driver(self, net):
        for instance, pin in self.net_terms.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif pin in self.lef.outputs[self.master(instance)]:
                return (instance, pin)
        return None

    def clock_source(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            master = self.master(cell)
            if master.startswith("ICG"):
                net = self.pin_net.get((cell, "CLK"))
            elif SINGLE_INPUT.match(master):
                net = self.pin_net.get((cell, "A"))
            else:
                return None
        return None

    def scan_sinks(self, net):
        """SI pins and scan_out ports reached from a net through buffers."""
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.net_terms.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        sinks.append(("PIN", pin))
                    continue
                master = self.master(instance)
                if pin == "SI" and master.startswith("SDFH"):
                    sinks.append((instance, pin))
                elif pin == "A" and SINGLE_INPUT.match(master):
                    pending.append(self.pin_net.get((instance, "Y")))
        return sinks

    def first_stage(self, instance, clock):
        net = self.pin_net.get((instance, "D"))
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None:
                return False
            cell, pin = driver
            if cell == "PIN":
                return pin in ("rst_n", "ring_rst_n")
            master = self.master(cell)
            if master.startswith("SDFH"):
                return self.clock_source(cell) != clock
            if not SINGLE_INPUT.match(master):
                return False
            net = self.pin_net.get((cell, "A"))
        return False


def check_floorplan(checker, floorplan, lef, settings):
    core = floorplan.core(lef)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(lef.area(c["master"]) for c in floorplan.components.values()
                if c["master"] not in (SRAM, REGFILE))
    macros = sum(lef.area(c["master"]) for c in floorplan.components.values()
                 if c["master"] in (SRAM, REGFILE))
    utilization = 100 * (cells + macros) / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    # the outline is fixed from the frozen RTL, so later growth raises this
    checker.check("utilization", utilization >= target - 1.0,
                  f"{utilization:.2f}% at the floorplan (cells {cells:.0f}, macros {macros:.0f} um2"
                  f" in a core of {core_area:.0f} um2), at least {target - 1.0:.0f}%")


def check_placed(checker, design, lef, settings):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    outline = [float(value) for value in settings["DIE_AREA"].split()]
    checker.check("outline", all(abs(a - b) < 0.001 for a, b in zip(design.die, outline)),
                  f"die {design.die}, config {outline}")
    aspect = float(settings["FLOORPLAN_ASPECT"])
    checker.check("aspect", abs(width / height / aspect - 1) <= 0.01,
                  f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, target {aspect}")

    core = design.core(lef)
    srams = {name: c for name, c in design.components.items() if c["master"] == SRAM}
    regfiles = {name: c for name, c in design.components.items() if c["master"] == REGFILE}
    checker.check("macro count", len(srams) == 6 and len(regfiles) in (3, 6),
                  f"{len(srams)} {SRAM}, {len(regfiles)} {REGFILE}")

    bad = [f"{name} {ORIENTATIONS.get(c['orient'], c['orient'])}" for name, c in srams.items()
           if c["orient"] not in ("S", "FS")]
    checker.check("sram orientation", not bad, ", ".join(bad) if bad else "all R180 or MX")
    bad = [f"{name} {ORIENTATIONS.get(c['orient'], c['orient'])}" for name, c in regfiles.items()
           if c["orient"] not in ("N", "FN", "FS", "S")]
    checker.check("register file orientation", not bad, ", ".join(bad) if bad else "pins on a vertical edge")

    halo = float(settings["MACRO_HALO"])
    bad = [name for name, c in {**srams, **regfiles}.items()
           if c["halo"] is None or min(c["halo"]) < halo - 1e-6]
    checker.check("keep-outs", not bad,
                  f"missing or under {halo} um: {', '.join(bad)}" if bad else f"every macro has {halo} um")

    sram_width, sram_height = lef.size[SRAM]
    row = sorted(srams.items(), key=lambda item: item[1]["location"][0])
    problems = []
    if row:
        if abs(row[0][1]["location"][0] - core[0]) > 0.01:
            problems.append("row does not start at the core's west edge")
        # place_macro puts the flipped SRAMs' M4 pins on their tracks, 24 nm
        # above the core edge
        for name, c in row:
            if abs(c["location"][1] - core[1]) > 0.05:
                problems.append(f"{name} is not on the core's south edge")
        for pair in range(len(row) // 2):
            (west, west_c), (east, east_c) = row[2 * pair], row[2 * pair + 1]
            if west_c["orient"] != "S" or east_c["orient"] != "FS":
                problems.append(f"pair {pair} does not face its channel")
            gap = east_c["location"][0] - west_c["location"][0] - sram_width
            if abs(gap - float(settings["SRAM_CHANNEL"])) > 1.0:
                problems.append(f"pair {pair} channel is {gap:.2f} um")
            covered = [b for b in design.soft_blockages
                       if b[0] <= west_c["location"][0] + sram_width + 0.01
                       and b[2] >= east_c["location"][0] - 0.01 and b[3] >= core[1] + sram_height - 0.01]
            if not covered:
                problems.append(f"pair {pair} channel has no soft blockage")
    checker.check("sram row", len(row) == 6 and not problems, "; ".join(problems) or
                  "three facing pairs along the south edge from the west corner")

    row_top = core[1] + sram_height
    bad = [name for name, c in regfiles.items() if c["location"][1] < row_top]
    checker.check("transpose buffers", not bad, f"below the SRAM row: {', '.join(bad)}"
                  if bad else "all in the band above the SRAM row")

    sides = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            sides[name] = ("unplaced", pin["layer"], None)
            continue
        x, y = pin["location"]
        side = ("west" if abs(x - left) < 1 else "east" if abs(x - right) < 1
                else "south" if abs(y - bottom) < 1 else "north" if abs(y - top) < 1 else "inside")
        sides[name] = (side, pin["layer"], y)
    problems = []
    for name, (side, layer, y) in sides.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(("job_", "ref_fill_", "src_fill_")):
            if side != "west" or layer not in ("M4", "M6") or y < row_top:
                problems.append(f"{name} {side} {layer}")
        elif base.startswith("res_"):
            if side != "east":
                problems.append(f"{name} {side}")
        elif side != "north":
            problems.append(f"{name} {side}")
    west_layers = {layer for name, (side, layer, y) in sides.items() if side == "west"}
    if west_layers != {"M4", "M6"}:
        problems.append(f"west pins on {sorted(west_layers)}")
    checker.check("pin sides", not problems and bool(sides),
                  f"{len(problems)} misplaced: {', '.join(problems[:8])}" if problems
                  else f"{len(sides)} signal pins on their sides")

    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    pin_layers = {layer for side, layer, y in sides.values()}
    used = pin_layers | design.routed_layers
    checker.check("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                  and used <= set(SIGNAL_LAYERS),
                  f"signals {low} to {high}, pins and wires on {sorted(used)}")

    cells = [c["master"] for c in design.components.values()
             if c["master"] not in (SRAM, REGFILE) and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    checker.check("slvt share", bool(cells) and slvt <= 0.35 * len(cells),
                  f"{slvt} of {len(cells)} cells ({100 * slvt / max(len(cells), 1):.1f}%), at most 35%")


def check_chains(checker, design, lef, settings):
    netlist = Netlist(design, lef)
    count = int(settings["SCAN_CHAINS"])
    ring_chains = {int(value) for value in settings["SCAN_RING_CHAINS"].split()}
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design.components.items()
             if c["master"].startswith(("DFF", "SDFL", "DHL", "DLL"))]
    checker.check("scan flops", not plain and bool(flops),
                  f"{len(flops)} scan flops, {len(plain)} without scan")

    on_chain = set()
    problems = []
    lengths = []
    for chain in range(count):
        clock = "ring_clk" if chain in ring_chains else "clk"
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        for _ in range(limit + 2):
            sinks = netlist.scan_sinks(net)
            if len(sinks) != 1:
                problems.append(f"chain {chain} branches or breaks after {len(members)} flops")
                break
            instance, pin = sinks[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                ended = True
                break
            if instance in on_chain:
                problems.append(f"{instance} is on two chains")
                break
            members.append(instance)
            on_chain.add(instance)
            net = netlist.pin_net.get((instance, "QN"))
        lengths.append(len(members))
        if not ended:
            continue
        if len(members) > limit:
            problems.append(f"chain {chain} holds {len(members)} flops")
        wrong = [name for name in members if netlist.clock_source(name) != clock]
        if wrong:
            problems.append(f"chain {chain} ({clock}) holds {len(wrong)} flops of another clock,"
                            f" e.g. {wrong[0]} on {netlist.clock_source(wrong[0])}")
        if members and netlist.first_stage(members[-1], clock):
            problems.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
    missing = flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    checker.check("scan chains", not problems,
                  "; ".join(problems[:6]) if problems else
                  f"{count} chains of {min(lengths)} to {max(lengths)} flops,"
                  f" ring_clk on {sorted(ring_chains)} only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    args = parser.parse_args()

    checker = Checker()
    lef = Lef(args.lef)
    settings = read_config(args.config)
    try:
        check_floorplan(checker, Def(args.floorplan), lef, settings)
    except Exception as error:
        checker.check("floorplan", False, f"could not be checked: {type(error).__name__}: {error}")
    try:
        placed = Def(args.placed)
    except Exception as error:
        checker.check("placed design", False, f"could not be read: {type(error).__name__}: {error}")
    else:
        for step in (check_placed, check_chains):
            try:
                step(checker, placed, lef, settings)
            except Exception as error:
                checker.check(step.__name__, False, f"could not be checked: {type(error).__name__}: {error}")
    print(f"check_floorplan: {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
