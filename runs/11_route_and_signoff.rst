Run 8 routed, and its first full sign-off
=========================================

Run 8's global-routed database (run record "Clock tree with SRAM clock
buffers, repair and global route") was routed again from the start of
detailed routing, with 13 threads (``make resume-5_2_route NUM_CORES=13``),
beside run 9's placement and tree at four threads. Fill, the final report,
the GDS and sign-off then ran in a separate checkout of commit cdb9978, the
RTL and scripts that run 8 was built from with the structure allowances
added to the sign-off configuration, so that the match register change could
land on main meanwhile.

Detailed routing
----------------

The router needed eight iterations and 3 hours 32 minutes, at 28.5 GB
peak. The first three were slow and left thousands of violations, mostly
end-of-line keep-outs on M2 and spacing on M3; the fourth cleared most of
them::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 26345.
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          26,345      42
1          5,189       62
2          4,475       52
3          214         33
4          46          7
5          5           5
6          5           1
7          0           2
=========  ==========  =======

Pin access and track assignment took 8 minutes. After the first iteration
the violations were::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    121      0     74      0      2      0      2
    EOL                  0    265      0    116      0     59      0     12      0      0      0
    Metal Spacing      215    108      0   1090      0     87      0     33      0      2      0
    Short                0    248     10    325      1     70      3      7      0      0      0
    eolKeepOut           0   1230      0    383      0    268      0     57      0      0      0

The routed design has 532,113 um of wire, M3 the most used (220,116 um),
and 757,469 vias. The earlier start at 14 threads, stopped in the third
iteration, gave the same counts after the first two iterations.

Fill, final report and GDS took 7 minutes (``make resume-5_3_fillcell``,
``resume-finish`` and ``resume-gds`` in that checkout).

Sign-off
--------

Both configurations ran in full side by side (``-j 6`` and ``-j 5``), in
about 45 minutes each. Both end::

    SIGNOFF FAIL dcu-func (not signed off): 24 passed; failed: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` printed N/A because the separate checkout has no locked copy beside
it; on main it passes. DRC found no violation beyond the stock markers
(56,164), LVS passed its seven items, the router's own check found none, and
equivalence, the RTL comparison and the gate simulations of the synthesized
and final netlists passed. The failing items::

    fail setup/func/SS: -0.081583 ns (at least 0), u_snoop_in0.head_addr[33]$_DFF_P_/QN to
         g_bank[1].u_bank.g_queue[2].u_entry_gate.u_icg/ENA; 458 of 23949 endpoints miss, by 11.78 ns in all
    fail hold/func/FF: -0.040766 ns (at least 0), scan_in[5] to scan_lockup_5/D; 20 of 23948 endpoints miss
    fail output_hold/shift/SS: -1.1173 ns (at least 0), u_fence.owed[8][6]$_DFF_P_/QN to scan_out[1]; 71 of 130 endpoints miss
    fail port_skew/shift/SS/scan_clk: 1.2338 ns (at most 0.25), u_inv_out.inv_valid$_SDFF_PN0_/CLK at 2.763, mean 1.529
    fail port_skew/func/SS/core_clk: 0.10833 ns (at most 0.05), scan_lockup_8/CLK at 0.5619, mean 0.4536
    fail slew/func/TT: 94.613 ps (at most 60), g_bank[0].u_bank.compare_lookup[26]$_DFF_P_/CLK; 10 of 11081 pins over
    fail slew/func/SS: 34 pins over; worst u_clock.g_group[3].u_group_mux/B1 0.5933 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_clock.g_step[3].g_cell[6].u_delay/Y 25.16 fF (at most 23.04)
    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[10], ...

* The setup miss is the clock-gate enable path that the match register
  takes away (run record "Match register and the frozen outline").
* Hold in func and capture misses only on the lockup latches, which hold
  repair never closed.
* In shift the ports are timed against the mean ``scan_clk`` arrival over
  the staggered groups, 1.53 ns at SS, while the port registers of group 3
  are clocked at up to 2.76 ns and those of group 0 well before the mean.
  That gives both the port skew and the ``scan_out`` output hold misses. The
  design review's row on scan ports asks for timing against the undelayed
  ``scan_clk``, so the constraints of the scan ports or the retiming of
  ``scan_out`` have to change.
* The last cell of the group 3 stagger line drives the long wire to the
  group mux and breaks its load limit, which also slows the step.

The shift case first stopped its power and IR checks::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

With the zero entry removed (the SRAMs then keep their Liberty power at
the simulated activity, 7.9 mW), ``--only power,ir`` passed: 25.9 mW over
the shift run, 0.72% drop on VDD and 0.34% on VSS. The functional case
gives 93.9 mW in the burst and a drop of 2.30% (16.1 mV), under the 2.4%
limit.

Own checks on the final database
--------------------------------

``make scan-sim`` on the final netlist passed every chain and case line in
555 s; 2,304 of 22,134 captured bits (SRAM read data) were not compared.
``make final-checks`` failed three of its four parts::

    utilization 57.5% of the core less the macros (target 56%), 78.6% with the macros counted
    FAIL utilization 57.5% is not within 1 point of 56%
    hold buffers: 11219 cells, 817.9 um2, 8.43% of cell area (limit 8%)
    typical step 1:  535.3 ps from scan_clk, step  535.3 ps,  76.5 ps a cell
    typical step 2: 1127.6 ps from scan_clk, step  592.3 ps,  84.6 ps a cell
    typical step 3: 1776.6 ps from scan_clk, step  649.1 ps,  92.7 ps a cell
    step FAIL: group 3 lags 2749.4 ps at SS, over 2400 ps
    xcheck: PASS, control outputs known in every cycle after reset acted

The stagger steps were 0.48 to 0.51 ns at TT on the placed database, with
placement parasitics; the routed wires of the delay lines add 40 to 150 ps
a step. ``make views`` wrote every view, and its check failed because the
Liberty arcs leave out the latest output that their own sessions measure::

    FAIL fast model gives 384.1 ps clock to output, its corner measured 445.4 ps

``make final-checks-bad``, ``make views-check-bad`` and ``make scan-sim-bad``
then ran on the same database, and each check failed on its broken input
(flops clocked from the wrong group and a netlist that leaves a control
output unknown, views whose corners disagree, a chain file that differs from
the netlist in chains 5 and 12).

Every failing item stands in ``signoff/pending``. The figures are run 8's,
on the RTL and outline before the freeze.
