Clean checkout sign-off
=======================

Run 14 is ``make signoff`` on a clean clone of ``main`` at commit d422d30,
with an empty build folder (a link to a new folder under ``/var/cache``),
an empty ``HOME`` and the flow's default 12 threads. It rebuilt the block
from the RTL through synthesis, floorplan, placement, the tree, global and
detailed routing, the ECO stage (threshold voltage swaps, the buffer ECO
with its full new detailed route, the second swap pass) and the final
stage, then ran ``scripts/signoff_all.sh``: sign-off in both power
configurations (eight threads each, one after the other), ``make
scan-sim``, ``make final-checks`` and ``make views``.

Flow
----

=====================  ===========  ==========================================
Stage                  Time         Result
=====================  ===========  ==========================================
synthesis, floorplan   3 min
placement              10 min       global placement 8 min 39 s
tree                   12 min       8,453 hold buffers, setup -19.6 ps
global route           4 min        setup -22.6 ps at SS, hold +2.2 ps at FF,
                                    no overflow
detailed route         1 h 4 min    0 violations, 25.7 GB at the peak
ECO, first pass        3 min        212 swaps; setup +2.1 ps, hold +2.1 ps
ECO, buffer and route  1 h 8 min    ``clock_split_0_0`` fed a level higher,
                                    full route 1 h 3 min, 0 violations,
                                    28.0 GB at the peak
ECO, second pass       2 min        0 swaps; setup +11.0 ps, hold +0.7 ps
final                  3 min
=====================  ===========  ==========================================

From the first synthesis step (07:06) to the final report (09:55) the
flow took 2 hours 49 minutes. Every ``ECO`` line of its logs equals run
13's, and so do the final DEF, netlist and SDC (byte for byte), the SPEF
(all but its date line) and the GDS (all but the structures' time stamps).
Run 13 was run 12's routed database through the ECO scripts of this commit,
so run 14 shows that the committed flow rebuilds it.

Sign-off and own checks
-----------------------

``scripts/signoff_all.sh`` ended ``signoff-all: 5 passed, 0 failed``;
``make signoff`` took 3 hours 30 minutes and 28.7 GB at the peak::

    SIGNOFF PASS dcu-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === sign-off, functional power case: pass (904 s)
    SIGNOFF PASS dcu-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === sign-off, shift power case: pass (905 s)
    === scan shift simulation through every chain: pass (276 s)
    === four-state check on the final netlist: pass (92 s)
    === hand-off views: pass (294 s)

Every figure of both sign-off reports equals run 13's (setup +10.3 ps at
SS, hold +0.1 ps at FF in func and capture and +5.1 ps in shift, func port
skew 41.5 ps at SS, clock pin slew 47.7 ps at TT, 94.39 mW and VDD 2.363%
in func, 26.90 mW and VDD 0.759% in shift); only output paths and the
record check's reference values differ. ``make final-checks``: utilization
55.0%, SLVT 8.4%, hold buffers 9,577 cells, 7.35%, stagger step check and
four-state run pass. ``make scan-sim`` passes all 16 chains in its four
cases, with 2,304 of 22,310 captured bits unknown and not compared. ``make
ir-report`` on the two sign-off folders afterwards: ``2 cases, 0 failed``,
VDD 0.759% in shift, 1.000 toggles per chain cell and pulse.

Run 14's figures equal run 13's, so ``runs/signoff.csv`` (written by run
13's ``--record`` runs) stands. A ``--release`` run of each configuration
(six threads, beside ``make signoff``) applied the release bars:
``SIGNOFF PASS``, 29 passed in each.

Not done
--------

* ``make hold-margin`` and ``make clock-report`` are not part of ``make
  signoff`` and were not run on this build; the final database equals run
  13's, on which both ran (run 13 record).
* The clock section's targets that run 13 missed stay missed (group means
  13.6 and 26.3 ps apart at FF and SS, group 2's skew 146.3 ps, the lockup
  latch of chain 8 69.0 ps from the group 0 mean). Run 15 (the tree step
  trials) reads their causes.
