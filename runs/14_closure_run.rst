Closure run on the frozen design
================================

Run 11 is the main flow (``FLOW_VARIANT=base``) from synthesis, with every
change of runs 10 and after: the branching delay line, the clock control
block at the east entry, buffered ``scan_out`` ports, the tree step with
chain ends near the mean, leaf splits and the balance by trial, generated
group clocks in shift, and the global route layer adjustments. It ran with
12 threads (``make grt NUM_CORES=12``, ``make route NUM_CORES=12`` and
``make final NUM_CORES=12``), and sign-off ran in both power configurations
with six threads each, side by side.

Placement
---------

Synthesis to detailed placement took 13 minutes (global placement 8.5).
The chains came out as in run 9 (701 to 702, 689, 673 and 722 flops in
groups 0 to 3), and the clock block was locked by the entry::

    Locked 30 clock control cells in 4 rows at the clock entry.

The stagger steps on the placed database, before the tree
(``make stagger``)::

    typical step 1: group 1 lags group 0 by  484.9 ps, step  484.9 ps
    typical step 2: group 2 lags group 0 by  976.1 ps, step  491.2 ps
    typical step 3: group 3 lags group 0 by 1472.7 ps, step  496.6 ps
    slow    step 3: group 3 lags group 0 by 2292.0 ps, step  773.5 ps
    step check PASS

Clock tree
----------

The tree ran twice. In the first, the balance step added nothing, because
its starting estimate of a root buffer at SS (40 ps) kept every group out,
and the group means stayed 21.2 ps apart at FF. The balance was rewritten to
try each buffer in three sizes and keep the best, and the tree step ran
again from the same placement (15 minutes):

=================================  ==============  ==============
Tree step                          first tree      second tree
=================================  ==============  ==============
group means at FF (tree step)      21.2 ps apart   10.9 ps apart
group means at SS (tree step)      22.9 ps apart   11.7 ps apart
balance buffers                    0               4
hold endpoints before repair       8,278           8,368
hold TNS before repair             -21,657.5 ps    -17,761.2 ps
hold buffers                       9,914           9,564
global route setup at SS           -19.6 ps        -25.1 ps
global route setup TNS at SS       -29.6 ps        -71.1 ps
global route hold at FF            -1.9 ps         -0.6 ps
=================================  ==============  ==============

The slew step's readings inside the tree step did not match a fresh
session. It saw 93.7 ps at SS on eight leaves before any change, and the
same figure after upsizing and splitting them, while a fresh session on the
finished tree (``4_cts.odb`` with its own SDC) read 10.5 ps on the same
pins and 49.5 ps at most over every register clock pin. The splits (21
leaves) follow from the wrong readings and cost about 40 buffers. The tree
step's SS means are also about 290 ps above what the clock report reads,
so the SS half of the balance rests on figures that need checking.

Global route
------------

With the layer adjustments of 0.45 on M2, 0.35 on M3 and 0.2 above, global
route took 3.7 minutes with no overflow::

    M2              327804        145972           44.53%             0 /  0 /  0
    M3              547186        299144           54.67%             0 /  0 /  0
    M4              505302        143652           28.43%             0 /  0 /  0
    M5              656412        180862           27.55%             0 /  0 /  0
    M6              665514         62599            9.41%             0 /  0 /  0
    M7              675769         33342            4.93%             0 /  0 /  0
    Corner slow: setup WNS -25.1 ps, TNS -71.1 ps, hold WNS 8.2 ps, TNS 0.0 ps
    Corner fast: setup WNS 215.7 ps, TNS 0.0 ps, hold WNS -0.6 ps, TNS -0.6 ps

``make cells-check`` on the global route database::

    62100 logic cells, 9486.8 um2
    SLVT: 4976 cells, 8.0% (limit 28%)
    hold buffers: 9564 cells, 697.2 um2, 7.35% of cell area (limit 8%)

``make clock-report`` on the same database in func (global route
parasitics) reads the group means 24.0 ps apart at FF and 15.9 ps at SS,
group 1 earliest. The tree step had them 10.9 ps apart at FF with placement
parasitics, so the balance does not hold up to global route. The lockup
latch of chain 5 sits 80.9 ps ahead of the group 0 mean at SS, against 50 ps.
Every SRAM clock pin is at least 51.5 ps ahead of its bank registers' mean at
FF.

Detailed routing
----------------

Detailed routing took 1 hour 3 minutes at 26.4 GB, against run 8's 3 hours
32 minutes, and ended with no violation::

    [INFO DRT-0199]   Number of violations = 19756.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2941.      (1)
    [INFO DRT-0199]   Number of violations = 2230.      (2)
    [INFO DRT-0199]   Number of violations = 57.        (3)
    [INFO DRT-0199]   Number of violations = 5.         (4)
    [INFO DRT-0199]   Number of violations = 5.         (5)
    [INFO DRT-0199]   Number of violations = 0.         (6)

Run 8 had 26,345 violations after its first iteration and needed eight.
The layer adjustments of ``grt_pre.tcl`` left M2 at 44.5% and M3 at 54.7% of
their reduced capacity, and the router's repairs found room there. The first
iteration's violation map was not read, since the second iteration already
removed 85% of them.

ECO
---

With OpenRCX parasitics the routed database read -65.3 ps of setup at SS
(60 endpoints, TNS -1,240.9 ps) and -4.1 ps of hold at FF, where global route
had read -25.1 ps and -0.6 ps. The ECO stage took three tries:

#. ``repair_timing`` with the extracted SPEF stopped on signal 11 after ten
   iterations.
#. Threshold voltage swaps (cells on failing paths to SLVT, hold buffers
   aside) met setup, but the database was written after
   ``extract_parasitics``, which drops the router's patches. Sign-off then
   failed routing with 13,175 M2 minimum-area and 4,134 M3 corner-spacing
   markers, and LVS with 12 wires missing from the GDS.
#. The extraction runs in a session of its own that writes only the SPEF,
   and the swaps run on the untouched database. 304 swaps: 290 on setup
   paths, 2 slew drivers and the 12 lockup tap buffers, slowed for port
   skew::

       ECO input, slow: setup WNS -65.3 ps, TNS -1240.9 ps, hold WNS -2.5 ps, TNS -2.5 ps
       ECO input, fast: setup WNS 231.9 ps, TNS 0.0 ps, hold WNS -4.1 ps, TNS -21.8 ps
       ECO output, slow: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 1.3 ps, TNS 0.0 ps
       ECO output, fast: setup WNS 229.3 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -2.9 ps

A fourth try, buffers at the nine unbuffered ``scan_in`` ports and at the
slew misses with incremental routing, was stopped: the incremental detailed
route went through every net again (706 violations at 30% of its first
iteration after 12 minutes on four threads). It is not in the flow.

Sign-off
--------

``signoff run signoff/dcu.toml`` and ``-D variant=shift`` on the final
database of the third ECO try, 24 minutes each:

=====================  ==========================================================
Check                  Both power configurations
=====================  ==========================================================
slack                  setup met in every mode and corner (func +5.3 ps at SS);
                       hold -3.3 ps at FF
                       on 4 endpoints in func and capture (``scan_in`` to a
                       lockup latch or a group 0 chain head); shift met
clocks                 port skew in shift and clock slew met; func port skew
                       61.5 ps at SS against 50 ps (5 port registers,
                       ``scan_retime_6`` the worst)
electrical             slew 321.4 ps at SS against 320 ps on one net; 9
                       ``scan_in`` ports without an input buffer
lvs, drc, routing      pass (no violation)
power, ir              func 94.28 mW, VDD 2.365%; shift 26.85 mW, VDD 0.759%
bench, gatesim         pass
coverage, mutants      pass
record                 fail: no row in ``runs/signoff.csv`` yet; run 8's pending
                       rows that no longer failed were flagged as well
=====================  ==========================================================

Both ended ``SIGNOFF FAIL``. With ``signoff/pending`` brought up to date,
both configurations ran again in full with ``--record``, which wrote
``runs/signoff.csv``, and both ended ``SIGNOFF OPEN`` with the same
figures: every remaining miss stands in the pending list.

Own checks on the final database
--------------------------------

``make final-checks``: utilization 54.97% of the core less the macros (77.0%
with the macros), 1.03 points under 56%, which fails; SLVT 8.5%; hold
buffers 9,564 cells, 697.2 um2, 7.35% of the cell area; stagger steps with
the extracted SPEF 478.0, 496.3 and 493.0 ps at TT and group 3 at 2,284.3 ps
at SS (pass); the four-state run passes. ``make views`` passes its check.
``make ir-report`` counts 1.000 output toggles per flop and shift pulse over
all 11,167 chain cells.

The chain table (``doc/scan_chains.rst``) gives the mean shift clock at the
flops as 333, 606, 1,077 and 1,472 ps at TT, steps of 273, 471 and 395 ps,
although the delay line steps are 478 to 496 ps at the mux inputs. The
clock report with placement parasitics reads the group means 31.3 ps apart
at FF and 49.4 ps at SS (targets 10 and 20), group 1 earliest.

==============================  ==========  ==========
Figure                          run 8       run 11
==============================  ==========  ==========
detailed routing                3 h 32 min  1 h 3 min
setup at SS (sign-off, func)    -81.6 ps    met
hold at FF (sign-off, func)     -40.8 ps    -3.3 ps
scan_out output hold in shift   -1,117 ps   met
port skew in shift              1,234 ps    met
port skew in func               108 ps      61.5 ps
clock pin slew at TT            94.6 ps     met
hold buffer share               8.43%       7.35%
stagger steps at TT (routed)    535 to 649  478 to 496
group 3 at SS (routed)          2,749 ps    2,284 ps
utilization                     57.5%       54.97%
==============================  ==========  ==========

``runs/routed.png`` (``make routed-picture``) showed this run's GDS until run 12's replaced it, and
``runs/placed.png`` (``make picture``) its placed database.

Hold margin
-----------

``make hold-margin`` compares every endpoint's slack at global route with the
routed, extracted database. Hold at FF moved by -2.1 ps on average over
26,619 endpoints and by -26.0 ps at the 1st percentile (SE pins -15.9 ps on
average, lockup latches -12.8 ps), so ``HOLD_SLACK_MARGIN`` for the next run
is 30 ps, up from 20. This run kept 20 ps.

Not done
--------

* The four remaining hold endpoints, the nine unbuffered ``scan_in`` ports
  and the slew net need cells with routing. The next run puts an input
  buffer on every ``scan_in`` port in ``scan_reorder.tcl`` and repairs slew
  before routing.
* The tree step's own readings of slew and of the SS means do not match a
  fresh session, and its balance did not hold up to routing.
* Sign-off was not run again after the pending list was brought up to date.
