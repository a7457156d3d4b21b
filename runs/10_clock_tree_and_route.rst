Clock tree with SRAM clock buffers, repair and global route
===========================================================

Run 8 started from synthesis at commit ea2e37c (the reset bound fixed in the
flow's constraints, the outline for 10% growth) and took the tree step four
times before it went through, with the fixes below committed between the
starts; the stages after the tree ran once. Every stage ran with 8 threads
(``make -f flow/flow.mk grt NUM_CORES=8``) unless noted.

Placement
---------

The outline is now core 149.796 x 226.800 um (die 154.116 x 231.120 um,
35,619 um2), from the same netlist as before (51,700 cells, 7,586 um2) with
10% growth in place of 15%. Global placement took 11.5 minutes.

SRAM clock taps
---------------

The first start stopped in the post-tree hook::

    [ERROR FLW-0922] No tap of g_bank\[0\].u_bank.clk keeps the clock pin of
    g_bank\[0\].u_bank.u_sharer.u_macro 60.0 ps ahead of the registers of g_bank[0].u_bank.

The hook read the macro pin's arrival from the search's worst path, which
is empty for a macro clock pin, so no tap passed. Read as a pin property the
arrival is there (174.4 ps at FF on the group root). With that fixed, hanging
each macro straight on the tree net that measured best at its pin left four
macros only 3 to 46 ps ahead of their input registers, took 10.5 minutes of
trial timing, and cost 80 ps of setup (-280.7 to -362.2 ps), because the long
wires to the macros loaded the group roots. Each macro now gets a BUFx12 of
its own beside its clock pin, fed from the latest tap below the root whose
estimated arrival meets the bound, and the step takes a minute:

=======  ============================  ====================================
bank     FF at the pin (ps), sharer,   ahead of its input registers (ps),
         tag 0, tag 1                  sharer, tag 0, tag 1
=======  ============================  ====================================
0        181.1, 200.5, 200.2           78.0, 64.7, 64.3
1        193.6, 198.5, 199.3           61.1, 64.0, 63.2
2        174.7, 198.7, 198.1           85.2, 63.7, 52.8
3        174.0, 197.6, 197.8           85.0, 57.2, 57.2
=======  ============================  ====================================

These are the hook's figures before repair, with the tree's constraints.
Three tag macros had no tap estimated 70 ps early and took the earliest
(``FLW-0924``). After hold repair the clock report reads them against the
mean of every register of the bank, not only those that drive the macro.
There the sharer macros are 84 to 91 ps ahead and the tag macros 35 to 47 ps
ahead, so eight of the twelve miss the plan's 50 ps by that reading.

Repair after the tree
---------------------

Setup repair after the tree started at -208.5 ps (770 endpoints, nearly all
clock-gate enables, worst ``g_bank[0].u_bank.g_queue[3].u_entry_gate``). It
slowed to 40 s an iteration, so it is now bounded at 150 iterations on the
worst 5% of the endpoints; it ended at -39.6 ps with 445 cells resized (383
of them to a faster Vt) and 23 buffers. Hold repair with the 20 ps margin
started from 9,158 endpoints and inserted 5,885 hold buffers (+3.2% area)
in 68 minutes. It ended at -50.0 ps on ``scan_retime_15/D``, one of the
retiming flops at the chain tails, which it could not move::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5885 hold buffers.

With the flow's constraints on the tree database (``make clock-report``)::

    Corner slow: setup WNS -44.5 ps, TNS -573.8 ps, hold WNS -54.6 ps, TNS -166.2 ps
    Corner fast: setup WNS 191.9 ps, TNS 0.0 ps, hold WNS -47.9 ps, TNS -1644.5 ps

=====  ======  ====================  ======  ====================  ======
group  sinks   SS latency (ps)       skew    FF latency (ps)       skew
=====  ======  ====================  ======  ====================  ======
0      2,751   467 to 572, mean 514  105     263 to 312, mean 281  50
1      2,788   446 to 517, mean 490  70      234 to 279, mean 258  46
2      2,702   349 to 551, mean 521  202     192 to 311, mean 283  120
3      2,903   352 to 534, mean 509  182     191 to 290, mean 272  99
=====  ======  ====================  ======  ====================  ======

The group means lie within 31 ps of each other at SS and 25 ps at FF. The
spread of groups 2 and 3 comes from the SRAM clock pins, which are sinks of
those groups here.

Global route
------------

The stock incremental repair at global route also runs setup and hold
repair, which would have taken another half hour or more. It is replaced by
our own hook, which repairs slew and capacitance in an incremental route
(``repair_design`` took 40 s). Global route used 27.1% of the resources, M3
the fullest at 58.5%, with no overflow on any layer and 650,165 um of wire::

    Corner slow: setup WNS -90.5 ps, TNS -3739.6 ps, hold WNS -49.2 ps, TNS -106.3 ps
    Corner fast: setup WNS 221.0 ps, TNS 0.0 ps, hold WNS -45.5 ps, TNS -292.4 ps
    Design area 26696 um^2 79% utilization.

Setup lost 51 ps from the tree to global route. Detailed routing was started
at -90.5 ps, beyond "nearly met", because this pass must reach a routed GDS
and a full sign-off run however dirty; the misses are for the next pass.

``signoff run --early`` on the global-routed database (ideal clocks, no
parasitics) passed its lock, placement, sdc, constrained and exceptions
checks in 12 minutes, with 70,585 timed endpoints.

Detailed routing
----------------

Detailed routing ran with 14 threads (``make -f flow/flow.mk final
NUM_CORES=14``), since nothing else was running. Pin access and track
assignment took 16 minutes, the first iteration 33 minutes and the second
47 minutes, at 27 GB peak::

    [INFO DRT-0199]   Number of violations = 26345.
    ...
    [INFO DRT-0199]   Number of violations = 5189.

The run was stopped in the third iteration, when the working session ended,
so no routed database, GDS or sign-off run came out of run 8. At this rate
detailed routing needs two hours or more, and the next pass has to allow for
that before its sign-off run.

Scan simulation
---------------

``make scan-sim`` on the global-routed netlist (5_1_grt.odb, with the hold
buffers) passed all 64 chain and case lines in 436 s: every chain flushed,
and two patterns loaded, captured and unloaded with ``scan_en`` moved at
exactly 2.5 ns after the fall and 1.0 ns before the rise, with the SS and the
FF stagger. The SRAM chip enables stayed low. 2,304 of 22,134 captured bits
had no expected value (SRAM read data after a disabled clock) and were not
compared.

Next run
--------

* The clock-gate enables need an RTL change rather than more repair: the
  enable logic from the snoop head address through the window match to the
  bank queue's slot select is about 830 ps at SS, and the gates clock 140 to
  170 ps ahead of the launching registers. Registering the window match
  result with the snoop head would take it off these paths for one cycle of
  latency (7 to 8 cycles, inside the limit of 8); the specification, the
  model and the bench would change with it.
* The retiming flops at the chain tails (``scan_retime_*``) still miss hold.
  With placement parasitics on the tree database, ``scan_retime_15/D`` reads
  -28.3 ps at FF behind three hold buffers: the retiming flops and lockup
  latches sit on one branch of the test clock mux's own tree, whose leaf
  (nine sinks, 41 fF) reaches them with a 111 ps slew, so their clock is
  late and their hold time is 24.5 ps. That branch needs splitting by
  location, or the flops a tap of the group 0 tree near them.
* Derive the outline from the measured growth (17%).
