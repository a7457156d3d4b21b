First clock tree and global route
=================================

Run 7 is the first pass past placement. It started from the placed database
of run 5, which still has 10 delay cells a stagger step (30 dont_touch cells),
because placing the committed RTL with 7 a step again would have taken
another half hour. The stages were run one at a time on that database::

    make -f flow/flow.mk resume-cts NUM_CORES=5
    make -f flow/flow.mk resume-grt NUM_CORES=5 SKIP_INCREMENTAL_REPAIR=1

The clock tree step was stopped during hold repair, so the second command
never ran on this variant. Incremental repair at global route was to be
left out for this pass only, for the reason given under timing after the
tree. ``make -f flow/flow.mk final`` was not run.

Clock tree
----------

The tree is built from BUFx12 only, with clock wires estimated on M5. The
tree builder found 165 clock nets (one for each group clock, clock gate and
register cluster), placed 1,742 clock buffers and then 105 delay buffers to
balance the latency of the gated and ungated branches against each other.
It took 30 seconds.

Two starts failed before this one:

* The tree builder took the ``scan_clk`` net, which feeds the first delay
  cell, for a net to buffer and stopped::

      [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_clock.g_step\[1\].g_cell\[0\].u_delay

  scan_clk reaches the registers only through the test clock mux, whose
  trees are built from core_clk, so the pre-tree hook now deletes scan_clk
  for the tree builder and the post-tree hook reads the constraints again.
  The delay cells and their nets are untouched.

* With setup and hold repair after the tree, setup repair ran for more than
  ten minutes at a WNS between -127 and -185 ps without closing (see
  below), and the run was stopped. The post-tree hook now repairs hold only.

``make -f flow/flow.mk clock-report`` reads the tree before hold repair
with the flow's constraints. Registers, clock gates and SRAMs are counted
as sinks, and the figures are rising core_clk arrivals at the clock pins
with the 5% derate:

=====  ======  ====================  ======  ====================  ======
group  sinks   SS latency (ps)       skew    FF latency (ps)       skew
=====  ======  ====================  ======  ====================  ======
0      2,767   532 to 616, mean 568  84      280 to 341, mean 299  61
1      2,788   490 to 553, mean 525  63      257 to 295, mean 275  38
2      2,704   425 to 586, mean 550  161     222 to 316, mean 290  93
3      2,898   461 to 579, mean 544  118     255 to 307, mean 283  52
=====  ======  ====================  ======  ====================  ======

The group means lie within 43 ps of each other at SS and 24 ps at FF.
Groups 2 and 3 have the largest spread because their earliest sinks are the
SRAMs. The insertion delay is about twice the 300 ps that a BUFx12 tree
of this size usually gives. A group clock passes the test clock mux, up to
three tree buffers, its group mux and up to eight more buffers, and the
balancing added chains of up to ten delay buffers ahead of group 0's clock
gates to match the group mux of the other groups.

SRAM clocks
-----------

The twelve SRAM clock pins were taken off their group nets before the tree
and hung afterwards on the tree buffer output of the same group that
arrived latest while still 60 ps ahead of the bank registers' mean at FF.
At the buffer outputs the margin was 63 to 76 ps. At the macro pins, with
the wire and the added load, it is much smaller:

=========================  ===========  ==============================
macro                      FF (ps)      ahead of bank registers' mean
=========================  ===========  ==============================
bank 0 sharer              230.0        52.3
bank 0 tag 0, tag 1        267.9, 258.0 14.5, 24.3
bank 1 sharer              222.3        65.5
bank 1 tag 0, tag 1        269.9, 277.8 17.9, 10.0
bank 2 sharer              255.4        33.1
bank 2 tag 0, tag 1        286.3, 289.7 2.2, -1.3
bank 3 sharer              302.3        -16.1
bank 3 tag 0, tag 1        280.8, 290.8 5.4, -4.7
=========================  ===========  ==============================

Only the two sharer macros of banks 0 and 1 are 50 ps ahead. The tap
choice has to be judged at the macro pin, or each macro needs a clock
buffer of its own beside it.

Timing after the tree
---------------------

With the flow's constraints read again from the built tree, before any
repair::

    Corner slow: setup WNS -355.1 ps, TNS -486230.1 ps, hold WNS -134.5 ps, TNS -18673.8 ps
    Corner fast: setup WNS 134.6 ps, TNS 0.0 ps, hold WNS -101.2 ps, TNS -30937.0 ps

Two causes account for the setup misses at SS.

The reset paths. The input delay of core_rst_n is now counted from the
clock arrival at a register near the mean (539 ps at SS), while its
``set_max_delay -ignore_clock_latency 1000`` leaves the capture latency
out. The worst path, from core_rst_n through the reset gating into
``u_window.g_window[15].limit_value[9]``, arrives at 1,322.5 ps against
961.5 ps required::

    539.2 ^ g_bank[3].u_bank.compare_lookup[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    200.0  739.2 ^ input external delay
    ...
    1322.5 ^ u_window.g_window[15].limit_value[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1000.0 1000.0   max_delay
    -360.9   slack (VIOLATED)

Every window register and most registers with a synchronous reset are in
this group, so repair cannot close it. The bound and the port budget have
to agree in the constraints, either by counting latency on both sides or by
giving the reset its input delay without the reference pin.

The clock-gate enables. The clock pins of the gates sit about 230 ps ahead
of the registers they drive, so an enable launched by a register loses that
time. The worst is ``g_bank[1].u_bank.g_queue[3].u_entry_gate.u_icg/ENA`` at
-141.0 ps, and the next six are tracker and bank-queue gates between -111
and -135 ps. Setup repair held the WNS at -126.7 ps for over 800 moves.

Hold repair at both corners with the 20 ps margin started from 10,192
endpoints. It was stopped after 19 minutes in the clock tree step, at the
time limit of this pass, with 2,074 hold buffers in (+0.6% area) and the
TNS down from -26,854.5 to -9,254.7 ps. The worst endpoint,
``scan_retime_8/D`` at -108.1 ps, did not move in 1,290 iterations. No
``4_cts.odb`` was written.

=====================  ============  =====================
item                   run 5 placed  run 7 after the tree
=====================  ============  =====================
cells, without taps    50,688        53,332
cell area              8,378.3 um2   8,881.8 um2
=====================  ============  =====================

The tree figures in this record come from a start whose post-tree hook was
cut off just before repair, with the database saved. That start gave the
same tree and SRAM taps as the run above (the tree builder's log lines
match), and it is the database that the clock report read.

Global route
------------

Global route was run on the saved tree database (before hold repair) in a
separate build variant, to read the overflow::

    make -f flow/flow.mk resume-grt FLOW_VARIANT=grt_probe NUM_CORES=6 SKIP_INCREMENTAL_REPAIR=1

It routed on M2 to M7 with no overflow on any layer, 616,936 um of wire and
25.1% of the derated resources in use (M3 the fullest at 54.9%). The step
took 14 minutes 22 seconds, of which pin access took 641 seconds and the
routing 50. With global route parasitics and no repair::

    Corner slow: setup WNS -380.8 ps, TNS -549368.7 ps, hold WNS -136.5 ps, TNS -18617.2 ps
    Corner fast: setup WNS 136.6 ps, TNS 0.0 ps, hold WNS -106.5 ps, TNS -29805.6 ps

Setup at SS is 26 ps worse than after the tree. Detailed routing was not
started, since timing is far from met.

Next run
--------

* Settle the reset bound in the constraints, so that setup repair after
  the tree has something it can close.
* Move the clock-gate clock pins later, for example by cloning the gates
  next to their registers or by giving the gates their own early
  latency budget, and read the enable paths again.
* Judge the SRAM tap at the macro pin, or give each macro its own clock
  buffer.
* Find why ``scan_retime_8/D`` misses hold by 108 ps, and whether hold
  repair can reach it at all, before running hold repair over 10,000
  endpoints.
* Place the committed RTL (7 delay cells a step) again before the next
  clock tree.

Not checked
-----------

Not run: detailed routing, fill, the final report, GDS, sign-off of any
kind, the mode SDCs (func, shift, capture) on the built tree, IR drop and
power. The figures above are the flow's constraints, not the func mode.
