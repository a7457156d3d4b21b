#!/usr/bin/env python3
"""Break a placed dcu database on purpose: every cell SLVT, and hold buffers over 8% of the area."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Every logic cell that has an SLVT twin becomes SLVT
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.isDoNotTouch():
        continue
    if name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_R"):
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)

# Unplaced buffers named as hold repair names them, a fifth of the cell count
buffer = db.findMaster("BUFx2_ASAP7_75t_L")
for index in range(len(block.getInsts()) // 5):
    odb.dbInst_create(block, buffer, f"hold{index}")

odb.write_db(db, target)
