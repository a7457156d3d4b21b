Clarkston-DCU specification
===========================

Clarkston-DCU is the descriptor-cache coherence directory of the GPU. The GPU
has eight of these units, and each serves 16 shader clusters whose descriptor
caches hold 256 lines of 64 bytes. Drivers rewrite descriptor heaps while work
is in flight, so the unit watches the memory fabric's writes and invalidates
exactly the clusters that hold a written line. It is one flat block, ``dcu``,
built in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

The behaviour at the ports, the register map, the command packets, the test
protocol and the outcome of every case where requests meet on one line or one
resource are in the interface specification (Clarkston-DCU interface). This
document gives the structure behind them, the sizes and margins, the clocking,
the floorplan and the power grid.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``TRACKER_ENTRIES``
     - 24
     - In ``dcu_pkg``. Any value from 24 to 48 is supported. The tracker bounds the fill rate at ``TRACKER_ENTRIES / 64`` per cycle, and the rates reached beside snoop traffic are under Verification.
   * - Line address
     - 42 bits
     - tag ``[41:10]``, set ``[9:2]``, bank ``[1:0]^[3:2]^[5:4]^[7:6]``
   * - Windows
     - 16
     - base, limit and enable, inclusive bounds
   * - Directory
     - 4 banks x 256 sets x 8 ways
     - 8,192 ways, twice the 4,096 lines that the 16 caches can hold
   * - Fill window
     - 64 cycles
     - a tracker entry is busy for at least this long
   * - Outstanding count
     - 8 bits per cluster
     - an invalidation that would take a count past 255 waits
   * - Snoop latency
     - 8 cycles
     - handshake to ``inv_valid``, without contention, which is the limit
   * - Stagger groups
     - 4
     - 0.5 ns apart at the typical corner in shift
   * - Scan chains
     - 16
     - four per stagger group

Units
-----

Every unit is one module in one file. The SRAMs, clock gates, clock muxes,
delay cells and the reset synchronizer sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Job
     - Stagger group
   * - ``dcu_snoop_in``
     - One snoop channel: two-entry input buffer whose head is a fixed register, registered ready.
     - 0
   * - ``dcu_window``
     - The 16 windows, matching of both buffer heads into the match registers, dispatch from them into the bank queues.
     - 0
   * - ``dcu_tracker``
     - Fills in flight: a circular buffer of ``TRACKER_ENTRIES`` entries, the fill-lookup queue, poison compare of both snoops and of the granted back-invalidation, retirement.
     - 1
   * - ``dcu_bank`` (x4)
     - Snoop queue, scheduler, set hazard, three macros, tag compare, sharer update, victim choice, write-back buffers, result queue, reset sweep.
     - 2 (banks 0, 1), 3 (banks 2, 3)
   * - ``dcu_inv_out``
     - Round-robin over the four banks and the tracker, two-entry buffer, output register.
     - 3
   * - ``dcu_ack``
     - Acknowledge registers, outstanding counts, sticky error.
     - 1
   * - ``dcu_fence``
     - Fence phases and owed counts.
     - 0
   * - ``dcu_cp``
     - Command channel, register reads and writes, ordering of window writes.
     - 0
   * - ``dcu_clock``
     - Test clock mux, stagger delay lines, four group clocks.
     - (clock)
   * - ``dcu_sram``, ``dcu_icg``, ``dcu_sync``
     - Wrappers of ``fakeram_256x128``, ``ICGx2_ASAP7_75t_L`` and the reset synchronizer.
     -

The groups are assigned by register bank. Each bank's snoop queue, fill
holding register and result FIFO sit in the band and run on a band group
(group 1 for banks 0 and 1, group 0 for banks 2 and 3), and tracker entries
past the 28th move to groups 0, 2 and 3. At 24 entries the placed design has
2,719, 2,756, 2,692 and 2,888 flops in groups 0 to 3, within 4.5% of the mean
(placement run 5). At 32 and 48 entries the split was worked out from the flop counts of
the units (about 53 gated flops an entry) to stay within 10%, but neither size
has been placed with it.

Snoop pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Work
     - Place
   * - 0
     - Handshake, the address enters the channel's input buffer.
     - band, south side
   * - 1
     - Window match of both heads, address and hit bit into the channel's match register.
     - band
   * - 2
     - Poison compare with every tracker entry, push into the bank queue.
     - band
   * - 3
     - Bank scheduler, macro address and enable captured at the end of the cycle.
     - band, bank channels
   * - 4
     - Macro read, the three 128-bit rows registered beside their macros.
     - bank channels
   * - 5
     - Tag compare in the tag channels, zero test of the sharer vectors, victim way.
     - bank channels
   * - 6
     - New rows into the write-back buffers, result into the bank's result queue.
     - sharer channel
   * - 7
     - Output arbitration, output register loaded.
     - band, north side
   * - 8
     - ``inv_valid`` high at the port.
     - north edge

The match register holds the window match result for one cycle, so that the
bank queue slots and the tracker entries, whose clock gates open a little
before their registers' clock, are enabled from registered state. In run 8
the unregistered match took about 830 ps at SS to those gate enables, which
clocked 140 to 170 ps ahead of the head registers.
The register costs one cycle of latency and no throughput, because it loads
whenever it is empty or being emptied.

A head moves into its match register when the register is empty or leaves
in the same cycle, unless the command channel blocks matching for a window
write. A snoop is compared with the tracker exactly once, in the cycle it
leaves the match register. A snoop that misses every window leaves it without
a push. A hit leaves only if its bank queue has room, so back-pressure reaches
the port through the match register and the input buffer, whose ready is
registered and counts the entry that may arrive in the cycle it falls.

The bank sections below count cycles as a fill does, whose lookup starts in
cycle 2 after its handshake. A snoop's lookup starts one cycle later, in
cycle 3 of the table above.

Directory banks
---------------

Each bank holds 256 sets of 8 ways in three ``fakeram_256x128`` macros. Tag
macro 0 holds the 32-bit tags of ways 0 to 3, tag macro 1 those of ways 4 to 7,
and the sharer macro the 16-bit sharer vectors of all 8 ways. A way whose sharer
vector is zero is free, whatever its tag. A lookup hits a way whose tag matches
and whose sharer vector is not zero.

The macros have no write mask and one port, so every update is a
read-modify-write of a whole row. A lookup's new row enters the macro's
one-row write-back buffer at the end of cycle 5. The buffer is written in the
first cycle in which the bank starts no read. When the next write-back for the
same macro arrives while the buffer is full, the buffered row is written in
that cycle and the scheduler starts no read. The scheduler knows this one cycle
ahead, from registered state. A lookup whose set matches a buffered row, or a
lookup still in cycles 3 to 5, waits until that row is written. There is no
bypass from the buffers.

The scheduler takes either its snoop-queue head or the fill in its holding
register, alternating when both can start, and starts a lookup only when the
bank's four-entry result queue is sure to have room for its result. A fill
waits until every snoop of its set that was queued when the fill reached the
bank has started. Those snoops left their match registers before the fill could
be poisoned by them, so without that rule a snoop's lookup could clear the
sharer bit of a younger fill and the line would be lost from the directory.
The round-robin victim pointer of each bank resets to way 0.

In the heap-rewrite burst each bank sees a snoop every fourth cycle and a fill
every eighth. Its sharer macro then reads 0.375 rows and writes 0.375 rows per
cycle, so the port is busy about 75% of the time.

After reset each bank writes zero into its 256 sharer rows, one per cycle. The
tag rows are left as they are. No port is ready until all four banks have
finished.

Tracker and fills
-----------------

The tracker is a circular buffer. A fill handshake writes the tail entry
directly, so the entry is the fill port's input register and a fill never
waits where a snoop cannot see it. ``fill_ready`` is a flop, gated by the port
copy of the reset, and is high only when an entry is free, the fill-lookup
queue has room and intake is open. Each entry records its address, its
cluster and a 7-bit time stamp from a free-running counter. The accepted fill is also queued (four deep) for its bank's lookup,
and the bank reports the entry's index when the new rows are in the
write-back buffers.

The head entry retires when it is at least 64 cycles old and its lookup is
done. A poisoned head retires when the output stage takes its poison
invalidation. Since every entry lives 64 cycles, entries retire in the order
they were taken, and 24 entries give at most 0.375 fills per cycle. Retiring
only after the lookup keeps every fill visible to snoops until the directory
records it.

A snoop that leaves its match register in the cycle in which a fill's entry
retires does not poison it. The fill's lookup is done by then, so the snoop's
own lookup finds the cluster in the directory and invalidates it.

Poison is set by three compare ports: the two snoops leaving their match
registers, and the back-invalidation that wins the output in cycle 6. The
back-invalidation's handshake comes later than its compare, so a fill whose
data could arrive after the back-invalidation is always caught.

Output stage and acknowledges
-----------------------------

The output stage takes one request per cycle, round-robin over the four bank
result queues and the tracker's poison request, while its two-entry buffer has
room by registered state. The winner goes straight into the output register
when the buffer is empty and the register is empty or being taken, otherwise
into the buffer. ``inv_ready`` drives the register's load enable directly, so
one invalidation leaves per cycle even though the arbiter never sees
``inv_ready`` in the same cycle. Round-robin over five requesters gives a
waiting back- or poison invalidation one output in five or better.

The outstanding counts rise when an invalidation enters the output register,
so the count already covers the one in the register. The load is held while
its mask includes a cluster at 255. An ``inv_ack`` pulse is registered before
use.

Fences
------

A fence holds snoop and fill intake from the cycle after its handshake, and
goes through five phases:

A. Wait until the pipeline is empty: both input buffers and match registers, every bank queue,
   scheduler, pipeline and result queue, the fill-lookup queue, every tracker
   lookup, and the output buffer. Intake reopens.
B. Take the set P of poisoned tracker entries.
C. Wait until every entry of P has loaded its poison invalidation into the
   output register.
D. Take each cluster's outstanding count as its owed count.
E. Count each cluster's owed count down on its acknowledges, and respond when
   every owed count is zero.

Two same-cycle cases are settled as follows. The set P is taken in the last
cycle of phase A, and includes an entry whose poison invalidation is granted
in that cycle; an entry whose invalidation enters the output register in that
cycle leaves P at once, since the counts already include it. The owed counts
of phase D leave out an acknowledge counted in the same cycle, because the
count they copy still includes its invalidation.

Phase C before D makes sure that the owed counts include poison invalidations
that leave after the fence started, and phase A waiting for the output buffer
makes sure that every earlier invalidation is counted. Acknowledges are in
order, so the first owed acknowledges of a cluster after phase D belong to
invalidations counted before it.

Command channel
---------------

The channel takes one packet at a time and answers each with one response.
A window write waits until the snoops that were in the input buffers when the
packet arrived have been matched, then writes the window and blocks matching
for that one cycle, so that it takes effect exactly for the snoops accepted
after the packet.

Reset and clock domains
-----------------------

The reset synchronizer (``dcu_sync``) is three flops with asynchronous reset
on group 0's clock. The second stage gives the internal reset, and every other
flop with a reset takes it synchronously, because the ASAP7 scan flops have no
asynchronous reset. The third stage gives the port copy of the reset, which is
ANDed into the six handshake outputs so that they fall as soon as
``core_rst_n`` falls (interface specification, Reset). It is a stage of its
own so that it does not hang on the buffer tree of the register resets, and
it releases one edge after the internal reset, while every ready flop is still
low. In test mode the pin drives the internal reset and the port copy
directly. The only other clock, ``scan_clk``, clocks the flops in test mode
alone, so there is no functional crossing between the two clocks.

Clocking and test
-----------------

``core_clk`` and ``scan_clk`` meet in the test clock mux (an AO22 cell) selected
by ``test_mode``. The mux output feeds the group 0 root buffer and three group
muxes, one for each of groups 1 to 3. A group mux is a second AO22 that
selects, in shift only (``test_mode`` and ``scan_en``), a copy of ``scan_clk``
delayed by g steps, and the undelayed clock otherwise. All of these cells sit
as one locked block inside the east edge, between the ``scan_clk`` and
``core_clk`` pins, so the four group trees start from one point.

The delay line is a chain of ``HB4xp67_ASAP7_75t_R`` cells marked dont_touch.
The last cell of each step branches off the line and drives only its group
mux, and the line carries one cell fewer ahead of the first branch, so group g
lags group 0 by exactly g times ``DELAY_CELLS_PER_STEP`` cells. With the cells
abutted, one cell with its wire is about 71 ps at TT, 111 ps at SS and 50 ps
at FF, so seven cells a step give about 0.50 ns at TT, and group 3 lags by
about 2.33 ns at SS, inside the 2.5 ns high phase of the undelayed clock. In
run 8 the muxes sat in the middle of their groups, the last cell of group 3
drove a 25 fF wire, and the routed steps came out at 535 to 649 ps. ``make
stagger`` measures the lag of each group where its delay line enters its
group mux, against ``scan_clk`` at the test clock mux, at the three corners,
and fails outside 0.45 to 0.55 ns a step at TT or past 2.4 ns for group 3 at
SS.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind ``dcu_icg``, with the test
enable on ``scan_en``. They gate the window and tracker entry fields, the
bank's read and write-back registers, and the queue entries.

The flops are swapped for ``SDFH`` scan flops after synthesis and stitched by
location after global placement into 16 chains, four per group, with lengths
inside a group within 5%. No chain leaves its group. The scan ports are timed
against the undelayed ``scan_clk``, so each chain of groups 1 to 3 starts with
a ``DLLx1`` lockup latch on the undelayed clock and ends in a retiming flop on
the undelayed clock. Every ``scan_out`` port has its own ``BUFx2_ASAP7_75t_L``
output buffer. Once the clock tree is built, each chain body is stitched again
in clock leaf order, as given under Clock tree. The SRAM chip enables are
forced low in shift. The test protocol and its reasons are in the interface
specification.

In shift the constraints give groups 1 to 3 clocks of their own,
``scan_clk_g1`` to ``scan_clk_g3``. Each is generated from ``scan_clk``,
divided by one, at its group mux output, and propagated, so its latency holds
the delay line. ``scan_clk`` itself then clocks only group 0, the lockup
latches and the retiming flops, and the scan ports, which talk only to those,
are timed against that undelayed mean. Each group's functional port registers
are held to their own group's mean. Without these clocks the scan ports were
timed against the mean over all four groups, 1.53 ns at SS, and run 8 showed
71 ``scan_out`` output hold misses down to -1.12 ns and 1.23 ns of port skew
in shift. In capture and functional mode there are no group clocks, every
group gets the undelayed clock, and the four trees are balanced against each
other.

In shift, the D-pin checks of the scan flops are cut by a false path, because
``scan_en`` holds every flop on SI and the SDFH view keeps a D check without a
condition that would otherwise ask for up to 2.3 ns of hold delay between
groups. The SI, SE, clock-gate and SRAM checks stay timed, except the hold of
SE, and the setup of SE is a maximum delay from the port (see Timing
exceptions). The shift constraints hold ``scan_en`` through what
it drives, the stagger select at 1 and the SRAM chip enables at 0, and not at
its port. Held at its port, SE would be 1 at every clock gate, OpenSTA would
take the condition of the ``ICG`` view's falling-edge arc as true and drop the
unconditional arc, and no register behind a gate would see a rising shift
clock. In capture the
stagger select is held low by case analysis on its net while ``scan_en`` stays
live, so the scan-enable paths are timed.

Clock tree
----------

Each group has its own tree from its root at the clock entry: the group 0
root buffer or the group mux. The tree step then works through these steps,
each in ``flow/scripts/cts_pre.tcl`` and ``flow/scripts/cts_post.tcl``:

#. The SRAM clock pins, the retiming flops and the lockup latches are taken off
   the group nets before the tree builder runs, so it sees only registers and
   clock gates.
#. The tree builder gives each group and each gated net a tree of
   ``BUFx12_ASAP7_75t_L`` buffers, with clustering from the buffer's load.
#. Each chain body is stitched again leaf by leaf, the latest leaf first, so
   every shift path runs from a flop to one clocked no later. Within a leaf
   the flops follow the shortest hop. The chain ends are port registers, so
   the tail is the flop closest to 15 ps after the chain's mean arrival at FF,
   and a group 0 chain, which takes ``scan_in`` straight into its head, starts
   with the flop closest to 15 ps before it.
#. Each SRAM, retiming flop and lockup latch gets its own clock buffer beside
   its clock pin. An SRAM's buffer is fed from a tap of its own group's tree.
   The retiming flops and lockup latches run on the undelayed clock, so their
   buffers are fed from taps of the group 0 tree. The tap chosen is the one
   whose estimated arrival at FF is the latest that still meets the advance:
   70 ps ahead of the bank registers that drive an SRAM, 10 ps ahead of the
   chain tail that a retiming flop captures, and 20 ps ahead of the group 0
   mean for a lockup latch.
#. Each tree driver whose clock pins see more than 50 ps of slew at SS with
   placement parasitics is upsized, up to ``BUFx24_ASAP7_75t_L`` or
   ``ICGx5_ASAP7_75t_L``, for the 60 ps limit at TT after routing. Where the
   largest driver is still over, its sinks lie far apart and the wire sets the
   slew, so the leaf is split in two halves along its longer side, each behind
   a ``BUFx12_ASAP7_75t_L`` at its centre.
#. The early groups get buffers at their roots, beside the group muxes. A root
   buffer drives a whole group, so what it adds differs between groups and
   between the corners, and can even be negative at SS, where it takes the
   group's load off the slow mux output. Each buffer is therefore tried as
   ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L`` and ``BUFx12_ASAP7_75t_L`` and
   kept in the size that brings the spread of the four means closest to the
   targets below, or taken out again.

The targets follow from hold. A path between two registers whose clocks are
d apart needs d plus the hold time and the 10 ps hold uncertainty of data
delay, so every picosecond of skew between neighbouring registers costs hold
buffers, and the hold buffers must stay under 8% of the cell area. With 5%
OCV the cost grows with the clock path that the two registers do not share,
so the targets hold at both SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure (``make clock-report``)
     - Target
   * - Spread of the four group means
     - 10 ps at FF, 20 ps at SS
   * - Registers of one group, SRAM, retiming and lockup taps aside
     - 120 ps from the earliest to the latest at SS
   * - Lockup latches and retiming flops against the group 0 mean
     - within 50 ps at every corner (the port skew limit)
   * - SRAM clock pins against their bank registers' mean
     - at least 50 ps ahead at FF
   * - Clock pin slew
     - 60 ps at TT after routing

Timing exceptions
-----------------

Each exception stands in the constraints with its reason. The false paths of
shift, inside ``scan_clk`` and its three group clocks, are proved from the
cells' functions with ``test_mode`` and ``scan_en`` both 1, as the test
protocol holds them through the shift, or checked by the scan simulation:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception (shift)
     - Proof
   * - To the D pins of the ``SDFH`` scan flops
     - An ``SDFH`` flop stores SI when SE is 1. SE is ``scan_en``, which is 1, so no value on D reaches the flop in this mode. The check would ask for up to 2.3 ns of hold between groups (review R6).
   * - To the ENA pins of the ``ICG`` clock gates
     - An ``ICG`` passes the clock when ENA or SE is 1. SE is ``scan_en``, so every gate passes the clock whatever ENA is, and ENA is not sampled.
   * - To the SRAM inputs other than ``clk`` and ``ce_in``
     - ``dcu_sram`` drives ``ce_in`` with ``ce & ~(test_mode & scan_en)``, which is 0, and the macro neither reads nor writes with ``ce_in`` low, so its address, write enable and data are not sampled. The bank queues that drive the addresses run on the band's groups, apart from the macros.
   * - Hold from ``scan_en``
     - ``scan_en`` changes only while ``scan_clk`` is held low, 3.0 ns or more after its last fall, which is later than the last edge of every delayed group (2.4 ns after the undelayed fall at SS). Against the port's 0 ns minimum the check would ask for up to 2.3 ns. The scan simulation switches ``scan_en`` at both ends of its window with the SS and FF stagger and passes. Its setup stays timed as a maximum delay of 4.0 ns from the port to every SE pin, the time that the window leaves before the next rising edge.

In capture the stagger select (the output of ``u_clock.u_shift_and``) is held at
0 by case analysis while ``scan_en`` stays live, which is what the test
protocol guarantees at every ``scan_clk`` edge. In functional mode
``core_rst_n`` is bounded to one period and has no removal check, because it
reaches only the reset pins of the three synchronizer flops, and through the
third of them the gates of the six handshake outputs. The flow's own
constraints time ``scan_en``, ``test_mode`` and ``scan_in`` on ``scan_clk`` only,
since they are held still while ``core_clk`` runs.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``core_clk``
     - 1.0 ns at SS with 5% OCV, 30 ps setup uncertainty; hold at FF with 10 ps
   * - ``scan_clk``
     - 5.0 ns, same uncertainties, modes shift and capture
   * - Snoop ports
     - 500 ps in and out
   * - Fill, invalidation and acknowledge ports
     - 450 ps in and out
   * - Command ports
     - 350 ps in and out
   * - Scan ports
     - 1.0 ns in and out against the undelayed ``scan_clk``
   * - Other ports and modes
     - 20% of the period
   * - Early figure of every port
     - 0 against the same clock mean
   * - Port driver and load
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - SRAM macros
     - typical view only, derated 10%; about 240 ps clock to output, 55 ps setup and hold
   * - SLVT cells
     - at most 28% of cells
   * - Hold buffers
     - under 8% of cell area
   * - Placed slack before the clock tree
     - within 5% of the period (-50 ps)

Every functional port is registered at the boundary. The six handshake
outputs pass one AND gate with the port copy of the reset after their flop.
The one path from a port into more than a flop's D pin is ``inv_ready`` into
the output register's load enable and the output buffer's pop, which the
550 ps left of the cycle covers.

The SRAM clock pins are driven from an early tap of their group's tree, at
least 50 ps ahead of the bank registers at FF (about 75 ps at SS). The macros'
55 ps hold is then met without buffers on their 137 inputs, and the read path
gains the same time. Each macro gets a clock buffer of its own beside its
clock pin, fed from the tap. Hung on the tree's nets directly, the long wires
to the macros slowed the group roots they hung on. The reference is the mean
FF arrival of the registers that drive the macro's inputs.

Hold margin and ECO
-------------------

Hold repair after the tree works with global route estimates of the wires,
so it keeps a margin for the change to the routed, extracted database. The
margin (``HOLD_SLACK_MARGIN``) is 20 ps. ``make hold-margin`` measures that
change at FF and proposes more: 30 ps in run 11 (-26.0 ps at the 1st
percentile of 26,619 endpoints) and 45 ps in runs 12 and 13 (-41.4 ps at the
1st percentile of 27,129 endpoints, against the routed database before the
ECO). The margin is held at 20 ps because most of that change falls on scan
enable pins with slack to spare, and the hold buffers already take 7.35% of
the cell area (run 14) against the 8% limit. The few endpoints that 20 ps
leaves short after routing are mended by the ECO below.

Setup, hold and port skew left after detailed routing are mended by a
scripted ECO stage on the routed database (``make eco``, which ``make final``
runs). It has two parts.

The threshold voltage ECO (``flow/scripts/eco.tcl``) reads parasitics
extracted in a session of its own, since the extraction drops the router's
patches, and reads the flow SDC only after them, so that the port budgets
count from the register that sign-off chooses on the extracted layout (the
one nearest the mean clock latency). It swaps threshold voltages: cells on
setup-failing paths (2 ps of margin) go to SLVT, hold buffers aside; a port
register more than 42 ps from the mean core_clk latency at SS or FF, taken
as sign-off takes it, gets the nearest buffer above it on its clock path one
step faster or slower, kept only where no port register ends further out;
and cells on hold-failing paths with 60 ps of setup to spare go one step
slower. R, L and SL cells share a footprint, so the routing stands.

The buffer ECO (``flow/scripts/eco_route.tcl``) mends what a swap cannot:
input ports without a buffer, slew over 288 ps, hold under 8 ps at FF with
setup to spare (a buffer before the endpoint, four free sites on each side),
and port registers that stay late behind a leaf that the tree step split
for slew, or behind a lockup latch or retiming tap buffer, whose buffer is
then fed from one level higher. Registers with less than 5 ps of setup at
SS get one or two buffers on their clock pin (useful skew), each kept only
if the register's setup improves, the paths that it launches keep 5 ps,
its hold keeps 8 ps and a port register stays within 42 ps of the mean. The router's
incremental mode stopped on run 12's database on a pin without an access
point, away from the edits, so every signal wire is cleared and the
detailed route runs in full on the global routes (74 minutes in run 13).
The threshold voltage ECO then runs once more on the new route.

In run 13 the first part took setup at SS from -51.7 ps to +2.1 ps and the
worst port register from 57.3 to 50.1 ps from the mean, with 212 swaps; the
second fed one split buffer (``clock_split_0_0``, above the four late
registers of ``u_cp``) from one level higher, and sign-off then read
+10.3 ps of setup at SS, +0.1 ps of hold at FF and 41.5 ps of port skew.
In run 16, on the RTL with the reset gate, the first part ended with every
cell on the failing paths (``fill_valid`` into the tracker's poison flops)
already SLVT, the second found nothing left to swap, and sign-off read
-30.3 ps of setup at SS, -2.2 ps of hold at FF and 50.3 ps of port skew.
In run 17, on the same database up to the route, the buffer ECO put 20
clock buffers on 13 tracker poison and mature flops, moved one lockup tap
up a level, and added 8 slew and 15 hold buffers; sign-off read +0.5 ps of
setup at SS, +5.6 ps of hold at FF and 49.6 ps of port skew.

Floorplan
---------

Utilization here is the standard-cell area, taps included, over the core area
less the macros, and the target is 56% at the final database (55.0% in run
14, 54.8% in run 17, which misses the one-point bound). Sign-off's
``utilisation_pct`` counts the macros as used and reads about 80%. The
floorplan script computes both.

The twelve macros take 12 x 16.72 x 84 = 16,854 um2. ``flow/floorplan.py``
derives the outline from the synthesized netlist and writes
``flow/outline.mk``, and the outline was fixed with the RTL. The frozen
netlist has 7,508 um2 of cells and 11,143 flops. The swap to scan flops adds
812 um2, and we allow 16% growth to the final database for repair, the clock
tree and hold buffers (run 8 grew 15.6% by global route), which gives
9,652 um2, plus about 157 um2 of taps. At 56% that needs 17,516 um2 outside
the macros.

The core is six macros wide (100.3 um) plus three channels and two 1.09 um
edge margins, and the long side runs north to south. Channels of the minimum
14 um would give a ratio of 1.7, so they are widened to 15.876 um, which gives
a 150.120 um wide core. The height is rounded up to a multiple of 2.16 um (the
row height and the M4 track pitch line up there), 228.960 um, a ratio of
1.53. The die is 154.440 x 233.280 um (36,028 um2).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - South row
     - Banks 0 and 1, flush with the south core edge.
   * - North row
     - Banks 2 and 3, flush with the north core edge.
   * - Band between the rows, 60.96 um
     - Snoop input and window match (south side), tracker and bank schedulers (middle), output stage and acknowledge counts (north side), command channel and fence (west end), clock control (east end, by the clock pins).

In each row the six macros form three channels. Each channel has a macro on
either side with its pins facing it. The west channel serves the two tag macros
of the first bank, the middle channel the sharer macros of both banks, and the
east channel the tag macros of the second bank. The 384-bit read data stays in
its channel, and only the hit and free vectors, the way and the control cross
from a tag channel to the sharer channel. Signals cross the macros on M5 to M7.

Power grid and IR drop
----------------------

The rails are on M1 and M2, with straps on M5, M6 and M7 and a mesh on M8 and
M9 that carries only power. Signals use M1 to M7. Each rail is fed from bumps
at a 50 um pitch, given to sign-off as several source points on the M9 straps
under each bump's pad. Over the macros the M5 straps reach the SRAMs' M4 supply
pins.

IR drop is judged at the typical corner. The limit is 3% at 1.25 times the
functional peak. Static drop is linear in the load current, so that is 2.4% at
the peak, which is the figure checked. The functional case is the heap-rewrite
burst with every snoop hitting, all banks busy, an invalidation every cycle and
4 mW for each active SRAM. The shift case is a second power configuration of
the same block, with every flop toggling on each shift cycle and the SRAMs
disabled, held to the same 2.4%.

Verification
------------

The reference model (``model/dcu_model.py``) follows this specification at
transaction level and generates the directed cases with their expected
results (``model/make_cases.py`` writes ``tests/cases``). The top-level
testbench checks every run with a scoreboard of the 16 clusters: no cluster
keeps a line older than a write accepted before a fence, every invalidation
goes only to clusters that filled its line and is acknowledged in order, every
invalidation owed to a fence is acknowledged before its response, and the
ports keep their handshake rules. The interface specification (Checking at
the ports) says which invalidations a fence owes and which mask bounds the
random runs check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - The heap-rewrite burst: a 1,000-cycle window in which every snoop hits, with fills of other lines at the tracker's rate beside it. Prints the snoop, invalidation and fill rates.
   * - ``latency``
     - Uncontended snoops (cycle 8), back-invalidations (cycle 7), and four snoops to one bank (cycle 8 + k).
   * - ``random`` (two seeds)
     - Random snoops, fills, window writes and fences over a small address pool, with random ``inv_ready``, response and acknowledge timing. Masks are checked against bounds, since the exact ones do not follow from the port events.
   * - ``directed``
     - Cases generated by the reference model with exact expected invalidations: R1, R3, R9, the second review's cases, victims, hazards, window writes with older snoops in one or both buffers, and the late poison case with the snoop held in its input buffer and in its match register.
   * - ``overtaking``
     - A fill of a line whose older snoop waits in the bank queue.
   * - ``overflow``
     - R8: a cluster at 255 outstanding, with ``inv_ready`` low and a fence.
   * - ``burst``
     - R2 and R4: random ``inv_ready`` in a burst with poisoned fills.
   * - ``banks``
     - Hot sets in each bank with long output stalls; the final sharers must match exactly.
   * - ``reset``
     - R7: reset in mid-traffic, acknowledges during reset and the sweep, an access in the first ready cycle.
   * - ``shift``
     - Test mode: no state changes on ``core_clk``; two captures with ``scan_en`` switched at both ends of its window, an 800-pulse flush, then a 300-pulse power window with no capture.

Two checks run on the final netlist. The scan simulation (``make scan-sim``,
described in ``tests/scan/README.rst``) flushes every chain, then loads,
captures and unloads two patterns with the test protocol, with ``scan_en``
switched at exactly both ends of its window (3.0 ns after ``scan_clk`` falls
and 4.0 ns before it rises) and the stagger delay cells at their SS and at
their FF delay (second review, case 4, and R5). The expected captured values
come from a zero-delay run of the same netlist with the loaded state forced
in, so it checks the chains, the stagger and the protocol rather than the
logic. The shift power and IR case is the shift run's 300-pulse power window,
after an 800-pulse flush of alternating bits, so on the netlist every flop
toggles on each pulse. It is the second power configuration of sign-off.

The tracker bounds the fill rate at ``TRACKER_ENTRIES / 64`` per cycle. The
workload run offers fills beside one snoop hit per cycle, spread over both
channels and the four banks, and counts them over its 1,000-cycle window. It
requires 0.97 of the bound. The figures below come from
``tb/run.sh "+test=workload"`` on the RTL with ``TRACKER_ENTRIES`` set in
``dcu_pkg`` as shown.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Bound (per 100 cycles)
     - ``fill_rate_pct``
     - ``snoop_rate_pct``
     - ``inv_rate_pct``
     - Run
   * - 24
     - 37.5
     - 37.1
     - 99.6
     - 100.0
     - pass
   * - 48
     - 75.0
     - 56.9
     - 99.5
     - 100.0
     - fails its fill rate check

At 48 entries the fill rate beside this snoop traffic stays well short of
the bound, and sizes between 24 and 48 have not been run. The bench has no
run with fills alone or with snoops on one channel, so the fill rate under
that traffic has not been measured. It cannot exceed ``TRACKER_ENTRIES / 64``.

The protocol and the bank pipeline are also model-checked in Murphi,
described in the model notes (Clarkston-DCU protocol models).

``make fence-bad`` runs the two random seeds (``tb/run.sh``, Verilator
outside sign-off) on a copy of the RTL whose fence takes its owed counts
without waiting for the poison invalidations of phase C, and requires the
owed-invalidation checks to fail. Sign-off's mutant run leaves one survivor,
mutant 105: the zero test of the older-snoop count in ``dcu_cp`` stuck at 0.
It changes the count only when a channel is popped in the cycle after its
count reached zero. During a window write the command channel blocks that
channel in that cycle, and the window never pops a blocked channel (Snoop
pipeline). For other packets the count is unused and is loaded again by the
next packet. ``make cp-proof`` proves this with PDR in two parts: that
``dcu_window`` never pops a channel that ``dcu_cp`` blocks, and that with that
rule and ``scan_en`` low the RTL and the changed copy of ``dcu_cp`` drive equal
outputs in every reachable state, clock gates included. ``make cp-proof-bad``
shows the proof finding a counterexample with the zero test stuck at 1,
without the pop rule, and on a window whose pop ignores the block.
