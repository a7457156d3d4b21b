Placement at 24 tracker entries
===============================

Run 5 is ``make -f flow/flow.mk ci-place`` on the RTL with 24 tracker
entries and the rebalanced stagger groups, with the outline derived from
its own synthesis (151.578 x 228.960 um core). Every gate passed. From the
synthesized netlist to the last check it took 26 minutes 32 seconds at
eight threads, of which global placement took 15 minutes 29 seconds;
synthesis had taken 4 minutes 2 seconds before.

Figures
-------

===============================  ====================================
item                             figure
===============================  ====================================
cells at synthesis               51,709 (7,587.2 um2), 11,055 flops
cells placed, without taps       50,688 (8,378.3 um2)
taps and end caps                4,878 (142.2 um2)
utilization, cells over core     47.7% (target 56% at the final
less macros                      database)
utilization with the macros      73.1%
row density                      band 54.7%, west channels 49.7%,
                                 middle 53.9%, east 48.9%
global placement overflow        0.0996, routability congestion 0.979
===============================  ====================================

=========  ===============  ==============  ==============
mode       setup WNS (SS)   setup TNS (SS)  hold WNS (FF)
=========  ===============  ==============  ==============
flow       +28.4 ps         0               -19.7 ps
func       +28.4 ps         0               -19.7 ps
shift      +1,325.4 ps      0               -4.8 ps
capture    +1,325.4 ps      0               -19.7 ps
=========  ===============  ==============  ==============

The clocks are ideal and hold is not repaired before the clock tree, so
the hold figures are only noted. The worst functional path runs from
``u_snoop_in1.head_addr`` through the window match into the bank 3 queue
(``g_queue[0].entry``), 19 levels and 911 ps against 940 ps required. Of
the 300 worst functional endpoints 292 are in the bank queues, 7 in the
tracker and one in the output stage.

Scan
----

================  ======  =====================
group             flops   chains
================  ======  =====================
0                 2,719   679 680 680 680
1                 2,756   689 689 689 689
2                 2,692   673 673 673 673
3                 2,888   722 722 722 722
================  ======  =====================

The groups are within 4.5% of a quarter (2,764). Chains of groups 1 to 3
have a lockup latch at the head and a retiming flop at the tail, so they
shift one bit more than their length.

Early sign-off on this database::

    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  constrained  26 of 26 items passed, 173 s
    PASS  sdc          30 of 30 items passed, 173 s
    SIGNOFF PARTIAL dcu (not signed off): 5 passed; ...

It notes that the false path to the scan flops' D pins in shift needs the
project's own proof or assertion.

Stagger and hold in shift
-------------------------

``make -f flow/flow.mk stagger`` gives, with 10 HB4xp67 cells a step::

    typical step 1:  695.0 ps from scan_clk, step  695.0 ps,  69.5 ps a cell
    slow    step 3: 3217.7 ps from scan_clk, step 1066.2 ps, 106.6 ps a cell
    fast    step 1:  490.4 ps from scan_clk, step  490.4 ps,  49.0 ps a cell

Group 3 then lags by 3.2 ns at SS, past the 2.5 ns high phase of scan_clk.
Seven cells a step give 0.49 ns at TT, 0.75 ns at SS (group 3 at 2.25 ns)
and 0.34 ns at FF.

The flow's own constraints hold the stagger off, so its repair does not see
the paths between groups in shift. ``make -f flow/flow.mk shift-hold``
applies the measured early delay of each delay line at FF as an ideal
latency and reads the shift constraints::

    Group 1 latency at FF: 385.2 ps
    Group 2 latency at FF: 770.8 ps
    Group 3 latency at FF: 1152.4 ps
    Shift hold at FF: 161 endpoints below zero
          52 ICGx2_ASAP7_75t_L/ENA
         108 fakeram_256x128 addr_in and we_in (9 pins on each of 12)
           1 DLLx1_ASAP7_75t_L/D

The worst is -1,063 ps, from inv_ready to the clock gates of the output
stage. The SRAM address and write enable come from the bank queues, which
now sit in band groups, while each macro is clocked by its bank's group.
These pins stay timed in shift, so they must be settled before the clock
tree is built: either by registers on the macro's or gate's own group, or by
an exception with a written reason.

Not checked here: timing with a clock tree, routing, IR drop, power.
