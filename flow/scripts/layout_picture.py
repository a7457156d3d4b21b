#!/usr/bin/env python3
"""Render the boxes that picture_boxes.tcl wrote to a small PNG with KLayout."""

import argparse

import klayout.db as kdb
import klayout.lay as klay

# Fill colours by class, drawn in this order
COLOURS = [
    ("page", 0xffffff),
    ("core", 0xf4f4f4),
    ("logic", 0xc8c8c8),
    ("macro", 0x5a6470),
    ("u_snoop_in0", 0x2ca02c),
    ("u_snoop_in1", 0x2ca02c),
    ("u_window", 0x98df8a),
    ("u_tracker", 0x1f77b4),
    ("g_bank[0]", 0xff7f0e),
    ("g_bank[1]", 0xd62728),
    ("g_bank[2]", 0x9467bd),
    ("g_bank[3]", 0x8c564b),
    ("u_inv_out", 0xe377c2),
    ("u_ack", 0x17becf),
    ("u_fence", 0xbcbd22),
    ("u_cp", 0x7f7f7f),
    ("scan", 0x000000),
    ("clock", 0x000000),
    ("pin", 0x000000),
    ("text", 0x000000),
]

# Legend entries, top to bottom
LEGEND = [
    ("macro", "SRAM macros"),
    ("u_window", "window match"),
    ("u_snoop_in0", "snoop inputs"),
    ("u_tracker", "fill tracker"),
    ("g_bank[0]", "bank 0"),
    ("g_bank[1]", "bank 1"),
    ("g_bank[2]", "bank 2"),
    ("g_bank[3]", "bank 3"),
    ("u_inv_out", "invalidation output"),
    ("u_ack", "acknowledges"),
    ("u_fence", "fence"),
    ("u_cp", "command processor"),
    ("logic", "other logic"),
    ("clock", "clock entry"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dcu")
    layers = {}
    for index, (name, _) in enumerate(COLOURS):
        layers[name] = layout.layer(index + 1, 0, name)
    right = 0.0
    top_edge = 0.0
    pins = []
    with open(args.boxes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            if kind not in layers:
                kind = "logic"
            x0, y0, x1, y1 = (float(value) for value in numbers)
            if kind == "pin":
                pins.append((x0, y0, x1, y1))
                continue
            top.shapes(layers[kind]).insert(kdb.DBox(x0, y0, x1, y1))
            right = max(right, x1)
            top_edge = max(top_edge, y1)

    # Clock pins, drawn larger than they are, and the legend
    for x0, y0, x1, y1 in pins:
        middle = (y0 + y1) / 2
        top.shapes(layers["pin"]).insert(kdb.DBox(x1 - 4.0, middle - 1.5, x1 + 2.0, middle + 1.5))
    top.shapes(layers["page"]).insert(kdb.DBox(0.0, 0.0, right + 120.0, top_edge))
    row = 12.0
    for number, (kind, label) in enumerate(LEGEND):
        y = top_edge - 8.0 - number * row
        top.shapes(layers[kind]).insert(kdb.DBox(right + 8.0, y, right + 16.0, y + 8.0))
        top.shapes(layers["text"]).insert(kdb.DText(label, kdb.DTrans(right + 19.0, y + 1.0)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "7")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for number, (name, colour) in enumerate(COLOURS):
        node = klay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
