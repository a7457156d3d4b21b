Useful skew and margins in the buffer ECO
=========================================

Run 17 is ``make signoff`` on a clean clone of ``main`` with an empty build
folder, an empty ``HOME`` and the flow's default 12 threads, started at
commit 42fc6ec (07:52). Its stages up to the routed database are those of
run 16 and came out the same: the global route's log lines are identical
(setup -34.1 ps at SS, hold +1.7 ps at FF, no overflow), and the first swap
pass of the ECO printed run 16's figures line for line. While the first
detailed route ran, the checkout was brought to commit 5579999, which
changes only ``flow/scripts/eco_route.tcl`` (read when the buffer ECO
starts), and before sign-off read it, to commit 011120a, which changes only
``runs/signoff.csv``. So the database is what a clean run of 011120a builds.

Cause and mend
--------------

Run 16 ended with four sign-off misses, each of which the buffer ECO's input
either showed under its limit or had no edit for:

* setup -30.3 ps at SS on ``fill_valid`` to ``u_tracker.poison[1]``: every
  cell on these paths was SLVT, and the buffer ECO had no setup edit. At its
  input 13 poison and mature flops missed, worst -32.5 ps, with their clock
  pins 9 to 28 ps ahead of the mean at SS and 57 to 162 ps of setup on the
  paths that they launch;
* hold -2.2 ps at FF on ``scan_in[3]`` to a chain head's SI pin, which read
  +0.3 ps at the buffer ECO's input, so it was not buffered;
* port skew 50.3 ps at SS at ``scan_lockup_5``, whose tap buffer was
  already SLVT; the buffer ECO moved only split buffers;
* slew 330 ps at FF on net5887 (45 loads behind a BUFx10), under the
  320 ps limit at the buffer ECO's input and over it after the new route.

The buffer ECO (commit 5579999) now delays the clock pin of a register with
less than 5 ps of setup at SS by one or two BUFx2 (useful skew), keeping a
buffer only if the register's setup improves, the paths it launches keep
5 ps, its hold keeps 8 ps at FF and a port register stays within 42 ps of
the mean; feeds a late lockup latch or retiming flop tap buffer from one
level higher, as it did for split buffers, and takes back a move that
leaves the register more than 42 ps early; buffers hold endpoints under
8 ps at FF; and splits nets over 288 ps of slew.

Before the run went on, the edits were tried on run 16's database after the
first swap pass (same scratch folder, the edits without the new route): in
that session setup read +5.6 ps at SS and hold +8.2 ps at FF, and a new
session that loaded the edited database with the same parasitics read
+6.0 and +8.2 ps, port skew 48.9 ps at worst. With the target forced to
15 ps (``DCU_ECO_SKEW_TARGET=15``) the take-back paths ran: ten lockup tap
moves and the second buffer of ten registers were taken back without error.

Flow
----

=====================  ===========  ==========================================
Stage                  Time         Result
=====================  ===========  ==========================================
to global route        36 min       as run 16
detailed route         1 h 31 min   0 violations, 29.0 GB at the peak
ECO, first pass        4 min        80 swaps, as run 16
ECO, buffer and route  1 h 46 min   20 clock buffers for setup (13
                                    registers), 1 tap moved, 8 slew and
                                    15 hold buffers: 44 buffers; full
                                    route, 0 violations
ECO second pass,       3 min        setup +7.5 ps at SS, hold +5.6 ps at FF
final                               (in-session); 1 swap
sign-off, own checks   49 min
=====================  ===========  ==========================================

The flow took 4 hours 1 minute (07:52 to 11:53), and ``make signoff`` 4
hours 50 minutes.

Sign-off and own checks
-----------------------

In ``make signoff`` both configurations passed 28 checks and failed only
``record``: the checkout still held run 13's ``runs/signoff.csv`` when
sign-off read it, and the shift constraints of 8b03577 had moved the
exception and endpoint counts (14 exceptions against 11, 35,584 excepted
endpoints, 5 ns longest maximum delay, 82,440 timed endpoints) and the new
mesh and route the wire length (515,533 um against 495,115). Those figures
had been renewed during the run from run 16's database
(``signoff run --only exceptions,constrained,routing --record``, commit
011120a), and run 17's figures lie within 2% of them. Sign-off then ran a
second time on the final database, from the checkout at 011120a, in both
configurations (7 threads each, side by side)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS dcu-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcu-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/routed.png`` (``make routed-picture``) is this run's GDS.

Figures (both configurations, ``make signoff``):

=============================  =============================================
Item                           Run 17
=============================  =============================================
setup, func SS                 +0.5 ps (``scan_in[12]`` to
                               ``scan_lockup_12/D``); TT +73.0 ps
hold, FF                       func and capture +5.6 ps; shift +10.9 ps
setup, shift and capture SS    +1.19 ns and +1.20 ns
port skew, func                49.6 ps at SS (``scan_lockup_8``), 39.7 at
                               TT, 35.9 at FF, against 50 ps
clock pin slew                 45.9 ps at TT, against 60 ps
data slew                      within the Liberty limits
IR, functional                 94.25 mW; VDD 1.263%, VSS 1.349% at the peak
IR, shift                      27.07 mW; VDD 0.487%, VSS 0.493%
DRC, LVS, router               pass, 0 violations
cells, cell area               61,808, 9,450.6 um2
=============================  =============================================

Own checks in ``make signoff``: scan simulation PASS (every chain at SS and
FF, both ends of the ``scan_en`` window; 1,920 of 22,310 captured bits
unknown in the reference and not compared), hand-off views PASS, final
checks FAIL on utilization only (54.8% against 56% with a one-point
bound; SLVT 9.3%, hold buffers 8,756 cells, 6.75%). The utilization miss
stands in ``signoff/pending`` under ``final-checks``, and the design is not
signed off while it stands.

``make ir-report`` ran afterwards on the folders of the second sign-off run
(``IR_FUNC`` and ``IR_SHIFT``): 2 cases, 0 failed; every one of the 11,167
chain cells toggled on each shift pulse (1.000), and the figures match the
table above (VDD 1.579% and VSS 1.686% at 1.25 times the burst). The chain
and group tables in ``doc/scan_chains.rst`` and ``doc/scan_chains.csv`` were
copied from this run's views, as ``make chain-doc`` does.

Not done
--------

* ``make hold-margin`` and ``make clock-report`` were not run on run 17.
* The first swap pass makes the clock buffers on a failing path SLVT along
  with its data cells, since a path's pins begin with the clock network of
  its launch (and, for an input port, of the register its budget counts
  from). On run 16's database that moved the budget register 16 ps earlier
  in its own session (-16.6 ps read there, -32.5 ps in the next). A version
  that leaves cells carrying a clock out crashed (signal 11 in
  ``sta::Path::vertex``), since the clock query made the collected paths
  stale; it was not carried into the flow.
* The margins are thin: setup +0.5 ps and port skew 49.6 ps against 50 ps.
