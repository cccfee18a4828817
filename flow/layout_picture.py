"""PNG picture of the shapes that flow/layout_shapes.py wrote. It runs in
KLayout's Python ($PYTHON_EXE), whose text generator draws the labels."""

import argparse
import json
import re
import struct
import zlib

import klayout.db as kdb
import numpy as np

UNITS = [
    ("reference_read", "reference read", "#1f4e9c"),
    ("source_select", "source select", "#17becf"),
    ("fill", "fill unit", "#bcbd22"),
    ("sequencer", "sequencer", "#9467bd"),
    ("lanes", "horizontal lanes", "#2ca02c"),
    ("transpose_buffers", "transpose buffer logic", "#98df8a"),
    ("engines", "engines", "#f2a93b"),
    ("satd", "SATD units", "#6baed6"),
    ("decision", "decision", "#8c564b"),
    ("result_queue", "result queue", "#e377c2"),
    ("ring_node", "ring node", "#7b2d8e"),
    ("sram_wrappers", "SRAM wrappers", "#c49c94"),
    ("other", "top level, synchronizers", "#006d6d"),
    ("clock", "clock tree and gates", "#3c3c3c"),
    ("repair", "repair and port buffers", "#a0a0a0"),
]
DIE = "#000000"
CORE = "#f3f3f3"
BLOCKAGE = "#dcefdc"
MACRO = "#d4d4d4"
MACRO_EDGE = "#303030"
PIN_EDGE = "#e00000"
STRAP = "#202020"
STRAP_ALPHA = 0.35
IO_PIN = "#000000"
TEXT = "#000000"
SUPERSAMPLE = 2
FONT = kdb.TextGenerator.default_generator()


def rgb(color):
    return np.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32)


class Canvas:
    def __init__(self, width, height):
        self.width = width * SUPERSAMPLE
        self.height = height * SUPERSAMPLE
        self.pixels = np.full((self.height, self.width, 3), 255, dtype=np.float32)

    def rect(self, left, top, right, bottom, color, alpha=1.0):
        """Coordinates are output pixels, and every box covers at least one supersampled pixel."""
        x1 = max(0, int(round(left * SUPERSAMPLE)))
        y1 = max(0, int(round(top * SUPERSAMPLE)))
        x2 = min(self.width, max(x1 + 1, int(round(right * SUPERSAMPLE))))
        y2 = min(self.height, max(y1 + 1, int(round(bottom * SUPERSAMPLE))))
        area = self.pixels[y1:y2, x1:x2]
        area += alpha * (rgb(color) - area)

    def frame(self, left, top, right, bottom, color, width):
        self.rect(left, top, right, top + width, color)
        self.rect(left, bottom - width, right, bottom, color)
        self.rect(left, top, left + width, bottom, color)
        self.rect(right - width, top, right, bottom, color)

    def text(self, string, left, baseline, size, color=TEXT):
        """Capitals are size output pixels tall. Returns the width drawn."""
        step = 10
        pixel = size * SUPERSAMPLE
        region = FONT.text(string, 0.001, pixel * step / (FONT.dheight() * 1000))
        box = region.bbox()
        descent = int(0.3 * pixel)
        rows = int(1.05 * pixel) + descent
        columns = box.right // step + 1
        cover = np.array(region.rasterize(kdb.Point(0, -descent * step), kdb.Vector(step, step),
                                          columns, rows), dtype=np.float32)[::-1] / step ** 2
        x1 = int(round(left * SUPERSAMPLE))
        y1 = int(round(baseline * SUPERSAMPLE)) + descent - rows
        x2 = min(self.width, x1 + columns)
        y2 = min(self.height, y1 + rows)
        area = self.pixels[y1:y2, x1:x2]
        area += cover[:y2 - y1, :x2 - x1, None] * (rgb(color) - area)
        return columns / SUPERSAMPLE

    def png(self, path):
        height, width = self.height // SUPERSAMPLE, self.width // SUPERSAMPLE
        image = self.pixels.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE, 3).mean(axis=(1, 3))
        image = np.clip(np.round(image), 0, 255).astype(np.uint8)
        raw = b"".join(b"\0" + row.tobytes() for row in image)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def macro_label(name):
    match = re.match(r"g_(ref|src)_sram\[(\d+)\]", name)
    if match:
        return f"{match[1]} {match[2]}"
    match = re.match(r"g_kernel\[(\d+)\].*u_tb", name)
    if match:
        return f"tb {match[1]}"
    return re.split(r"[./]", name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="JSON from flow/layout_shapes.py")
    parser.add_argument("png")
    parser.add_argument("--title", required=True, help="run and stage, printed above the legend")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    with open(args.shapes) as stream:
        shapes = json.load(stream)
    colors = {unit: color for unit, _, color in UNITS}
    unknown = set(shapes["cells"]) - set(colors)
    if unknown:
        raise SystemExit(f"layout_picture: no colour for {sorted(unknown)}")

    dbu = shapes["dbu"]
    die_left, die_bottom, die_right, die_top = shapes["die"]
    margin = 16
    scale = (args.width - 2 * margin) / (die_right - die_left)
    die_height = (die_top - die_bottom) * scale
    columns = 4
    rows = -(-(len(UNITS) + 5) // columns)
    pitch = 36
    legend_top = margin + die_height + 20
    height = int(legend_top + 44 + rows * pitch + margin)
    canvas = Canvas(args.width, height)

    def to_pixels(box):
        left, bottom, right, top = box
        return (margin + (left - die_left) * scale, margin + (die_top - top) * scale,
                margin + (right - die_left) * scale, margin + (die_top - bottom) * scale)

    # floorplan
    canvas.rect(*to_pixels(shapes["core"]), CORE)
    for box in shapes["blockages"]:
        canvas.rect(*to_pixels(box), BLOCKAGE)

    # standard cells by unit
    drawn = 0
    for unit, boxes in shapes["cells"].items():
        drawn += len(boxes)
        for box in boxes:
            canvas.rect(*to_pixels(box), colors[unit])

    # macros and pin edges
    edge = 1.2 * dbu
    for macro in shapes["macros"]:
        left, top, right, bottom = to_pixels(macro["box"])
        canvas.rect(left, top, right, bottom, MACRO)
        pins = macro["pins"]
        if pins:
            x1, y1, x2, y2 = macro["box"]
            sides = {"W": pins[0] - x1, "E": x2 - pins[2], "S": pins[1] - y1, "N": y2 - pins[3]}
            side = min(sides, key=sides.get)
            strip = {"W": [x1, pins[1], x1 + edge, pins[3]], "E": [x2 - edge, pins[1], x2, pins[3]],
                     "S": [pins[0], y1, pins[2], y1 + edge], "N": [pins[0], y2 - edge, pins[2], y2]}[side]
            canvas.rect(*to_pixels(strip), PIN_EDGE)
        canvas.frame(left, top, right, bottom, MACRO_EDGE, 1.5)
        label = macro_label(macro["name"])
        size = min(18, (right - left - 8) / (0.9 * len(label)))
        canvas.text(label, (left + right) / 2 - 0.45 * size * len(label), top + 10 + size, size)

    # power straps, one pixel wide whatever their width
    for boxes in shapes["straps"].values():
        for box in boxes:
            left, top, right, bottom = to_pixels(box)
            if right - left < bottom - top:
                middle = (left + right) / 2
                canvas.rect(middle - 0.5, top, middle + 0.5, bottom, STRAP, STRAP_ALPHA)
            else:
                middle = (top + bottom) / 2
                canvas.rect(left, middle - 0.5, right, middle + 0.5, STRAP, STRAP_ALPHA)

    # pins and outline
    for box in shapes["io_pins"]:
        left, top, right, bottom = to_pixels(box)
        x = min(max((left + right) / 2, margin + 2), args.width - margin - 2)
        y = min(max((top + bottom) / 2, margin + 2), margin + die_height - 2)
        canvas.rect(x - 2, y - 2, x + 2, y + 2, IO_PIN)
    canvas.frame(margin, margin, args.width - margin, margin + die_height, DIE, 2)

    # legend
    width_um = (die_right - die_left) / dbu
    height_um = (die_top - die_bottom) / dbu
    canvas.text(f"{args.title}    die {width_um:.1f} x {height_um:.1f} um    {drawn} cells shown, "
                f"{shapes['hidden']} fill, tap and decap hidden", margin, legend_top + 22, 18)
    entries = [(label, colors[unit]) for unit, label, _ in UNITS if unit in shapes["cells"]]
    entries += [("SRAM and register file", MACRO), ("macro pin edge", PIN_EDGE),
                ("M8 and M9 straps", STRAP), ("channel blockage", BLOCKAGE), ("I/O pin", IO_PIN)]
    column_width = (args.width - 2 * margin) / columns
    for index, (label, color) in enumerate(entries):
        x = margin + (index // rows) * column_width
        y = legend_top + 44 + (index % rows) * pitch
        canvas.rect(x, y, x + 26, y + 24, color)
        canvas.frame(x, y, x + 26, y + 24, MACRO_EDGE, 1)
        canvas.text(label, x + 36, y + 21, 18)

    canvas.png(args.png)
    print(f"layout_picture: {args.png} {args.width}x{height}, {drawn} cells, {len(shapes['macros'])} macros")


if __name__ == "__main__":
    main()
