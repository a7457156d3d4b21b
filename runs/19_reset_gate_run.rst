Reset gate, bump array and shift constraints
============================================

Run 16 is ``make signoff`` on a clean clone of ``main`` with an empty build
folder, an empty ``HOME`` and the flow's default 12 threads. It was started
at commit 8820c2c, which carries three mends found on the signed-off design
of run 14:

* The six handshake outputs (``snp0_ready``, ``snp1_ready``, ``fill_ready``,
  ``cp_req_ready``, ``inv_valid``, ``cp_rsp_valid``) came from flops with a
  synchronous reset, so they fell only at the first ``core_clk`` edge after
  ``core_rst_n`` fell, and a transfer could complete at the edge that reset
  the logic behind the port. A third stage of ``dcu_sync``, cleared with the
  other two, now gates them, and the units' handshake logic reads the gated
  values.
* The IR drop had been computed for VDD and VSS bumps on two 50 um grids
  offset by 25 um, an array of 35.4 um pitch. The feed is now one array of
  50 um pitch with VDD and VSS alternating (8 VDD and 7 VSS sites), and the
  M8 and M9 straps are 1.8 um at a 6 um pitch instead of 1.6 um at 12.5 um.
* The shift constraints held ``scan_en`` at its port, which made OpenSTA drop
  the clock gates' rising arc, so no register behind a gate was timed in
  shift in any session that read them. They now hold the stagger select at 1
  and the SRAM chip enables at 0.

While the first detailed route ran, the checkout was brought to commit
8b03577, which changes only the shift constraints (a 4.0 ns maximum delay
on ``scan_en`` in place of its setup against ``scan_clk``, after sign-off's
early run on the CI placement failed its constrained check), documents and
the proof harness of mutant 105. No input of the flow's stages changed, so
the database is what a clean run of 8b03577 builds, and sign-off read the
new shift constraints.

Before the run
--------------

The bench's reset run gained two cases that drop ``core_rst_n`` 0.3 ns
before an edge with every input offering. On the RTL of run 14 they fail::

    ERROR cycle 1374: ready or valid output high 0.10 ns after core_rst_n fell: snp0_ready snp1_ready fill_ready inv_valid cp_rsp_valid

and with ``cp_req_ready`` left ungated the idle case fails on
``cp_req_ready``. On the new RTL every run of the bench passes.

For the bump array, a static solve on a placement of the previous RTL (the
same instance powers for each case: 46.4 mW spread by cell area and 4 mW for
each SRAM, sign-off's sheet resistances) read:

==================================  ===========  ===========
Feed and mesh                       VDD drop     VSS rise
==================================  ===========  ===========
old array, 1.6 um at 12.5 um        15.6 mV      5.0 mV
new array, 1.6 um at 12.5 um        15.8 mV      18.5 mV
new array, 1.8 um at 6 um           7.1 mV       8.5 mV
==================================  ===========  ===========

The first row is within 6% (VDD) and 14% (VSS) of sign-off's figures on run
13, so the solve was taken as a guide. On the old mesh each VSS pad of the
new array covered a single strap; the new mesh puts two or three straps of
each net under every pad and halves the mesh's sheet resistance. The solve
is not part of the flow.

Flow
----

=====================  ===========  ==========================================
Stage                  Time         Result
=====================  ===========  ==========================================
synthesis, floorplan   2 min        51,672 cells at synthesis
placement              11 min
tree                   19 min       8,756 hold buffers
global route           4 min        setup -34.1 ps at SS, hold +1.7 ps at FF,
                                    no overflow
detailed route         1 h 30 min   0 violations, 28.5 GB at the peak
ECO, first pass        3 min        80 swaps; setup -16.6 ps, hold -10.7 ps
                                    (in-session readings)
ECO, buffer and route  1 h 34 min   6 buffers (one slew, five hold), full
                                    route 1 h 28 min, 0 violations,
                                    30.8 GB at the peak
ECO, second pass       3 min        26 swaps; setup -30.5 ps, hold -1.1 ps
final                  3 min
=====================  ===========  ==========================================

From the first synthesis step (02:06) to the final report (05:57) the flow
took 3 hours 51 minutes, an hour more than run 14, all of it in the two
detailed routes. Utilization came out at 54.7% at global route and at the
final database (run 14: 55.0%).

Sign-off and own checks
-----------------------

Both power configurations end ``SIGNOFF FAIL`` with 25 checks passed and
the same four failing::

    FAIL  slack        66 of 69 items passed
        fail setup/func/SS: -0.030309 ns (at least 0), fill_valid to u_tracker.poison[1]$_SDFFE_PP0P_/D; 2 of 24128 endpoints miss
        fail hold/func/FF: -0.002186 ns (at least 0), scan_in[3] to g_bank[3].u_bank.g_queue[0].above[7]$_DFF_P_/SI; 1 of 24127 endpoints miss
        fail hold/capture/FF: -0.001656 ns (at least 0), scan_in[3] to g_bank[3].u_bank.g_queue[0].above[7]$_DFF_P_/SI
    FAIL  clocks
        fail port_skew/func/SS/core_clk: 0.050305 ns (at most 0.05), scan_lockup_5/CLK at 0.4777, mean 0.4274
    FAIL  electrical   16 of 19 items passed
        fail slew/func/FF: 8 pins over; worst _81036_/A2 0.33 ns (at most 0.32), _81114_/B 0.3297 ns (at most 0.32)
    FAIL  record
        fail setup_slack_ns: -0.030309, recorded as 0.01025 (within 0.02)
        fail exceptions: 14, recorded as 11 (within 0.02)

The record check also fails on the wire length (515,435 um against
495,115) and on the counts of exceptions, excepted endpoints, maximum delays
and timed endpoints, which the new shift constraints changed. The record
file was not written again, since the run does not sign off.

Everything else passes, the three mends among them: the bench with its new
reset cases, equivalence, crossings with the third synchronizer stage, the
shift mode's timing with every gated register clocked (setup +1.2 ns, hold
+7.8 ps at FF), and the IR drop on the new array:

==================  =========  =========  =========  =========
Case                VDD run 14 VSS run 14 VDD run 16 VSS run 16
==================  =========  =========  =========  =========
functional, peak    2.363%     0.821%     1.262%     1.349%
at 1.25 times       2.953%     1.026%     1.578%     1.686%
shift               0.759%     0.393%     0.487%     0.492%
==================  =========  =========  =========  =========

Run 14's figures are for the 35.4 um array and the old mesh. ``make
ir-report`` on the two folders: ``2 cases, 0 failed``, 1.000 toggles per
chain cell and pulse. ``make final-checks``: utilization 54.7% (FAIL, more
than a point under 56%), SLVT 9.4%, hold buffers 8,756 cells, 6.76%, stagger
steps 479.1, 492.3 and 501.8 ps at TT, four-state run PASS.

``scripts/signoff_all.sh`` ran after the two sign-off runs::

    === scan shift simulation through every chain: pass (298 s)
    === four-state check on the final netlist: FAIL (116 s)
        FAIL utilization 54.7% is not within 1 point of 56%
    === hand-off views: FAIL (392 s)
        FAIL shift fast model gives 342.6 ps from scan_clk to cp_req_ready at 5.0 fF, its session measured 1497.2 ps
        FAIL shift fast model: fill_ready has no clock-to-output arc from scan_clk

The views check failed on the six gated outputs in shift and capture. In
test mode ``core_rst_n`` reaches them through their reset gate, and the
timing-model script took that input path, launched at the port's 1.0 ns
input delay, as their latest arrival from ``scan_clk``, while the model
holds it as a combinational arc. The script now leaves paths from input
ports (tags without a clock path) out of the clock-to-output figures. ``make
views`` on run 16's database with that change ends ``VIEW CHECK PASS``, and
``make views-check-bad`` still fails its broken views.

``make scan-sim`` passes every chain at SS and FF at both ends of the
``scan_en`` window, with 1,920 of 22,310 captured bits unknown in the
reference and not compared. The shift sign-off ran a second time beside
``make signoff``, in a second checkout of 8b03577 on the same build folder
(seven threads), with the same verdict and figures; ``make ir-report`` read
its folder. A second scan simulation started there collided with ``make
signoff``'s in the shared work folder and is not counted.

Cause of the setup miss
-----------------------

The failing paths start at ``fill_valid``, whose budget leaves the block
550 ps from the mean clock arrival, and end at the tracker's poison flops,
which set the poison bit of a fill that a snoop crosses in its handshake
cycle. Run 12's sign-off already read -9.4 ps on these paths before the ECO
chose sign-off's budget reference. In run 16 every combinational cell on
them is SLVT after the ECO's first round, so its swaps have nothing left,
and the poison flops' clock is 21 ps (SS) ahead of the mean. A trial on the
database after the first ECO pass (a session outside the flow, not kept)
made the 13 failing endpoints' flops SLVT and their 8 clock leaf buffers one
step slower: the worst fell from -32.5 to -16.4 ps with hold unchanged, and
upsizing the x1 gates on the paths in place made it worse (-43.9 ps), since
their drivers then see more load. Closing the path needs the poison flops'
clock moved toward the mean and a sized and placed path, that is an ECO
with a new route, or the tree step placing these port registers at the mean.

``runs/routed.png`` (``make routed-picture``) is this run's GDS; the M8
and M9 mesh, 60% metal on each layer now, covers most of the view.

Not done
--------

* ``make hold-margin`` and ``make clock-report`` were not run on run 16.
* No ECO was run on the final database, because the setup miss needs a new
  route (above) and a route takes 1.5 hours at this size.
* The pin table of the integration notes and its scan and stagger sections
  still give run 13's figures; the views were built by ``make signoff`` but
  not read back into the notes.
