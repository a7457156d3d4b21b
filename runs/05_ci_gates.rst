The placement gates on bad inputs
=================================

``make -f flow/flow.mk ci-place`` must fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and the floorplan check must fail on a database that breaks the floorplan
and scan targets. Each was run once on a broken copy. The copies were made
in the build folder and are not kept, except the floorplan case, which
stands in ``tests/cases/floorplan_bad`` with its own make target.

Unconstrained endpoint
----------------------

A copy of the functional constraints without the output delays of the
cluster side, checked on the database of run 3::

    FAIL func: Warning: There are 60 output ports missing set_output_delay.
    FAIL func: Warning: There are 60 unconstrained endpoints.
    PLACE CHECKS FAIL (func)

Constraint that matches nothing
-------------------------------

A copy of the functional constraints with a false path to a pin that does
not exist::

    FAIL func: [WARNING STA-0363] pin 'u_window.no_such_register/D' not found.
    FAIL func: [WARNING STA-0473] no valid objects specified for -to.
    PLACE CHECKS FAIL (func)

Illegal macro
-------------

The database of run 3 with the sharer macro of bank 1 moved 20 um west,
into the middle channel and over the sharer macro of bank 0::

    FAIL macros g_bank\[0\].u_bank.u_sharer.u_macro and g_bank\[1\].u_bank.u_sharer.u_macro overlap
    FAIL check_placement: DPL-0033

A first try moved it by 10 um only, into the channel, and was caught by
``check_placement`` alone (DPL-0005, overlap with 147 cells).

Unconnected supply
------------------

Run 3 itself failed here, with 7,498 supply pins of repair buffers open (see
its record). On the database of run 4, which passes, the VDD pin of
``u_clock.u_test_mux`` was disconnected::

    FAIL u_clock.u_test_mux/VDD is on no POWER net
    PLACE CHECKS FAIL (flow)

Note that ``check_power_grid`` passed on that copy (PSM-0040, all shapes
connected), since it only follows what is already on the net. The scan of
every supply pin is the part of the gate that catches it.

Floorplan and scan targets
--------------------------

``make -f flow/flow.mk floorplan-check-bad`` turns the tag 0 macro of bank 0
to R0, moves ``snp0_valid`` to the north edge and drops a third of chain 5
from the chain file, then requires the check to fail with each expected
message. On the database of run 3::

    FAIL macro g_bank\[0\].u_bank.u_tag0.u_macro (R0) has its pins west facing the core edge
    FAIL macro g_bank\[0\].u_bank.u_tag1.u_macro (R0) has its pins west facing a channel of 0.29 um
    FAIL 4438 cells lie inside a macro or its 1.08 um halo
    FAIL pin snp0_valid is not on the south edge
    FAIL chain 5 in the database differs from the chain file
    FAIL group 1 chain lengths [574, 383, 575, 575] differ by 33.4%
    FLOORPLAN CHECK FAIL

Turning the macro in place also moves its box, which is why the second and
third lines appear.
