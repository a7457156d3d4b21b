Second closure run
==================

Run 12 is the main flow (``FLOW_VARIANT=base``) from the floorplan on, with
the synthesis netlist of run 11 (the RTL did not change), at 12 threads
(``make -f flow/flow.mk route NUM_CORES=12``, then ``eco``). It carries the
fixes for the causes of run 11's sign-off misses:

* every ``scan_in`` port enters through a ``BUFx2`` beside its pin
  (``scan_stitch.tcl``), for sign-off's ``port_buffers`` item and for the
  four ``scan_in`` hold misses that had no cell on them;
* the retiming flops and lockup latches hang on the clock tap whose estimate
  is closest to the group 0 mean at FF (``cts_post.tcl``), where run 11 took
  the latest tap at least 10 or 20 ps ahead, and its pins came 20 to 34 ps
  ahead at FF and 62 ps ahead at SS once routed;
* ``SLEW_MARGIN = 10``, since run 11 met the 320 ps slew limit at global
  route and one net of 89 loads then read 321 to 341 ps extracted;
* the threshold voltage ECO swaps a lockup or retiming tap buffer only when
  its sink is more than 30 ps from the register mean at SS, in place of
  slowing all lockup taps;
* a buffer ECO with incremental routing (``eco_route.tcl``) after it, for
  unbuffered input ports, slew and hold misses with setup to spare.

``HOLD_SLACK_MARGIN`` stayed 20 ps: run 11 ended with four hold endpoints
short by 4.1 ps at most after routing, and its hold buffers were already
7.35% of the cell area against 8%.

Placement and clock tree
------------------------

Floorplan to detailed placement took 12 minutes (global placement 10). The
chains are as in run 11 (701 to 702, 689, 673 and 722 flops). The
floorplan check passes on the placed database with the placement chain
file, the cell check reads 49,885 cells and 9.0% SLVT, and the stagger
check on the placed database passes (steps of 484.9, 491.2 and 496.6 ps at
TT, group 3 at 2,292 ps at SS).

The tree step took 13.7 minutes. Its taps for the retiming flops and lockup
latches came out 19.3 ps behind to 14.6 ps ahead of the group 0 mean at FF
(run 11: 2.8 ps behind to 33.7 ps ahead). Hold repair inserted 8,453
buffers for 8,261 endpoints (run 11: 9,564). After repair the tree step read
setup -19.6 ps and hold +19.5 ps.

Global route
------------

Global route took 5.2 minutes with no overflow (M2 44.5%, M3 54.4% of their
reduced capacity)::

    Corner slow: setup WNS -22.6 ps, TNS -181.2 ps, hold WNS 9.9 ps, TNS 0.0 ps
    Corner fast: setup WNS 212.4 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps

``make cells-check`` on the global route database: 62,159 logic cells,
9,494.3 um2, SLVT 8.0%, hold buffers 9,577 cells, 698.2 um2, 7.35%.

``make clock-report`` on the same database (placement parasitics): group
means 36.9 ps apart at FF and 40.9 ps at SS (targets 10 and 20), skew
inside groups 146.1, 47.2, 157.9 and 133.1 ps at SS (target 120); the tap
furthest from the group 0 mean is ``scan_lockup_10`` at 39.3 ps (target 50;
run 11: 80.9 ps). The SRAM taps of bank 2's two tag macros are 48.2 and
49.4 ps ahead of their bank registers' mean at FF, under the 50 ps the
clock section asks for; the others are 58.6 to 96.7 ps ahead.

Detailed routing
----------------

Detailed routing took 1 hour 8 minutes at 26.6 GB and ended with no
violation (19,600, 2,873, 2,173, 67, 10, 9, 9, 0 over eight iterations).

ECO
---

With OpenRCX parasitics the routed database read -51.7 ps of setup at SS
(TNS -699.5 ps) and hold -21.5 ps at FF (TNS -333.5 ps) and -27.1 ps at SS.
The threshold voltage ECO (``eco.tcl``) made 180 swaps: one slew driver,
151 cells on 38 failing setup paths, 13 of the 24 tap buffers (all of them
slower: their sinks sat 41 to 72 ps ahead of the 457.0 ps register mean at
SS) and 15 cells on hold paths::

    ECO output, slow: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
    ECO output, fast: setup WNS 229.6 ps, TNS 0.0 ps, hold WNS -12.5 ps, TNS -39.2 ps

Eleven endpoints still missed hold at FF: three lockup latches whose taps
the ECO had slowed (``scan_lockup_11``, ``_13``, ``_15``, down to -12.5
ps), and D pins in ``u_tracker`` and ``u_ack``. Their path cells had no
setup to spare for a slower threshold voltage; with the bound lowered from
60 to 25 ps in a trial on a copy, the ECO still found none.

No input port was left without a buffer, and no net was over its slew limit.
The buffer ECO put 14 ``BUFx2`` cells in front of the 11 endpoints (two
rounds more for ``scan_lockup_15`` and one for a window register), which
read hold +0.4 ps at FF with the new nets unwired, and routed incrementally.
The detailed route did not finish. Although only 22 nets had lost their
wires, its first iteration went over the whole block (about 13 minutes at
12 threads, 22 GB), and each try stopped on a pin without an access point
(DRT-1231) on a net it had not touched:

==========  ====================================================  =========================
Try         Stopped at                                             Violations (iterations)
==========  ====================================================  =========================
0           ``g_bank[0].u_bank.g_tag_old[0].row[80]`` SE, 15 min  none finished (first iteration)
1           ``u_tracker.done[9]`` SI, 33 min                      3,041, 2,898 (third iteration)
2           ``g_bank[0].u_bank.compare_lookup[17]`` SE, 38 min    4,532, 4,389 (third iteration)
==========  ====================================================  =========================

Before each new try the stopping pin's net lost its wires too. The
violations grew from try to try, and the run
was stopped after the third. An earlier test of the same script on run
11's database (three threads) was stopped when it and run 12's detailed
route together left 5 GB of memory free. The buffer ECO is therefore off by
default (``ECO_ROUTE=1`` turns it on), and the final database of run 12 is
the threshold voltage ECO's, with the 11 hold misses above.

The ECO stage of ``flow.mk`` ran ``eco_extract.tcl`` and ``eco.tcl`` as
committed in c1d758b; the buffer ECO ran by hand with later versions of
``eco_route.tcl`` (hold misses each taken once, buffers added in rounds,
retries after DRT-1231). ``make final`` then started from the threshold
voltage ECO's database.

Sign-off
--------

``signoff run signoff/dcu.toml`` and ``-D variant=shift`` on the final
database, six threads each, side by side, about 20 minutes each, with run
11's pending list:

=====================  ==========================================================
Check                  Both power configurations
=====================  ==========================================================
slack                  setup -9.4 ps at SS in func on 3 endpoints (``fill_valid``
                       to ``u_tracker.fill_ready``, TNS -27.6 ps), met at TT
                       (+101.5 ps); hold -2.6 ps at FF in func and capture on 1
                       endpoint (``scan_in[15]`` to ``scan_lockup_15/D``);
                       shift met
clocks                 func port skew 57.2 ps at SS, 54.1 ps at TT, 53.3 ps at
                       FF against 50 ps on 4 of 1,870 port registers
                       (``u_cp.cp_req_ready`` late); shift port skew and clock
                       slew (49.3 ps) met
electrical             slew and port buffers met; the two pending rows for them
                       failed as no longer needed
lvs, drc, routing      pass (no violation)
power, ir              func 94.35 mW, VDD 2.362%; shift 26.89 mW, VDD 0.759%
bench, gatesim         pass
coverage, mutants      pass
record                 pass (28 figures against run 11's ``runs/signoff.csv``)
=====================  ==========================================================

Both ended ``SIGNOFF FAIL``. ``signoff/pending`` was then brought up to
these misses (setup, hold, port skew) and the rows that no longer fail were
removed. The functional case then ran again with it (three threads, 35
minutes) and ended ``SIGNOFF OPEN``: 27 checks passed, slack and clocks open
with the figures above, electrical passed. The shift case was not run
again.

Own checks on the final database
--------------------------------

``make final-checks`` passes: utilization 55.01% of the core less the macros
(77.1% with them), inside the one point bound by 0.01 point; SLVT 8.3%; hold
buffers 9,577 cells, 698.2 um2, 7.35%; stagger steps with the extracted SPEF
478.0, 496.7 and 493.6 ps at TT and group 3 at 2,286.0 ps at SS; the
four-state run passes. ``make scan-sim`` passes (16 chains, SS and FF, both
ends of the ``scan_en`` window). ``make views`` passes its check. ``make
ir-report`` was not run.

``make hold-margin`` now compares global route with the routed database
before the ECO (``5_3_fillcell.odb`` with the ECO's SPEF), so both sides
hold one netlist, and it passes. Hold at FF moved by -4.6 ps on average over
27,129 endpoints and by -41.4 ps at the 1st percentile, most on other pins
(scan enable and the like, -28.0 ps on average, mostly with slack to
spare) and on the lockup latches (-17.5 ps); it proposes 45 ps.

==============================  ==========  ==========
Figure                          run 11      run 12
==============================  ==========  ==========
detailed routing                1 h 3 min   1 h 8 min
setup at SS (sign-off, func)    +5.3 ps     -9.4 ps
hold at FF (sign-off, func)     -3.3 ps     -2.6 ps
hold endpoints missed           4           1
port skew in func (SS)          61.5 ps     57.2 ps
slew misses                     1 net       none
unbuffered scan_in ports        9           none
hold buffer share               7.35%       7.35%
utilization                     54.97%      55.01%
==============================  ==========  ==========

``runs/routed.png`` (``make routed-picture``) is this run's GDS.

Not done
--------

* Setup behind ``fill_valid`` (-9.4 ps) is new; the flow's ECO read +3.2
  ps on the same path with its own extraction and budgets, and the
  difference was not read further.
* The hold miss needs a buffer, and the buffer ECO's detailed route did not
  finish (above).
* The remaining port skew comes from the skew inside the group trees.
* ``HOLD_SLACK_MARGIN`` stayed 20 ps against the 45 ps that the comparison
  proposes, for the hold buffer share.
