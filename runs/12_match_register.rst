Match register and the frozen outline
=====================================

Run 9 took the RTL with the snoop match register (commit 6e9d5c2) from
synthesis through the clock tree and global route in a build folder of its
own (``FLOW_VARIANT=run9``), while run 8 was in detailed routing. It ran
with four threads beside run 8's router, so its stage times are not
comparable with run 8's.

The RTL change
--------------

After run 8's tree, setup failed on 770 endpoints, nearly all clock-gate
enables of the bank queue slots, the tracker entries and the snoop heads.
The worst path at global route ran from a window limit register through the
range match and the queue room terms into
``g_bank[1].u_bank.g_queue[2].u_entry_gate``::

    u_window.g_window[4].limit_value[36]$_DFF_P_/CLK         550.0
    ...                                   (compare, hit, room, slot select)
    g_bank[1].u_bank.g_queue[2].u_entry_gate.u_icg/ENA     1345.7
    clock core_clk at the gate's CLK                       1355.2 (after 1 ns)
    library setup time                                      -48.6
    slack (VIOLATED)                                        -44.5  (placement parasitics)

The gate's clock came 240 ps before the launching register's, so the
compare had about 700 ps. Each snoop channel now has a match register
behind its input buffer. The head moves in with the OR of its window
compares, and the push, the tracker's poison compare and the head pop come
from registered state. The snoop latency goes from 7 to 8 cycles, the
limit, with no loss of throughput. The specification, the reference model,
the testbench and the pipeline model followed in the same change (bench 15
of 15, latency 8, mutants 30 of 30 and 19 of 20, coverage 443 of 443 lines).

Synthesis and placement
-----------------------

Synthesis gave 51,101 cells and 7,507.9 um2 (run 8: 51,700 and 7,586.3),
with 88 more flops in ``u_window``. The outline comes from this netlist with
the growth that run 8 measured by global route (9,703.7 um2 of cells over
8,392.2 um2 of scan netlist, 15.6%, rounded to 16%): core 150.120 x
228.960 um (1.53:1), die 154.440 x 233.280 um = 36,027.8 um2.

==========================  ===============  ===============
At placement                run 8            run 9
==========================  ===============  ===============
func setup WNS at SS        -43.6 ps         +8.0 ps
func setup TNS at SS        -8,037.6 ps      0.0 ps
logic cells                 50,694           49,824
cell area (taps aside)      8,380.4 um2      8,275.5 um2
utilization                 49.8%            48.1%
SLVT share                  12.8%            9.0%
flops by group              2,719 / 2,756    2,807 / 2,756
                            / 2,692 / 2,888  / 2,692 / 2,888
==========================  ===============  ===============

``signoff run --early`` on the placed database passed (lock, placement, sdc,
constrained, exceptions; 71,119 timed endpoints), as did the floorplan and
scan check and the stagger steps (2,246.6 ps to group 3 at SS, 333.5 to
340.5 ps steps at FF).

Clock tree
----------

The retiming flops now hang on taps of their own. At FF they came 7.7 to
47.7 ps ahead of the tail flops they capture (``Clock tap scan_retime_*``
lines of the tree log), where run 8 had ``scan_retime_15`` 67 ps behind.
Three tag macros again took the earliest tap (``FLW-0924``); the twelve
SRAM pins came 63.7 to 78.0 ps ahead of their input registers at FF.

Setup repair after the tree started at -100.6 ps on 109 endpoints, mostly
tracker poison and entry gates, and ended at +0.5 ps with no violating
endpoint in 394 s (run 8: -208.5 ps on 770 endpoints, -39.6 ps left after
1,150 s)::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -100.601 | ... |    109 | u_tracker.g_entry\[19\]
    final |    0 |     130 |        1 |      2 |     5 |    +0.0% |    0.549 | ... |      0 | u_tracker.poison\[11\]$

Hold repair then stopped the tree step::

    final |       0 |   11477 |            0 |    +3.2% | -63.276 | -1226.979 | scan_lockup_5/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11477 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

It started from 9,852 endpoints (run 8: 9,158) and -32,758 ps of TNS
against the 20 ps margin (run 8: -12,552 ps), and reached the default cap
of 20% of the instances. The area column counts the macros, so +3.2% is
about 850 um2 of buffers. (Run 8's final database holds 11,219 hold buffers,
817.9 um2 or 8.43% of the cell area, by ``make final-checks``, although
the repair's closing line there reads 5,885 inserted; the README and the
run 8 record quoted that line.) The worst
endpoint stayed on the lockup latch of chain 5 for over 9,000 iterations in
both runs. The tree alone, built again on each placement with the same
scripts and timed at FF with placement parasitics, gives -32.5 ns of hold
TNS on run 8's placement and -42.3 ns on run 9's, over 2,356 and 2,716
endpoints. Scan shift paths (SI pins) carry half of it, and the largest
groups of D pins are ``u_cp.window_write_data`` (port paths), the banks'
``read_lookup`` and the snoop inputs' ``second_addr``. The tree step was
started again with the cap at 40%.

With the cap at 40% the tree step went through (59 minutes). Hold repair
took 47 minutes and stopped where the first start had been stopped, with
12,920 hold buffers (941.9 um2, 9.69% of the cell area, over the 8% target;
``make cells-check`` on the global-routed database)::

    final |       0 |   12920 |            0 |    +3.7% | -63.276 | -1226.979 | scan_lockup_5/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the flow's constraints on the tree database (``make clock-report``)::

    Corner slow: setup WNS -44.4 ps, TNS -119.1 ps, hold WNS -56.7 ps, TNS -197.2 ps
    Corner fast: setup WNS 193.9 ps, TNS 0.0 ps, hold WNS -65.9 ps, TNS -706.4 ps

=====  ======  ====================  ======  ====================  ======
group  sinks   SS latency (ps)       skew    FF latency (ps)       skew
=====  ======  ====================  ======  ====================  ======
0      2,841   446 to 652, mean 609  206     237 to 365, mean 321  128
1      2,781   504 to 578, mean 554  74      265 to 305, mean 292  40
2      2,710   419 to 629, mean 579  209     232 to 348, mean 312  116
3      2,900   435 to 622, mean 575  187     231 to 333, mean 303  102
=====  ======  ====================  ======  ====================  ======

Every SRAM clock pin is now 53.2 to 80.6 ps ahead of its bank's mean
register arrival at FF (run 8: 35 to 91 ps, eight of twelve under the
plan's 50 ps). The group means lie 55 ps apart at SS and 28 ps at FF (run
8: 31 and 25 ps), with group 0 the latest, so paths into group 0 from the
other groups need more hold delay than in run 8. That and the lockup latches
are the likely reasons for the larger hold repair; neither was traced
further in this run.

Global route
------------

Global route used 26.1% of the resources, M3 the fullest at 56.2%, with no
overflow and 635,773 um of wire, and took 22 minutes::

    Corner slow: setup WNS -15.6 ps, TNS -97.4 ps, hold WNS -60.2 ps, TNS -240.1 ps
    Corner fast: setup WNS 225.0 ps, TNS 0.0 ps, hold WNS -55.2 ps, TNS -1208.8 ps
    Design area 26720 um^2 78% utilization.

=========================  ================  ================
At global route            run 8             run 9
=========================  ================  ================
setup WNS at SS            -90.5 ps          -15.6 ps
setup TNS at SS            -3,739.6 ps       -97.4 ps
hold WNS at FF             -45.5 ps          -55.2 ps
cells                      64,566            65,414
cell area (taps aside)     9,703.7 um2       9,723.8 um2
taps                       138.0 um2         142.2 um2
utilization                57.5%             56.3%
growth from scan netlist   15.6%             16.9%
=========================  ================  ================

The utilization on the new outline is 56.3%, against the 56.0% it was
sized for, because the growth was 16.9% instead of 16%. The outline stays as
it is for the freeze.

Next run
--------

* Hold: the groups' mean arrivals lie 55 ps apart at SS, with group 0 the
  latest, and the lockup latches keep hold repair on one endpoint for
  thousands of iterations. Balancing the group roots and giving the lockup
  latches taps of their own should cut the 47 minutes of hold repair and
  the -55 to -63 ps left.
* Detailed routing of run 8 took 3.5 hours on 13 threads, most of it in the
  first three iterations on M2 and M3 (run record "Run 8 routed, and its
  first full sign-off"). M3 carries 56% of its resources at global route
  again here.
