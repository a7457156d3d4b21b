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
