#!/usr/bin/env python3
"""Print the bump feed points of the dcu grid, the power.sources of signoff/dcu_power_*.toml.

Run inside OpenROAD: openroad -python -exit flow/power_sources.py --odb 2_floorplan.odb

The block sits on one bump array of 50 um pitch, VDD and VSS alternating in
both directions, centred on the die with every 16 um pad inside it and VDD at
the corner sites. A bump feeds the M9 straps of its net that run under its
pad, at three points along each strap.
"""

import argparse
import math

import odb

PITCH = 50.0
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)


def straps(block, net_name):
    scale = block.getDbUnitsPerMicron()
    found = set()
    for swire in block.findNet(net_name).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                found.add(((wire.xMin() + wire.xMax()) / 2 / scale, wire.yMin() / scale, wire.yMax() / scale))
    return sorted(found)


def sites(width, height):
    """Bump centres as (x, y, net), row by row from the lower left."""
    columns = math.floor((width - PAD) / PITCH) + 1
    rows = math.floor((height - PAD) / PITCH) + 1
    left = (width - (columns - 1) * PITCH) / 2
    bottom = (height - (rows - 1) * PITCH) / 2
    return [(left + column * PITCH, bottom + row * PITCH, "VSS" if (row + column) % 2 else "VDD")
            for row in range(rows) for column in range(columns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sites", action="store_true", help="print the bump centres only")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    bumps = sites(die.xMax() / scale, die.yMax() / scale)

    if args.sites:
        for x, y, net in bumps:
            print(f"{net} {x:.3f} {y:.3f}")
        return

    for net in ("VDD", "VSS"):
        rails = straps(block, net)
        points = []
        for x, y, owner in bumps:
            if owner != net:
                continue
            for centre, bottom, top in rails:
                if abs(centre - x) <= PAD / 2:
                    points += [(centre, y + step) for step in POINTS if bottom < y + step < top]
        body = ",\n  ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [\n  {body},\n]")


if __name__ == "__main__":
    main()
