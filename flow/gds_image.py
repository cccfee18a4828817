#!/usr/bin/env python3
"""PNG picture of a GDS, drawn by KLayout with the platform's layer colours."""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", help="KLayout layer properties file (.lyp)")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.layers:
        view.load_layer_props(args.layers)
    view.max_hier()
    cellview = view.active_cellview()
    box = cellview.cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_image: {args.gds} has an empty layout")
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_image: {args.png} {args.width}x{height}")


if __name__ == "__main__":
    main()
