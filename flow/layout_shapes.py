"""Shapes of an OpenROAD database for flow/layout_picture.py, grouped by unit.

Run as: openroad -exit -no_splash -python flow/layout_shapes.py <odb> <json>
"""

import json
import os
import re
import sys

import odb

UNITS = {
    "u_reference_read": "reference_read",
    "u_source_select": "source_select",
    "u_sequencer": "sequencer",
    "u_decision": "decision",
    "u_fill": "fill",
    "u_ring_node": "ring_node",
    "u_result_queue": "result_queue",
    "u_lane_control": "lanes",
    "g_ref_sram": "sram_wrappers",
    "g_src_sram": "sram_wrappers",
}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK = re.compile(r"^(clkbuf|clkload|clksplit|clkcopy|clkrepeat|clkbal|clktree|delaybuf)")
REPAIR = re.compile(r"^(hold|place|input|output|wire|load_slew|rebuffer|split|clone|max_length|fanout)\d+$")
STRAP_LAYERS = ("M8", "M9")


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def unit_of(name, master):
    path = re.split(r"[./]", name.replace("\\", ""))
    top = re.sub(r"\[\d+\]$", "", path[0])
    if master.startswith("ICG") or CLOCK.match(path[-1]) or top.startswith(("g_gate_", "u_gate_")):
        return "clock"
    if REPAIR.match(path[-1]):
        return "repair"
    if top == "g_kernel":
        return "transpose_buffers" if "u_tb" in path else "lanes"
    if top == "g_pair":
        return {"u_engine": "engines", "u_satd": "satd"}.get(path[1], "other")
    return UNITS.get(top, "other")


def macro_pins(inst):
    """Bounding box of the signal pins in die coordinates."""
    boxes = [box(iterm.getBBox()) for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")]
    if not boxes:
        return None
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)]


def main():
    db_path, out_path = sys.argv[1:3]
    if not os.path.isfile(db_path):
        sys.exit(f"layout_shapes: cannot read {db_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()

    cells = {}
    macros = []
    hidden = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            macros.append({"name": inst.getName().replace("\\", ""), "master": master.getName(),
                           "orient": inst.getOrient(), "box": box(inst.getBBox()),
                           "pins": macro_pins(inst)})
        elif PHYSICAL.match(master.getName()):
            hidden += 1
        else:
            unit = unit_of(inst.getName(), master.getName())
            cells.setdefault(unit, []).append(box(inst.getBBox()))

    if not macros and not cells:
        sys.exit(f"layout_shapes: {db_path} has no placed instances")

    straps = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getWireShapeType() != "STRIPE":
                    continue
                layer = wire.getTechLayer().getName()
                if layer in STRAP_LAYERS:
                    straps.setdefault(layer, []).append(box(wire))

    io_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            io_pins.extend(box(shape) for shape in bpin.getBoxes())

    shapes = {
        "database": db_path,
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "blockages": [box(blockage.getBBox()) for blockage in block.getBlockages()],
        "macros": macros,
        "cells": cells,
        "hidden": hidden,
        "straps": straps,
        "io_pins": io_pins,
    }
    with open(out_path, "w") as stream:
        json.dump(shapes, stream)
    counts = ", ".join(f"{unit} {len(boxes)}" for unit, boxes in sorted(cells.items()))
    print(f"layout_shapes: {len(macros)} macros, {counts}, {hidden} fill/tap/decap hidden")


if __name__ == "__main__":
    main()
