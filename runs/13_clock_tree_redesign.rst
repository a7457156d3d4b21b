Clock tree redesign
===================

Run 10 took the frozen design with the new stagger delay line, the clock
control block at the east entry and the rebuilt tree step from synthesis to
global route (``FLOW_VARIANT=run10``, six threads for the tree and global
route). The build folder was lost with the machine before the run was
routed, so the figures below were taken from its logs while it ran, and no
report lines beyond them survive. Nothing after global route ran.

Causes in run 9
---------------

Run 9's tree had 206, 74, 209 and 187 ps of skew inside the four groups at
SS, group means 55 ps apart, the lockup latches 108 ps from the ``core_clk``
mean in func (port skew against 50 ps), and 12,920 hold buffers at global
route with the lockup latch of chain 5 still at -63 ps. Half of the hold TNS
before repair was on SI pins, because the chains had been stitched by
location before the tree existed, so neighbours in a chain often sat on
leaves 50 to 150 ps apart. The group muxes of groups 1 to 3 hung below 7 to
10 levels of the group 0 tree, so their trees started late and far apart.

Changes
-------

* The delay line now branches: each step's last cell drives only its group
  mux. The test mux, the select, the 23 delay cells and the group muxes are
  locked in four rows at the east clock entry (``Locked 30 clock control
  cells in 4 rows``).
* Group 0 hangs behind its own root buffer at the test mux, so the four group
  trees start from one point.
* The lockup latches get taps of their own like the retiming flops and
  SRAMs, 20 ps ahead of the group 0 mean at FF.
* The chain bodies are stitched again after the tree, latest leaf first.
* Tree drivers over 50 ps of slew at SS are upsized, and the group means are
  balanced with root buffers.
* In shift, groups 1 to 3 get generated clocks at their muxes (checked with
  sign-off's clocks item on run 8's database, where every shift port skew
  check passed and no register saw two clocks).

Results
-------

===============================  ==================  ==================
Tree step and global route       run 9               run 10
===============================  ==================  ==================
hold TNS before repair           -32,758 ps          -14,754 ps
hold WNS before repair           (not kept)          -119.8 ps
hold buffers after repair        12,920              9,428 (+2.7% area)
hold after repair                -63 ps (lockup)     +20.0 ps (margin met)
group means at FF after balance  55 ps apart (SS)    272.4, 282.7, 274.9,
                                                     274.5 ps (10.3 apart)
group means at SS after balance                      837, 869, 850, 843 ps
                                                     (32 apart)
SRAM clock pins ahead at FF                          60.0 to 78.2 ps
lockup taps ahead of group 0                         7.7 to 33.7 ps (FF)
global route overflow            0                   0
M3 usage                         56.2%               51.8%
wirelength                       635,773 um          608,724 um
cells                            65,414              61,894
setup at SS (global route)       -15.6 ps            -28.3 ps, TNS -311.7
hold at FF (global route)        -55.2 ps            -1.6 ps, TNS -3.2
===============================  ==================  ==================

What still missed
-----------------

* Eight leaf drivers, already ``BUFx24_ASAP7_75t_L``, kept 70 to 94 ps of
  slew at SS (8 to 13 sinks each, on register and compare clock leaves).
  Their sinks lie far apart, so a larger driver does not help. The next run
  splits such leaves in two halves, each behind a buffer at its centre.
* The balance step assumed 9 ps a root buffer at FF. One buffer added 13 to
  16 ps, since it drives a whole group, so group 1 got two buffers for a
  21 ps gap and passed the latest group by 10 ps at FF and 32 ps at SS
  (target 20). The next run adds one buffer at a time from each group's
  measured step.
* The chain ends were the chain's earliest and latest flops, which can lie
  the group's whole skew away from the mean that the func port skew check
  uses. The next run takes the flops closest to 15 ps either side of the
  chain's mean.
* The stagger steps, the clock report and the cell check were started on the
  global route database, but their output was lost with the build folder.
