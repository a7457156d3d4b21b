#!/usr/bin/env python3
"""Derive the dcu outline from the synthesized cell area and write outline.mk."""

import argparse
import collections
import gzip
import math
import pathlib
import re
import sys

# Kit and macro geometry (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Core heights are kept to a multiple of both the row height and the M4
# track pitch (0.048), so that the north macro row lands on its pin tracks.
HEIGHT_STEP = 2.16
CORE_OFFSET = 2.16
MACRO_WIDTH = 16.72
MACRO_HEIGHT = 84.0
MACROS_PER_ROW = 6
MACRO_ROWS = 2
CHANNELS = 3
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0

CELL = re.compile(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(liberty_dir):
    areas = {}
    for path in sorted(pathlib.Path(liberty_dir).glob("*")):
        name = path.name
        if "FAKE" in name or not re.search(r"(_(L|R|SL)VT_SS_|fakeram_256x128)", name):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for match in CELL.finditer(handle.read()):
                areas[match.group(1)] = float(match.group(2))
    return areas


def read_netlist(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head else instance


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def estimate_taps(core_width, core_height, channel, halo):
    """Taps and end caps of the rows, counted by row segment."""
    band_height = core_height - MACRO_ROWS * MACRO_HEIGHT
    band_rows = band_height / ROW_HEIGHT
    macro_rows = MACRO_ROWS * MACRO_HEIGHT / ROW_HEIGHT
    segment = channel - 2 * halo
    # tapcell staggers the taps of neighbouring rows, so each row has one
    # every two distances (run 8: 4,733 taps and end caps placed)
    band_taps = band_rows * (2 + core_width / (2 * TAP_DISTANCE))
    channel_taps = macro_rows * CHANNELS * (2 + segment / (2 * TAP_DISTANCE))
    return (band_taps + channel_taps) * TAP_AREA


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    # Run 8 grew the scan netlist from 8,392.2 to 9,703.7 um2 of cells, taps
    # aside, by global route (15.6%), with 5,885 hold buffers and setup repair
    # on the gate enables.
    parser.add_argument("--growth", type=float, default=1.16,
                        help="cell area growth from the scan netlist to the final database")
    parser.add_argument("--ratio", type=float, default=1.5, help="core height over width")
    parser.add_argument("--min-channel", type=float, default=14.04)
    parser.add_argument("--edge", type=float, default=1.08,
                        help="west and east margin; at the row halo no short row forms behind the edge macros")
    parser.add_argument("--halo", type=float, default=1.08)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    cells = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in cells if cell not in areas})
    if missing:
        sys.exit(f"floorplan.py: no Liberty area for {', '.join(missing[:5])}")

    # Measured area, by unit
    macro_area = 0.0
    cell_area = 0.0
    cell_count = 0
    scan_delta = 0.0
    flops = 0
    flops_by_unit = collections.Counter()
    for cell, instance in cells:
        area = areas[cell]
        if cell.startswith("fakeram"):
            macro_area += area
            continue
        cell_area += area
        cell_count += 1
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            flops += 1
            flops_by_unit[unit_of(instance)] += 1
            scan_delta += areas[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"] - area

    scan_area = cell_area + scan_delta
    final_area = scan_area * args.growth

    # The core area follows from the utilization. The width is six macros,
    # three channels and two margins, and the channels are widened from their
    # minimum until the core has the wanted ratio; the height then follows.
    # The height comes in steps of 2.16 um (about 1.8% of utilization), so the
    # channels are then narrowed to the smallest width that keeps the
    # utilization at or under the target.
    macros = MACRO_ROWS * MACROS_PER_ROW * MACRO_WIDTH * MACRO_HEIGHT
    macro_row = MACROS_PER_ROW * MACRO_WIDTH
    channel = args.min_channel
    core_width = core_height = taps = 0.0
    for _ in range(8):
        free = (final_area + taps) / args.utilization
        wanted_width = math.sqrt((free + macros) / args.ratio)
        channel = max(args.min_channel,
                      round((wanted_width - macro_row - 2 * args.edge) / CHANNELS / SITE_WIDTH) * SITE_WIDTH)
        row_width = macro_row + CHANNELS * channel
        core_width = snap_up(row_width + 2 * args.edge, SITE_WIDTH)
        core_height = snap_up((free + macros) / core_width, HEIGHT_STEP)
        taps = estimate_taps(core_width, core_height, channel, args.halo)
    for _ in range(4):
        free = (final_area + taps) / args.utilization
        channel = max(args.min_channel,
                      snap_up(((free + macros) / core_height - macro_row - 2 * args.edge) / CHANNELS, SITE_WIDTH))
        row_width = macro_row + CHANNELS * channel
        core_width = snap_up(row_width + 2 * args.edge, SITE_WIDTH)
        taps = estimate_taps(core_width, core_height, channel, args.halo)
    edge = (core_width - row_width) / 2
    core_area = core_width * core_height
    utilization = (final_area + taps) / (core_area - macros)
    band = core_height - MACRO_ROWS * MACRO_HEIGHT
    ratio = core_height / core_width

    die_width = core_width + 2 * CORE_OFFSET
    die_height = core_height + 2 * CORE_OFFSET

    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
        "#",
        f"# Synthesized cells {cell_count}, area {cell_area:.1f} um2, of which {flops} DFFHQN flops",
        f"# Scan swap to SDFH adds {scan_delta:.1f} um2, so the scan netlist has {scan_area:.1f} um2",
        f"# Final cell area, at {args.growth:.2f} times the scan netlist: {final_area:.1f} um2",
        f"# Taps and end caps, estimated by row segment: {taps:.1f} um2",
        f"# Macros: {MACRO_ROWS * MACROS_PER_ROW} x {MACRO_WIDTH} x {MACRO_HEIGHT} = {macros:.1f} um2",
        f"# Channels from {args.min_channel} um, set for a {args.ratio}:1 core and then the utilization: {channel:.3f} um",
        f"# Core width: 6 x {MACRO_WIDTH} + 3 x {channel:.3f} channels + 2 x {edge:.3f} = {core_width:.3f} um",
        f"# Core height: (cells / {args.utilization:.2f} + macros) / width, rounded up to {HEIGHT_STEP} um"
        f" = {core_height:.3f} um",
        f"# Core {core_width:.3f} x {core_height:.3f} = {core_area:.1f} um2, ratio {ratio:.2f}:1,"
        f" band {band:.2f} um",
        f"# Utilization (cells and taps over the core less the macros): {100 * utilization:.1f}%",
        f"# Die {die_width:.3f} x {die_height:.3f} = {die_width * die_height:.1f} um2",
        "#",
        "# Flops by unit:",
    ]
    for unit, count in flops_by_unit.most_common():
        lines.append(f"#   {unit:<24} {count:6d}")
    lines += [
        "",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_OFFSET:.3f} {CORE_OFFSET:.3f}"
        f" {CORE_OFFSET + core_width:.3f} {CORE_OFFSET + core_height:.3f}",
        f"export DCU_CHANNEL_WIDTH = {channel:.3f}",
        f"export DCU_EDGE_MARGIN = {edge:.3f}",
        f"export DCU_TARGET_UTILIZATION = {args.utilization}",
        "",
    ]
    pathlib.Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines))
    if not 1.4 <= ratio <= 1.6:
        print(f"floorplan.py: ratio {ratio:.2f} lies outside 1.4 to 1.6;"
              " revisit the channel width or the band height", file=sys.stderr)


if __name__ == "__main__":
    main()
