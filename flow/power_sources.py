#!/usr/bin/env python3
"""Print the [power] feed points of the dcu grid for signoff/dcu_power_*.toml.

Run inside OpenROAD: openroad -python -exit flow/power_sources.py --odb 2_floorplan.odb

Each rail is fed from bumps on a 50 um grid, VSS offset by half a pitch in
both directions. A bump feeds the M9 straps of its net that run under its
16 um pad, at three points along each strap.
"""

import argparse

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    width, height = die.xMax() / scale, die.yMax() / scale

    print("[power]")
    print('mode = "func"')
    print("macro_mw.fakeram_256x128 = 4.0")
    for net, offset in (("VDD", PITCH / 2), ("VSS", 0.0)):
        rails = straps(block, net)
        points = []
        y = offset + PITCH / 2
        while y < height:
            x = offset + PITCH / 2
            while x < width:
                for centre, bottom, top in rails:
                    if abs(centre - x) <= PAD / 2:
                        points += [(centre, y + step) for step in POINTS if bottom < y + step < top]
                x += PITCH
            y += PITCH
        body = ",\n  ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [\n  {body},\n]")


if __name__ == "__main__":
    main()
