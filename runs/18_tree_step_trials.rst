Tree step trials
================

Run 15 is five trials of the tree step (``cts_post.tcl``) on run 12's
placement (``3_place.odb``, the same database that run 14 rebuilt from a
clean checkout), each in a variant folder of the main checkout's build at
three threads, beside run 14. Two went on to global route. They answer the
misses of the clock section that run 13 left (group means 13.6 and 26.3 ps
apart at FF and SS against 10 and 20, group 2's skew 146.3 ps against 120,
the lockup latch of chain 8 69.0 ps from the group 0 mean against 50). None
was routed, and ``main`` keeps run 14's tree step. The scripts of trial 15e
were kept on a side branch that was not carried into this repository, so
they are described here and not in the tree.

Causes read before the trials
-----------------------------

* **Arrival readings.** The tree step read clock arrivals as pin
  properties (``arrival_min_rise``, ``arrival_max_rise``). A property takes
  the extreme over every tag at the pin, and each register clock pin also
  carries the tags of the ``scan_en``, ``scan_in`` and ``test_mode`` paths
  into the clock muxes (a false path of the flow SDC). On ``4_cts.odb``, in
  an ORFS session loaded as the tree step loads it, one bank register read
  890.8 ps by its property against 507.7 ps on its propagated clock path at
  SS. The FF readings were right within 1 ps (the earliest tag there is the
  clock's). So every SS mean of the group balance (815 to 838 ps in runs 12
  and 14) was 300 to 400 ps late, and the SS half of the balance was blind.
  This is the mismatch that run 11's record noted, SS means about 290 ps
  above the clock report's. The slew readings are per pin, not per tag,
  and were right.
* **Split leaves.** A leaf over 50 ps of clock pin slew at SS, once at the
  largest buffer, was split into two halves, each behind a new BUFx12, one
  level below the leaf driver; a half still over the bound was split again.
  Run 12 made 27 such splits. On run 13's final database the latest
  registers of groups 2 and 3 sat behind two levels of split buffers
  (``clock_split_4_1`` then ``clock_split_16_1``), up to 100 ps after their
  group's mean at SS, and the four late ``u_cp`` port registers behind one.
* **Clock report estimate.** ``make clock-report`` with placement
  parasitics used the platform's clock wire RC (51 mohm/um), while the tree
  step estimates clock wires as M5 (19 mohm/um). Run 12's tree read group
  means 36.9 and 40.9 ps apart there, and 9.3 and 14.5 ps apart with the
  tree step's estimate.

Trials
------

Tree step figures are from each trial's log (``4_1_cts.log``); the clock
report figures from ``make clock-report`` on its ``4_cts.odb`` with the tree
step's clock wire estimate. Every trial used the new arrival readings.

* **15a**: taps of the retiming flops and lockup latches chosen by both
  corners, with a tap delay fitted on run 12's 24 such taps (tap output to
  clock pin against distance: 6.5 ps and 0.35 ps/um at FF, 18.4 ps and
  0.46 ps/um at SS, within 9 and 12 ps), leaves cloned. The rule took taps
  on upper tree nets (``clknet_0_group0_clk_regs``, ``group0_clk_regs``,
  delay buffer nets), where the pins came 18 to 29 ps later at FF than the
  fit (on leaf nets the fit held within 3 ps): taps 3 to 30 ps late at FF
  and up to 66 ps late at SS. Stopped in setup repair.
* **15b**: the same, with the taps held to nets that drive registers. All
  24 taps went onto three level-2 nets of the group 0 tree, whose estimates
  were not renewed between taps: 38 to 112 ps late at FF, 75 to 172 ps at
  SS, 204 ps of clock pin slew on their other sinks. Stopped in hold repair.
  Both rules were dropped; taps are chosen as in run 12 (closest to the
  group 0 mean at FF).
* **15c**: new readings, leaves cloned instead of split (a copy of the leaf
  driver, fed from the driver's own input net, takes the second half, each
  at the centre of its half), taps as in run 12. The slew step cloned 8
  leaves and ended at round 3 with no pin over 50 ps; the balance kept the
  same two root buffers as run 12 (a BUFx4 above groups 1 and 2). Tree step
  and global route in full.
* **15d**: 15c with the driver of each leaf whose registers come more than
  50 ps after their group's mean at SS made one size larger. The four late
  leaves of group 0 all hang on ``clkbuf_0_group0_clk_regs`` (a BUFx12);
  larger leaf drivers loaded it and made them later (69.9 to 96.5 ps after
  the mean for one leaf). Stopped after the tree; dropped.
* **15e**: 15c with a late subtree step (the highest tree-builder delay
  buffer above at least ten registers that are late as a whole, by more
  than 35 ps at SS and 15 ps at FF, is taken out; it took out
  ``delaybuf_47_core_clk`` above 147 group 2 registers, 40.7 ps late at SS),
  and the chain order and the taps moved after the slew and subtree steps.
  The balance then kept three root buffers (a BUFx4 and a BUFx8 above group
  1, a BUFx4 above group 2). Tree step and global route in full.

Results
-------

====================================  ==============  ==============  ==============
Tree step (clock report, M5 clock RC)  run 12 and 14   trial 15c       trial 15e
====================================  ==============  ==============  ==============
group means apart, FF                 9.3 ps          9.3 ps          5.3 ps
group means apart, SS                 14.5 ps         14.0 ps         9.1 ps
skew in group 0, SS                   159.5 ps        138.0 ps        129.6 ps
skew in group 1, SS                   40.8 ps         40.8 ps         40.1 ps
skew in group 2, SS                   157.3 ps        106.9 ps        106.9 ps
skew in group 3, SS                   99.3 ps         66.0 ps         96.6 ps
tap furthest from group 0 mean        55.1 ps         55.2 ps         57.8 ps
SRAM taps ahead at FF, least          67.4 ps         67.3 ps         64.1 ps
hold TNS before repair (tree step)    -17,442 ps      -17,248 ps      -16,168 ps
hold buffers (tree step)              8,453           8,551           7,491
====================================  ==============  ==============  ==============

====================================  ==============  ==============  ==============
Global route                          run 14          trial 15c       trial 15e
====================================  ==============  ==============  ==============
setup WNS, TNS at SS                  -22.6, -181.2   -23.8, -207.4   -21.8, -191.0
hold WNS at FF                        +2.2 ps         +3.0 ps         -3.8 ps (1 pin)
overflow                              0               0               0
logic cells, area                     62,159, 9,494.3 62,082, 9,479.5 61,488, 9,436.2
hold buffers (cells-check)            9,577, 7.35%    9,544, 7.34%    8,952, 6.92%
utilization (core less macros)        55.0%           54.9%           54.7%
====================================  ==============  ==============  ==============

The group 0 skew that is left comes from its ungated registers
(``group0_clk_regs``): four level-2 leaves under one BUFx12 with long
wires, 60 to 100 ps after the group mean at SS. Trial 15e's tap offsets
from the group 0 mean in the tree step were -17.2 to +15.3 ps at FF and
-47.1 to +23.3 ps at SS; the clock report, over both corners, put
``scan_retime_9`` 57.8 ps early at SS.

Not done, and what it means
---------------------------

* No trial was routed. Run 13 showed the routed group means further apart
  than the tree step's (13.6 and 26.3 ps against 9.3 and 14.5) and the far
  lockup taps about 30 ps earlier again at SS; whether trial 15e's margins
  hold after routing is not known.
* With 625 fewer hold buffers, trial 15e's utilization at global route is
  54.7% (trial 15c: 54.9%), outside the one point bound around 56% that ``make final-checks``
  holds (run 14: 55.0%, at the bound). The outline is frozen, so a tree
  that needs fewer buffers takes the design below the bound.
* Trial 15e misses hold at FF by 3.8 ps on one pin at global route, which
  the ECO stage is built to mend.
* For these reasons ``main`` keeps run 14's tree step, which passed
  sign-off from a clean checkout; trial 15e's scripts stay on the branch
  until a full run decides between them.
