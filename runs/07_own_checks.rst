Own checks on bad inputs
========================

Each check that the project writes was run once on an input broken on
purpose, with ``make checks-bad`` and ``make stagger`` on the database of
placement run 5. Every one failed, with the messages below.

Four-state reset check
----------------------

``tests/cases/xcheck_bad/make_bad.sh`` copies the RTL without the reset of
``cp_rsp_valid``::

    xcheck: cycle 0 control outputs unknown: 00000x0000000000000000
    xcheck: FAIL, 13 cycles with an unknown control output

Floorplan and scan check
------------------------

``tests/cases/floorplan_bad`` turns two macros away from their channel, moves
a pin to the wrong edge and shortens a chain::

    FAIL macro g_bank\[0\].u_bank.u_tag0.u_macro (R0) has its pins west facing the core edge
    FAIL 4185 cells lie inside a macro or its 1.08 um halo
    FAIL pin snp0_valid is not on the south edge
    FAIL group 1 chain lengths [689, 459, 689, 689] differ by 33.4%
    FLOORPLAN CHECK FAIL

Cell check
----------

``tests/cases/cells_bad/make_bad.py`` swaps every cell that has one for its
SLVT twin and adds buffers named as hold repair names them::

    FAIL SLVT share 82.0% over 28%
    FAIL hold-buffer area 8.82% not under 8%
    CELL CHECK FAIL

On the real database the same check gave 12.8% SLVT and no hold buffers.

Stagger check
-------------

The database of run 5 still had ten delay cells a step, which is the bad
input here::

    step FAIL: typical step 1 is 695.0 ps, outside 450 to 550 ps
    step FAIL: group 3 lags 3217.7 ps at SS, over 2400 ps
    step check FAIL

The RTL now has seven cells a step, measured in the next placement.
