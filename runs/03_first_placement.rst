First placement
===============

Run 3 is the first to reach detailed placement: floorplan, scan swap,
macros, power grid, global placement with the chains stitched, repair and
legalization, 28 minutes 37 seconds from synthesis at eight threads. The
floorplan check passed. The place checks and early sign-off found four
faults, all in the flow's own files.

Supplies of added cells
-----------------------

The place checks of the flow's constraints failed::

    FAIL place8786/VDD is on no POWER net
    FAIL place8786/VSS is on no GROUND net
    FAIL 7488 more supply pins are unconnected

Repair during placement added 3,749 buffers, and the stitch added 28 lockup
latches, retiming flops and port buffers. The stock flow connects their
supplies only in the final report. ``place_post.tcl`` now runs
``global_connect`` after detailed placement.

Test inputs timed on core_clk
-----------------------------

The flow's constraints leave scan_en and test_mode free, and the port
budgets of the functional mode also gave them and scan_in a delay on
core_clk. The worst paths then ran from test_mode through the reset mux of
the synchronizer to every flop, at 1 GHz::

    flow slow: setup WNS -409.2 ps, TNS -676285.4 ps; hold WNS 2.6 ps
    func slow: setup WNS -23.5 ps, TNS -1207.0 ps; hold WNS 2.6 ps

Those inputs are held still while core_clk runs, so they are now timed on
scan_clk only. The repair of this run spent its effort on these paths.

Check derate of the macros
--------------------------

Early sign-off on this database failed one item in each mode::

    fail derate/func: fakeram_256x128 -early -cell_check: the derate helps, by 10%

The 0.90 early derate had been applied to the macros' own checks as well as
their arcs, which shortens their hold time. The check derate is now 1.10
for both setup and hold, so the 50 ps hold of the fakeram counts as 55 ps.
Sign-off on the same database then gave::

    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  constrained  26 of 26 items passed, 336 s
    PASS  sdc          30 of 30 items passed, 337 s
    SIGNOFF PARTIAL dcu (not signed off): 5 passed; ...

Clock gates in shift
--------------------

In shift, scan_en is held at 1, and OpenSTA passes no clock edge through an
ICG whose SE is held at 1. The place check of the shift constraints found
1,132 unconstrained endpoints that it could not tell apart from a real fault.
It now traces each unconstrained endpoint: one captured by a register behind
a clock gate, or launched only by such registers, is counted and left to
sign-off, which times them (15,292 endpoints here), and any other fails.
Sign-off's ``constrained`` check passed in all three modes.

Worst functional paths
----------------------

With the functional constraints the 110 failing endpoints were all in bank
0: 104 in ``g_queue[*].above`` and one in ``queue_free``, plus one clock gate
enable. The worst path runs from ``u_cp.fresh`` through the window dispatch
block and the queue's free-slot logic (four OR4 levels) into the queue's
age bits, 17 levels and 956 ps at SS against 933 ps required.

=========================  ============  ============
figure                     run 3         run 4
=========================  ============  ============
func setup WNS at SS       -23.5 ps      +19.6 ps
func setup TNS at SS       -1,207 ps     0 ps
flow setup WNS at SS       -409.2 ps     -385.8 ps
hold WNS at FF (no tree)   -9.4 ps       -19.4 ps
open supply pins           7,498         0
cells (no taps)            53,904        52,634
cell area (no taps)        8,888.9 um2   8,784.0 um2
=========================  ============  ============

Hold is not repaired before the clock tree, so its figures are only noted.
