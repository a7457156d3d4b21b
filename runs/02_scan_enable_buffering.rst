Global placement stops on scan_en
=================================

The first placement of the full design stopped in the timing-driven pass of
global placement, 16 minutes 45 seconds into the stage::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock.u_shift_and/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en
    Error: global_place.tcl, 67 RSZ-3006

Diagnosis
---------

The floorplan hook marked every cell of ``u_clock`` dont_touch, so that
buffer removal and sizing would leave the clock structure alone. scan_en
feeds the SE pins of all 11,516 scan flops and of the 165 clock gates, and
also ``u_clock.u_shift_and``. The resizer buffers such a net by moving its
loads onto new buffers, and it cannot move a pin of a dont_touch cell.

Two smaller faults of the same mark had shown up while the scripts were
brought up, before the units were in: ``global_connect`` passes over
dont_touch instances, so the clock cells were left with no supply
(``check_power_grid`` failed with PSM-0069), and the same would hold for
test_mode, which also reaches the muxes.

Fix
---

Only the 30 HB4xp67 delay cells and the 30 nets between them keep the mark,
since they alone set the stagger. The muxes, the AND gate and the inverters
are free. The power grid script lifts the mark around ``global_connect`` and
sets it again.

===============================  ======================  ======================
figure                           before                  after
===============================  ======================  ======================
dont_touch cells                 37                      30
3_3 global placement             RSZ-3006 after 16:45    done in 17:59 (run 3)
clock cell supply pins open      74                      0
===============================  ======================  ======================
