Clarkston-DCU integration notes
===============================

The GPU top places eight copies of ``dcu``. Each copy is one hard block with
its own clock tree, power grid up to M9 and scan chains. This page lists what
the top must provide and what it gets. ``make views`` writes the views into
``build/views`` from the final database and checks them against each other.
The timing models rest on the SRAMs' typical-only view with a 10% derate, so
their SRAM arcs are estimates.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Note
   * - GDS
     - ``make final``
     - Streamed from the routed database with the platform's layer map.
   * - LEF abstract
     - ``make views``
     - Pins on their edges, obstructions on M1 to M7, power pins on M8 and M9.
   * - Liberty timing model
     - ``make views``
     - One file per corner (SS, TT, FF), each written in a session with only that corner loaded, from the func constraints without the port driving cell. The models carry no OCV derate.
   * - Netlist
     - ``make views``
     - The final netlist with scan chains.
   * - SPEF
     - ``make views``
     - Extracted from the routed database. The kit's extraction rules have one RC corner, so one file serves every corner.
   * - SDC
     - committed
     - ``flow/sdc/dcu_func.sdc``, ``dcu_shift.sdc`` and ``dcu_capture.sdc``.
   * - Scan definition
     - ``make views``
     - The 16 chains as JSON (``dcu_scan_chains.json``) and as a table: stagger group, length, head and tail cells, lockup latch, retiming flop and the inversion of each chain.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``scan_clk`` at 200 MHz. They are asynchronous
and meet only in the block's test clock mux, so the top times them apart. The
block's clock latency from ``core_clk`` is given by its Liberty model, and the
top's tree must allow for it when it balances the copies' port registers
against its own flops.

``core_rst_n`` may be asserted asynchronously. It must be asserted together
with the reset of the 16 clusters' descriptor caches and their invalidation
logic, because a reset of the unit alone loses the directory while the caches
keep their lines. After the release the unit clears its directory in 256
cycles, and its ports stay not ready until then.

Test
----

``test_mode`` and ``scan_en`` must be held low in functional operation. In test
the tester follows the protocol in the interface specification: ``scan_clk``
held low for one period around each capture pulse, and ``scan_en`` changed
only in the window that protocol gives. The scan ports are timed against the
undelayed ``scan_clk`` with 1.0 ns in and out.

Power
-----

The block is fed from bumps at a 50 um pitch over its M9 straps. Its own static
drop is held to 2.4% of the supply at the functional peak and in shift, which
is 3% at 1.25 times the peak. The top's drop adds to it, so the budget between
the package and the block's M9 must come out of the chip's total allowance.
