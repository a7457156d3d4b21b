Clarkston-DCU integration notes
===============================

The GPU top places eight instances of ``dcu``. Each is a hard block of
154.440 x 233.280 um with its own clock tree, a power grid up to M9, twelve
directory SRAMs and 16 scan chains. The top routes the snoop channels to the
south edge, the cluster side to the north edge and the command processor to
the west edge, brings the clocks, reset and test pins to the east edge, and
feeds the block from bumps over its M9 straps.

These notes describe run 17's final database, from which release 1.1 and
its hand-off views come. Run 17 is ``make signoff`` from a clean checkout,
with parasitics extracted by OpenRCX. The block holds 61,808 cells of
9,450.6 um2 after the tree, the hold buffers and the ECO, which fill 54.8%
of the core less the macros (taps counted) and 76.9% with them. A figure
that was not measured on run 17 names its run.

The design is not signed off. ``signoff`` passes every check in both power
configurations (functional and shift) on run 17's final database, but the
own final checks fail on utilization: 54.8% of the core less the macros,
against 56% with the floorplan check's one-point bound. The cause is fewer
hold buffers on the outline frozen at RTL freeze. That miss stands in
``signoff/pending`` under ``final-checks``, and while the row stands the
design is not signed off. Run 17's own sign-off step also did not pass by
itself: it ended ``SIGNOFF FAIL`` on ``record`` alone, and the ``SIGNOFF
PASS`` comes from sign-off run again on the same final database with the
record renewed. The main checks stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Run 17, both power configurations
   * - Setup
     - Met in func at SS by 0.5 ps, on the path from ``scan_in[12]`` to
       ``scan_lockup_12``; +73.0 ps at TT and +114.1 ps at FF. Shift and
       capture +1.19 ns or more.
   * - Hold
     - Met at FF by 5.6 ps in func and capture, on the path from
       ``g_bank[3].u_bank.update_lookup[5]`` to ``scan_retime_15``. Shift
       +10.9 ps at FF.
   * - Port skew
     - Met in func at SS by 0.4 ps: ``scan_lockup_8`` is 49.6 ps from the
       mean of the 1,873 port registers against 50 ps. 39.7 ps at TT and
       35.9 ps at FF; met in shift.
   * - Clock slew
     - Met at every clock pin, worst 45.9 ps at TT against 60 ps
   * - Data slew
     - Met, worst 319.8 ps at FF against the 320 ps limit
   * - DRC, LVS, routing, IR
     - Pass, with 0 router violations
   * - Utilization (own final checks)
     - Missed: 54.8% against 56% with a one-point bound, in
       ``signoff/pending`` under ``final-checks``

Pins
----

Signal pins sit on the die edge, on M5 at the north and south edges and on M4
at the east and west edges. Within a run they are placed once, at the pin
placement step of placement, and do not move afterwards. The pin placer sets
each pin's place inside its edge's region from that run's placement, so a
run that changes the netlist moves pins along their edges: the top must take
them from the abstract of the release that it uses. The table gives run
17's pins, read from its abstract (``dcu.lef``), as pin centres. The port
list and the meaning of every port are in the interface specification
(Ports).

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - South
     - M5
     - ``snp0_*``, ``snp1_*``
     - 88
     - x = 2.0 to 55.4 um
   * - North
     - M5
     - ``fill_*``, ``inv_*``
     - 124
     - x = 114.6 to 148.5 um
   * - West
     - M4
     - ``cp_req_*``, ``cp_rsp_*``
     - 135
     - y = 88.2 to 145.1 um
   * - East
     - M4
     - ``scan_en`` (y = 88.2 um), ``test_mode`` (89.9 um), ``scan_clk`` (96.9 um), ``core_clk`` (115.2 um), ``core_rst_n`` (118.1 um), ``scan_in``, ``scan_out``
     - 37
     - y = 88.2 to 121.7 um

The supplies have no pins below M8. The abstract gives each supply net its
straps on both mesh layers as pins, 1.8 um wide with 1.2 um between the two
nets, so that each layer is 60% metal:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps (north to south)
     - M8 straps (east to west)
   * - ``VDD``
     - 25, centred at x = 6.16 um plus multiples of 6 um, from y = 2.15 to 231.13 um
     - 38, centred at y = 6.16 um plus multiples of 6 um, from x = 4.98 to 151.06 um
   * - ``VSS``
     - 25, centred at x = 3.16 um plus multiples of 6 um, from y = 2.15 to 231.13 um
     - 38, centred at y = 3.16 um plus multiples of 6 um, from x = 2.26 to 148.06 um

The abstract obstructs M1 to M7 over the whole block. M8 and M9 carry nothing
but the supply mesh, so the abstract leaves them open between the straps and
the top may route across the block there.

Port timing
-----------

The budget of a port is the top's share of the cycle, as the specification
(Timing budgets) sets it. An input may arrive at the pin up to its budget
after the clock edge, and an output leaves the block early enough that the
top has its budget from the pin to its capturing register, setup included.
The block keeps the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, in and out
   * - Snoop channels
     - ``core_clk``
     - 500 ps
   * - Fills, invalidations and acknowledges
     - ``core_clk``
     - 450 ps
   * - Command channel
     - ``core_clk``
     - 350 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - 1.0 ns
   * - Other ports and modes
     - the mode's clock
     - 20% of the period

The clock edge in these budgets is the mean arrival of the clock at the
block's registers at each corner, not the edge at the clock pin. The top must
therefore balance its own registers against that mean, which is the block's
insertion delay. For ``core_clk`` it is 427 ps at SS, 318 ps at TT and
257 ps at FF in run 17, as sign-off's clock check measures it: the mean over
the register clock pins with the extracted parasitics, each pin taken midway
between its early and late arrival. The constraints that come with
the views name, for each port budget, the register whose clock arrival is
nearest that mean (``-reference_pin``).

The ports are timed with a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load. The
timing models leave the driver out, since the top times its own, so a long
wire at the top needs a buffer near the pin.

In shift the scan ports are timed against ``scan_clk`` at the undelayed
registers only: group 0, the lockup latches at the chain heads and the
retiming flops at the chain tails. Groups 1 to 3 have clocks of their own in
that mode, as described in the specification (Clocking and test).

Clocks and modes
----------------

``core_clk`` runs at 1.0 GHz and ``scan_clk`` at 200 MHz. The two clocks are
asynchronous and meet only in the block's test clock mux, so the top needs no
paths between them through the block. ``test_mode`` and ``scan_en`` must be
held low whenever ``core_clk`` runs in functional operation.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Flops clocked by
     - Constraints in the views
   * - Functional
     - 0
     - 0
     - ``core_clk``
     - ``sdc/dcu_func.sdc``
   * - Shift
     - 1
     - 1
     - ``scan_clk``, group g delayed by g stagger steps
     - ``sdc/dcu_shift.sdc``
   * - Capture
     - 1
     - 0
     - ``scan_clk``, undelayed
     - ``sdc/dcu_capture.sdc``

The constraints in the views are written from the mode files in
``flow/sdc`` by OpenSTA's ``write_sdc``. They are self-contained, with every
object and figure resolved, and name the database that they were written
from.

Reset
-----

``core_rst_n`` may be asserted asynchronously, and the block releases it
through its own synchronizer. The ready outputs and the ``inv_valid`` and
``cp_rsp_valid`` outputs fall as soon as the pin falls, without a clock edge,
so no transfer completes at an edge while it is low. It must be asserted
together with the reset of the 16 clusters' descriptor caches and their
invalidation logic, because a reset of the unit alone loses the directory
while the caches keep their lines (interface specification, Reset). After the
release the unit clears its sharer sets in 256 cycles, and its ready outputs
stay low until then. In test mode the pin drives the synchronizer's outputs
directly.

Test
----

The tester drives ``test_mode``, ``scan_en``, ``scan_clk`` and the 16
``scan_in`` pins, and reads the 16 ``scan_out`` pins, through the top. The
protocol of the interface specification (Test) must hold at the block's pins,
not only at the tester. Its timing rules are these:

* ``scan_clk`` runs with a 5 ns period and a 50% duty cycle.
* ``scan_clk`` is held low for two full periods (10 ns) before and after each
  capture pulse.
* ``scan_en`` changes only while ``scan_clk`` is held low, no earlier than
  3.0 ns after the last falling edge of ``scan_clk`` and no later than 4.0 ns
  before the next rising edge, which leaves a window of 3.0 ns.

The interface specification gives the reasons for both limits. The top's
routing of ``scan_clk`` and ``scan_en`` must keep their skew well inside the
window. As an example, one capture runs as follows, counting from the rise of
the last shift pulse:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0
     - last shift pulse rises
   * - 2.5
     - it falls
   * - 5.5 to 8.5
     - ``scan_en`` falls
   * - 12.5 to 15.0
     - capture pulse
   * - 18.0 to 21.0
     - ``scan_en`` rises
   * - 25.0
     - first shift pulse of the unload rises

``make scan-sim`` applies both ends of the window, 3.0 ns after the fall and
4.0 ns before the rise, with the stagger cells at their SS and at their FF
delay. On run 17's final netlist every one of the 16 chains passed in all
four cases. Of the 22,310 captured bits, 1,920 are unknown in the simulation
and are not compared. In run 11 the unknown bits were also 1,920, all from
SRAM read data. The simulation does not name the flops behind the run 17
count.

Every port reaches the logic through a buffer in run 17 (sign-off's port
buffer item). The block's tightest hold path at FF runs from
``g_bank[3].u_bank.update_lookup[5]`` to ``scan_retime_15`` and meets hold by
5.6 ps in func and capture, so every path from a scan port meets it by at
least that; in shift the tightest meets it by 10.9 ps. Every port is timed
with its input changing at the block's clock mean at the earliest (a minimum
input delay of 0), so the top's own delay to these pins adds to their hold
margin.

In shift, group g is clocked from ``scan_clk`` delayed by g stagger steps.
In run 17 the steps are 479.1, 492.0 and 501.4 ps at TT where the delay line
enters the group muxes, and group 3 lags group 0 there by 2,292.3 ps at SS
(``make final-checks``, extracted parasitics). The group trees differ in
delay, so the steps at the flops differ from those of the delay line. The
mean shift clock at the four groups' flops arrives 329, 589, 1,052 and
1,480 ps after the ``scan_clk`` edge at TT (table below), steps of 260, 463
and 428 ps, and groups 0 and 1 are only 260 ps apart at their flops. At SS
the mean group 3 flop sees its clock 2,188 ps after the edge, inside the
2.5 ns high phase. The latest group 3 flop was read only in run 11
(2,231 ps at SS), since no check of later runs reports it. The table's mux
column is read at the mux outputs by the shift timing session and gives
smaller steps (410 to 417 ps at TT) than the delay line reading. The two
readings have not been reconciled.

Each chain of groups 1 to 3 starts with a lockup latch and ends with a
retiming flop, both on the undelayed clock. The chains are written with the
views in the form that test tools read: the SCANCHAINS section of
``dcu_scan.def`` with the netlist ``dcu.v``. ``make scan-sim`` traces every
chain of that DEF through the netlist and holds it to the flow's chain file.
The table below is generated by ``make chain-doc`` from the views.

.. include:: scan_chains.rst

Power
-----

The block has one supply, VDD, and its ground, VSS, both brought up to the M9
straps. The top feeds them from one bump array of 50 um pitch in which VDD
and VSS alternate along both rows and columns, so that any two bumps stand at
least 50 um apart and the bumps of one rail 70.7 um apart on the diagonals.
The IR drop is computed with the array centred on the die, a VDD bump at each
corner site and every 16 um pad inside the die. Measured from the block's
lower-left corner, the bump centres are:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres
     - Bumps
     - Feed points
   * - VDD
     - (27.22, 16.64), (127.22, 16.64), (77.22, 66.64), (27.22, 116.64), (127.22, 116.64), (77.22, 166.64), (27.22, 216.64), (127.22, 216.64) um
     - 8
     - 63, three on each of the two or three straps under each pad
   * - VSS
     - (77.22, 16.64), (27.22, 66.64), (127.22, 66.64), (77.22, 116.64), (27.22, 166.64), (127.22, 166.64), (77.22, 216.64) um
     - 7
     - 54, three on each of the two or three straps under each pad

A pad is 16 um wide, and each bump feeds the straps of its net under the pad at
three points 6 um apart. ``flow/power_sources.py`` prints these points for
sign-off (``--sites`` prints the centres). The top must place the block so
that its array has a VDD site at (27.22, 16.64) um from the block's lower-left
corner, that is with the block's corner at 22.78 um and 33.36 um past a VDD
site in x and y, or give the actual bump positions so that the drop can be
computed again.

The IR limit of the block is its own static drop per rail, 3% of the supply
at 1.25 times the functional peak, given in the specification (Power grid and
IR drop). Sign-off checks the equivalent 2.4% at the peak, at TT (0.70 V),
with ideal supplies at the feed points. Sign-off ran both power cases on run
17's final database:

.. list-table::
   :header-rows: 1

   * - Case
     - Activity
     - Power
     - VDD drop
     - VSS rise
   * - Functional
     - ``test=workload`` from 3,460 to 4,460 ns, the 1,000-cycle window of the heap-rewrite burst with 99.6 snoop lookups and 100 invalidations per 100 cycles. Each SRAM draws its Liberty power plus 4 mW.
     - 94.25 mW, of which 82.05 mW in the SRAMs
     - 1.263%, 8.8 mV
     - 1.349%, 9.4 mV
   * - Functional at 1.25 times
     - the same, scaled
     - 117.8 mW
     - 1.579%, 11.1 mV
     - 1.686%, 11.8 mV
   * - Shift
     - ``test=shift`` from 4,783.5 to 6,283.5 ns, 300 shift pulses at 5 ns. The SRAMs are disabled and draw their Liberty power at that activity (8.02 mW).
     - 27.07 mW
     - 0.487%, 3.4 mV
     - 0.493%, 3.5 mV

Static drop is linear in the load current, so the 1.25 times row is the
functional row scaled. The worst VDD drop in the functional case sits at a
delay buffer of the clock entry (``delaybuf_5_core_clk``, at 34.2, 176.3 um)
and the worst VSS rise at an SRAM clock buffer (``sram_clock_buffer_8``, at
34.2, 230.6 um), both on the west side between bump columns. In shift both
sit near (34, 38) um, south of the first VSS bump row's gap.

Of the block's 3%, run 17 uses 1.686% on VSS and 1.579% on VDD at 1.25 times
the burst. Everything between the chip's supply and the bumps (package,
bumps and any redistribution above M9) is outside this figure and must fit
in the chip's own allowance, which the specification does not give. A cell
sees the VDD drop plus the VSS rise at its own place, at most 3.3% at 1.25
times the burst if both worst points fell on one cell, which they do not.
Each block draws about 135 mA in the burst (168 mA at 1.25 times), about
21 mA for each of the 8 VDD bumps on average.

``make ir-report`` prints these figures from sign-off's output folders of the
two power cases (``IR_FUNC`` and ``IR_SHIFT``, by default
``build/signoff/dcu-func`` and ``build/signoff/dcu-shift``). It fails unless
every chain cell toggles on at least 99% of its clock pulses in the shift
case, which is the specification's shift case. In run 17 every one of the
11,167 chain cells toggled on each pulse (1.000 on average and at the
lowest), and the report passed both cases. ``make ir-report-bad`` shows it
failing on broken copies of those folders.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``
(``FINAL_ODB`` and ``VIEWS`` name others) and checks them against each other
and against the sessions that wrote them. Each timing model is written in an
OpenROAD session of its own with one mode and one corner loaded, because with
several corners loaded the fast model gets the slow clock-to-output. The
status below is that of run 17's final database, on which the check passes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - Files
     - Status (run 17, final database)
   * - GDS
     - ``dcu.gds``
     - Copied from the final database's stream. Check passes: 211 structures, with ``dcu`` the only top cell.
   * - LEF abstract
     - ``dcu.lef``
     - Check passes: 154.44 x 233.28 um, 384 signal pins, none off its edge, obstructions on M1 to M7 only, VDD and VSS on M8 and M9.
   * - Timing models
     - ``dcu_MODE_CORNER.lib`` for the modes ``func``, ``shift`` and ``capture`` and the corners ``slow``, ``typical`` and ``fast``
     - Check passes: every clock-to-output arc lies within 3% (at least 5 ps) of the arrival that the model's own session measured, on 130 outputs in func and capture and 70 in shift. The latest output of each model lies 1.1% to 1.4% above its session, for example ``cp_req_ready`` in func at SS at 818.8 ps against 809.2 ps.
   * - Netlists
     - ``dcu.v``, ``dcu_pg.v`` (with supplies)
     - The scan simulation passes on ``dcu.v``. No net of run 17's final database shares its name with an instance, so the views rename none. Where one does, which Verilog does not allow, the views add ``_net`` to the net's name in the netlists and the SPEF alike.
   * - SPEF
     - ``dcu_slow.spef``, ``dcu_typical.spef``, ``dcu_fast.spef``
     - Check passes: 62,752 nets, 384 ports. The kit has one set of extraction rules, so the three files are one OpenRCX extraction.
   * - Constraints
     - ``sdc/dcu_func.sdc``, ``sdc/dcu_shift.sdc``, ``sdc/dcu_capture.sdc``
     - Check passes: self-contained, every object in the netlist, each mode's case analysis present.
   * - Scan chains
     - ``dcu_scan.def``, ``dcu_scan_chains.json``, ``dcu_scan_chains.csv``, ``dcu_scan_chains.rst``
     - Check passes: the DEF's 16 chains match the chain file. The scan simulation traces them through the netlist without a difference and passes every chain.

The models carry no OCV derate, so the top applies its own. Their headers say
what they rest on. Three points need care:

* The shift models have no arcs for the outputs that only the delayed groups
  launch in that mode (60 in run 17, from ``scan_clk_g1`` and
  ``scan_clk_g3``), since a model arc starts at a clock
  pin. Those outputs carry no test data in shift.
* In shift the constraints hold ``scan_en`` through what it drives, the
  stagger select at 1 and the SRAM chip enables at 0, and not on its port.
  With the port held at 1, OpenSTA would take the clock gates' conditional
  arc, which passes only the falling clock edge, and the registers behind
  clock gates would see no rising shift clock. ``scan_en`` is bounded by a
  4.0 ns maximum delay to every SE pin, and its hold is cut (specification,
  Timing exceptions).
* The capture models' ``scan_en`` arcs end at the SRAM chip enables among
  other pins (12 SRAM pins on port paths), so they rest on the SRAM view.

Estimates
---------

These figures rest on estimates, not on measured or characterized data:

* SRAM timing. The macros have only a typical view, and every corner uses it
  with a 10% derate (specification, Timing budgets). Every SRAM arc in sign-off's
  timing, and the capture models' ``scan_en`` arcs, are estimates.
* Parasitics at SS and FF. The kit has one set of extraction rules, so the
  slow and fast timing of run 17 use the same extracted parasitics as TT.
* SRAM power. The kit's model gives the SRAMs' Liberty power, and the
  functional case adds the specification's 4 mW to every SRAM, so the
  functional power and drop are estimates.
* Activity. Sign-off simulates the final netlist without cell delays, so
  glitch power is left out.
* IR drop. It is static, at TT, with ideal supplies at the feed points.
  Dynamic drop and the package are not analysed.
