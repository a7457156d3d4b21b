Clarkston-DCU design review
===========================

The plan was reviewed against the requirements before design work, by reading
concrete cases through it, and a second set of cases came from a later reading
of the plan. Every finding below held for the plan. The fix is now part of the
specification, and the last column names what covers it. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fence collects the poisoned fills while a snoop that will poison a fill still waits behind a stalled output, and completes before that fill's poison invalidation leaves.
     - high
     - The fence first waits until all earlier snoops and fills have finished their lookups, then collects the poisoned fills.
     - bench run ``test=directed`` (the exact sequence), message model
   * - R2
     - A registered ``inv_ready`` either loses an invalidation or halves the rate. ``cp_rsp_ready`` likewise.
     - high
     - ``inv_ready`` drives the output register's load enable, fed by a two-entry buffer. The command channel has one response outstanding, so its register alone serves.
     - ``test=random`` and ``test=burst`` (random ``inv_ready``), ``test=workload``
   * - R3
     - A fixed write-back slot lets fills push the snoop stream back for good, and a stride of four lines lands on one bank.
     - medium
     - One-row write-back buffer per macro, written in the first cycle without a read. XOR bank hash.
     - ``test=workload`` (fills beside the burst), stride-four stream in ``test=directed``, pipeline model
   * - R4
     - At the peak, back- and poison invalidations never win the output.
     - medium
     - Round-robin over the banks and the tracker gives them one output in five or better.
     - poisoned fills inside a burst in ``test=burst``
   * - R5
     - ``scan_en`` switches the group muxes while a delayed clock is high, which gives a group an extra or short edge.
     - high
     - ``scan_clk`` is held low a full period around capture, and ``scan_en`` changes only in that time, after the slowest delayed copy has fallen.
     - ``test=shift`` follows the protocol; ``make scan-sim`` moves ``scan_en`` at both ends of the window on the final netlist
   * - R6
     - In shift, the unconditioned D check of ``SDFH`` asks for up to 2.3 ns of hold between groups.
     - high
     - False path to the scan flops' D pins in shift, with SI, SE, clock-gate and SRAM checks still timed.
     - sign-off timing in ``shift``, hold-buffer area check
   * - R7
     - A reset of the unit alone loses sharers and miscounts acknowledges.
     - high
     - ``core_rst_n`` resets the whole ``core_clk`` domain, clusters included, and a reset of the unit alone is not supported. Acknowledges during reset and the sweep are dropped without error.
     - ``test=reset``
   * - R8
     - A count at 254 with two invalidations arbitrated back to back wraps to zero, and a fence completes early.
     - medium
     - The count rises when the invalidation enters the output register, and the load is held at 255.
     - ``test=overflow``
   * - R9
     - Disabling a window hides writes to lines that clusters still hold.
     - medium
     - The specification states that the driver flushes a range before removing it. Window writes take effect exactly for later snoops.
     - message model shows the stale read when the rule is broken; window writes in ``test=directed`` and ``test=random``
   * - R10
     - The 56% is not the figure that sign-off reports as ``utilisation_pct``.
     - high
     - Utilization is defined as cell area over the core less the macros; the floorplan script computes it and the README gives both figures.
     - floorplan check in CI
   * - R11
     - Six macros and three 14 um channels do not fit a 140 um core, and the band is over-full.
     - high
     - The width is derived as six macros, three channels and margins, the height from utilization.
     - floorplan check, row densities at placement
   * - R12
     - Staggered scan port registers spread past sign-off's port window.
     - medium
     - Scan ports are timed against the undelayed ``scan_clk``, each chain of groups 1 to 3 starts with a lockup latch on it, and ``scan_out`` is retimed or listed as an offset.
     - sign-off timing in ``shift``, scan simulation
   * - R13
     - Whole-unit stagger groups miss a quarter of the flops by up to 36%.
     - medium
     - Groups are assigned by register bank, and window and tracker entries can move between groups.
     - scan-definition script's group counts
   * - S1
     - A poisoned fill's invalidation leaves after the fence has taken its counts, so a quick acknowledge completes the fence while the cluster still holds the old line.
     - high
     - The fence takes the counts only after every poisoned entry it collected has loaded its invalidation into the output register.
     - ``test=directed`` (the case as given), pipeline model
   * - S2
     - An invalidation waiting in the output buffer is not yet counted when the fence takes its counts.
     - high
     - The fence's first phase waits until the output buffer is empty, so every earlier invalidation is in the output register and counted.
     - ``test=directed`` (the case as given), pipeline model
   * - S3
     - A fill waiting in a skid buffer is invisible to snoops and is never poisoned.
     - high
     - The fill port has no skid buffer. ``fill_ready`` is high only with a free entry, and the handshake writes the entry directly.
     - ``test=directed``, message model
   * - S4
     - ``scan_en`` raised while group 3's delayed copy is still high gives that group an extra edge after capture.
     - medium
     - ``scan_en`` may change only after the slowest delayed copy has fallen (2.5 ns after ``scan_clk`` falls) and at least 1.0 ns before the next rising edge.
     - protocol in the interface specification; ``make scan-sim`` on the final netlist at both limits, with the SS and FF stagger
   * - B1
     - Found by the testbench after the RTL landed. A snoop of L leaves its input buffer and waits in the bank queue. A fill of L is accepted next, so the snoop did not poison it, and the bank runs the fill's lookup first. The snoop's lookup then clears the fill's sharer bit, and a later write of L reaches no one.
     - high
     - A bank starts a fill's lookup only after every snoop of the same set that was queued when the fill reached the bank.
     - bench run ``test=overtaking``, ``test=random``

Clocking and test, second review
--------------------------------

The clocking and test sections were changed for closure (group clocks in
shift, taps for the lockup latches, the tree steps), so they were reviewed
again against the requirements alone, with ordinary shift and capture, the
mode changes, the ``scan_en`` window and the budgets at SS and FF worked
through. The last column names what covers each row; run 11 is the routed
run that sign-off judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In shift the lockup latch of a group 3 chain opens 2.5 ns after its rising edge, while the group 3 head captures up to 2.4 ns after it at SS. With 5% OCV on about 3.2 ns of clock path the hold margin of the latch-to-head path can fall below zero.
     - high
     - The stagger stays at seven cells a step, the fewest that keep 0.45 ns at TT, with group 3 at 2,284 ps at SS once routed. Sign-off times the lockup-to-head paths in shift with OCV, and run 11 met hold in shift at SS and FF.
     - sign-off ``hold/shift`` at SS and FF on run 11
   * - T2
     - The tree steps said that the lockup latches and retiming flops are fed from their own group's tree, but they run on the undelayed clock.
     - low
     - The specification now feeds them from taps of the group 0 tree (Clock tree, step 4).
     - clock report taps line on run 11
   * - T3
     - A group 0 chain head at the earliest flop and a tail at the latest can lie the group's whole skew from the mean, against 50 ps of port skew in func.
     - medium
     - The tail is the flop closest to 15 ps after the chain's mean and a group 0 head the flop closest to 15 ps before it. Run 11 still missed func port skew on five retiming flops (61.5 ps at SS), whose taps sit ahead of their tails.
     - sign-off ``port_skew/func`` on run 11 (open in the pending list)
   * - T4
     - The tap advances (20 ps for lockups, 10 ps for retiming flops) come on top of the tree's own spread at the port check.
     - low
     - The taps stay inside the 50 ps of port skew with the group means within 10 ps at FF; the clock report prints the tap furthest from the group 0 mean.
     - ``make clock-report`` and sign-off ``port_skew`` on run 11
   * - T5
     - Checked and held: ordinary shift through a chain, including the retiming flop (a ``DFFHQNx1`` on the undelayed clock) and the inverted chains.
     - none
     - None needed.
     - ``make scan-sim``
   * - T6
     - The port budgets gave only the late figure.
     - low
     - Every port budget has an early figure of 0 against the same clock mean (Timing budgets).
     - sign-off ``port`` items
   * - T7
     - Checked and held: capture with every group on the undelayed clock, and paths between groups against the spread of the group means.
     - none
     - None needed.
     - sign-off ``capture`` and ``func`` hold on run 11
   * - T8
     - ``scan_en`` allowed to change 2.5 ns after ``scan_clk`` falls left about 50 ps at SS before the group 3 mux switched, and none with group 3 at the 2.4 ns limit.
     - medium
     - The window opens 3.0 ns after the last falling edge.
     - ``test=shift`` and ``make scan-sim`` at the new window ends
   * - T9
     - The constraints give ``scan_en`` 1.0 ns after an edge, so in capture it has 4.0 ns to reach every SE pin, while the protocol let it change up to 1.0 ns before the next edge.
     - medium
     - The window closes 4.0 ns before the next rising edge, and ``scan_clk`` is held low for two periods around each capture pulse so that the window stays open.
     - ``test=shift`` and ``make scan-sim`` at the new window ends; sign-off ``capture`` setup
   * - T10
     - The stagger argument rests on the 2.5 ns high phase, but the duty cycle of ``scan_clk`` was not stated.
     - low
     - The protocol states a 50% duty cycle.
     - interface specification, test protocol
   * - T11
     - No rule said what ``core_rst_n`` may do in the test modes.
     - low
     - The protocol holds ``core_rst_n`` still while ``scan_clk`` pulses.
     - interface specification, test protocol
   * - T12
     - A register could be reached by ``scan_clk`` and a group clock at once.
     - low
     - Checked on run 8's database with sign-off's clocks item: no register sees two clocks.
     - sign-off ``clocks`` in shift on run 11
   * - T13
     - The group clocks exist only in the shift constraints, so the flow repairs shift timing without them.
     - low
     - The flow's constraints time the test paths on ``scan_clk`` with ``scan_en`` free, and shift is judged by sign-off with the group clocks.
     - sign-off ``shift`` on run 11
   * - T14
     - The false paths are chosen by cell type, and one comment gave 1.5 ns where the group spread is 2.3 ns at SS.
     - low
     - The cell types are exactly the sets that each proof covers (every ``SDFH``, ``ICG`` and SRAM instance). The comment now gives the SS figure.
     - sign-off ``exceptions``
   * - T15
     - The hold cost of skew in the Clock tree section left out OCV.
     - low
     - Noted there: with 5% OCV the cost grows with the common clock path, so the targets are set at SS and FF both.
     - ``make clock-report`` at SS and FF
   * - T16
     - The chains are restitched before the drivers are upsized and the groups balanced, so the leaf order uses early arrivals that change afterwards.
     - low
     - Kept. Upsizing and balancing move a whole leaf or group together, so the order inside a chain holds; hold repair covers what is left.
     - hold after repair on run 11

