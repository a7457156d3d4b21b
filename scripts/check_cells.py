#!/usr/bin/env python3
"""Hold a dcu database to the SLVT share and the hold-buffer area share."""

import argparse
import sys

import odb

SLVT_MAX = 0.28
HOLD_AREA_MAX = 0.08
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    failures = []
    try:
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            raise RuntimeError(f"cannot read {args.odb}")
        block = db.getChip().getBlock()
        units = block.getDbUnitsPerMicron()

        # Logic cells only: taps, fill and decaps carry no function
        cells = 0
        slvt = 0
        area = 0.0
        hold_cells = 0
        hold_area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(PHYSICAL):
                continue
            cell_area = master.getWidth() * master.getHeight() / units / units
            cells += 1
            area += cell_area
            if master.getName().endswith("_ASAP7_75t_SL"):
                slvt += 1
            # The resizer names the buffers of hold repair holdN
            if inst.getName().startswith("hold") and master.getName().startswith(("BUF", "HB")):
                hold_cells += 1
                hold_area += cell_area
        if cells == 0:
            raise RuntimeError("no logic cells in the database")

        slvt_share = slvt / cells
        hold_share = hold_area / area
        print(f"Cell check of {args.odb}")
        print(f"  {cells} logic cells, {area:.1f} um2")
        print(f"  SLVT: {slvt} cells, {100 * slvt_share:.1f}% (limit {100 * SLVT_MAX:.0f}%)")
        print(f"  hold buffers: {hold_cells} cells, {hold_area:.1f} um2, "
              f"{100 * hold_share:.2f}% of cell area (limit {100 * HOLD_AREA_MAX:.0f}%)")
        if slvt_share > SLVT_MAX:
            failures.append(f"SLVT share {100 * slvt_share:.1f}% over {100 * SLVT_MAX:.0f}%")
        if hold_share >= HOLD_AREA_MAX:
            failures.append(f"hold-buffer area {100 * hold_share:.2f}% not under {100 * HOLD_AREA_MAX:.0f}%")
    except Exception as error:  # a check that cannot run fails
        failures.append(f"check could not run: {type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CELL CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
