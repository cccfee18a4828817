#!/usr/bin/env python3
"""PNG picture of a placed DEF: cells, macros with their pin edges, channel
blockages and pins. Written with zlib alone, as the machine has no imaging
library."""

import argparse
import pathlib
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from check_floorplan import Def, Lef, REGFILE, SRAM  # noqa: E402

COLORS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "blockage": (200, 235, 200),
    "cell": (90, 120, 200),
    "flop": (200, 90, 40),
    "macro": (150, 150, 150),
    "pin_edge": (220, 0, 0),
    "pin": (0, 0, 0),
}


class Canvas:
    def __init__(self, width, height, scale):
        self.width = width
        self.height = height
        self.scale = scale
        self.pixels = [bytearray(COLORS["background"] * width) for _ in range(height)]

    def rect(self, x1, y1, x2, y2, color):
        left = max(0, int(x1 * self.scale))
        right = min(self.width, max(left + 1, int(x2 * self.scale)))
        top = max(0, self.height - max(int(y2 * self.scale), int(y1 * self.scale) + 1))
        bottom = min(self.height, self.height - int(y1 * self.scale))
        for row in range(top, bottom):
            self.pixels[row][3 * left:3 * right] = bytes(color) * (right - left)

    def png(self, path):
        raw = b"".join(b"\0" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    left, bottom, right, top = design.die
    canvas = Canvas(int((right - left) * args.scale) + 1, int((top - bottom) * args.scale) + 1, args.scale)
    canvas.rect(*design.core(lef), COLORS["core"])
    for box in design.soft_blockages:
        canvas.rect(*box, COLORS["blockage"])

    for component in design.components.values():
        if component["location"] is None:
            continue
        master = component["master"]
        width, height = lef.size[master]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        if master in (SRAM, REGFILE):
            canvas.rect(x, y, x + width, y + height, COLORS["macro"])
            # pins on the west edge of the drawn macro, east when mirrored
            edge = x + width - 0.6 if component["orient"] in ("FN", "S") else x
            canvas.rect(edge, y, edge + 0.6, y + height, COLORS["pin_edge"])
        elif not master.startswith("TAPCELL"):
            color = COLORS["flop"] if master.startswith(("SDF", "DFF")) else COLORS["cell"]
            canvas.rect(x, y, x + width, y + height, color)

    for pin in design.pins.values():
        if pin["location"] and pin["use"] not in ("POWER", "GROUND"):
            x, y = pin["location"]
            canvas.rect(x - 0.4, y - 0.4, x + 0.4, y + 0.4, COLORS["pin"])
    canvas.png(args.png_file)


if __name__ == "__main__":
    main()
