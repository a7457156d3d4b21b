#!/usr/bin/env python3
"""Render the routed GDS to a small PNG with KLayout: M2 to M7 and the M8/M9 mesh."""

import argparse

import klayout.db as kdb
import klayout.lay as klay

# Layer, datatype and fill colour, drawn bottom up
LAYERS = [
    (20, 0, 0x4c78a8),
    (30, 0, 0x54a24b),
    (40, 0, 0xe45756),
    (50, 0, 0xf58518),
    (60, 0, 0x72b7b2),
    (70, 0, 0xb279a2),
    (80, 0, 0x9d755d),
    (90, 0, 0xbab0ac),
]
MACRO_BOUNDARY = (235, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.clear_layers()
    for layer, datatype, colour in LAYERS:
        props = klay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
