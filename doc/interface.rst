Clarkston-DCU interface
=======================

The unit sits between the memory fabric, the 16 shader clusters and the command
processor. The fabric shows it every memory write as a snoop of a 42-bit line
address. The unit keeps a directory of which clusters hold each descriptor line
and sends each write that lands on a held line to exactly the clusters that
hold it, as an invalidation with a 16-bit target mask. Clusters announce each
line they load with a fill request and acknowledge every invalidation. The
command processor configures the heap windows and issues fences.

Every port is synchronous to ``core_clk`` except the scan ports, which belong to
``scan_clk``. All transfers use valid/ready: a transfer happens in a cycle in
which both are high at the rising edge. Once ``inv_valid`` or ``cp_rsp_valid``
is high, it and its data stay unchanged until the transfer, unless
``core_rst_n`` falls (see `Reset`_). Cycle numbers below count rising edges of
``core_clk``, with the handshake cycle as cycle 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - east
     - Functional clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - east
     - Reset, active low. Asserted asynchronously and released through the reset synchronizer, see `Reset`_.
   * - ``snp0_valid``, ``snp1_valid``
     - in
     - 1
     - south
     - A snoop is offered on channel 0 or 1.
   * - ``snp0_ready``, ``snp1_ready``
     - out
     - 1
     - south
     - The channel accepts a snoop in this cycle. Driven from a flop gated by the reset.
   * - ``snp0_addr``, ``snp1_addr``
     - in
     - 42
     - south
     - Line address of the write (byte address divided by 64).
   * - ``fill_valid``
     - in
     - 1
     - north
     - A cluster announces a line fill.
   * - ``fill_ready``
     - out
     - 1
     - north
     - A tracker entry is free for a fill in this cycle. Driven from a flop gated by the reset.
   * - ``fill_addr``
     - in
     - 42
     - north
     - Line address being filled.
   * - ``fill_cluster``
     - in
     - 4
     - north
     - Cluster that fills the line.
   * - ``inv_valid``
     - out
     - 1
     - north
     - An invalidation is offered. Driven from a flop gated by the reset.
   * - ``inv_ready``
     - in
     - 1
     - north
     - The cluster side takes the invalidation.
   * - ``inv_addr``
     - out
     - 42
     - north
     - Line to invalidate.
   * - ``inv_mask``
     - out
     - 16
     - north
     - Clusters that must drop the line. Never zero while ``inv_valid`` is high.
   * - ``inv_ack``
     - in
     - 16
     - north
     - One pulse per invalidation on the line of each targeted cluster, in the order the invalidations were sent.
   * - ``cp_req_valid``
     - in
     - 1
     - west
     - A command packet is offered.
   * - ``cp_req_ready``
     - out
     - 1
     - west
     - The unit takes a packet. Driven from a flop gated by the reset.
   * - ``cp_req_op``
     - in
     - 3
     - west
     - Operation, see `Command channel`_.
   * - ``cp_req_data``
     - in
     - 64
     - west
     - Operand.
   * - ``cp_rsp_valid``
     - out
     - 1
     - west
     - A response is offered. Driven from a flop gated by the reset.
   * - ``cp_rsp_ready``
     - in
     - 1
     - west
     - The command processor takes the response.
   * - ``cp_rsp_data``
     - out
     - 64
     - west
     - Response, see `Command channel`_.
   * - ``scan_clk``
     - in
     - 1
     - east
     - Scan clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - east
     - Selects ``scan_clk`` for every flop and bypasses the reset synchronizer, see `Test`_. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - east
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - east
     - Scan chain outputs. Tied low in the RTL and driven by the chains in the netlist.

The gate of the six handshake outputs is the port copy of the reset described
under `Reset`_. ``inv_addr``, ``inv_mask`` and ``cp_rsp_data`` are driven
straight from flops, apart from ``cp_rsp_data[55:42]``, which is tied low.
Timing budgets at the ports are in the specification.

Addresses
---------

A line address ``addr[41:0]`` is split as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - tag
     - ``addr[41:10]``
   * - set
     - ``addr[9:2]``
   * - bank
     - ``addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6]``

Consecutive lines and lines four apart visit the four banks in turn.

Windows
-------

A snoop takes effect only if its address lies in an enabled heap window:
``WIN_ENABLE[n]`` is set and ``WIN_BASE[n] <= addr <= WIN_LIMIT[n]`` (unsigned,
both bounds inclusive) for some ``n``. A snoop outside every enabled window is
accepted and dropped. Fills are not matched against the windows.

Disabling or narrowing a window invalidates nothing. The driver must flush the
clusters' copies of a range before it removes the range from the windows,
because writes into it are no longer seen.

Normal operation
----------------

Snoops
~~~~~~

A snoop accepted in cycle 0 is matched against the windows when it reaches
the head of its channel's two-entry input buffer (cycle 1 when the buffer was
empty) and moves into the channel's match register. It is compared with the
fill tracker when it leaves the match register for its bank queue (cycle 2
without contention). If its line is in the directory with a non-empty sharer
set, the unit sends one invalidation of the line with the sharer set as
``inv_mask`` and removes the line's sharers. Without contention ``inv_valid``
rises in cycle 8. A snoop of a line that is not in the directory,
or whose sharer set is empty, produces nothing.

Both channels may be accepted in one cycle. For snoops spread over the four
banks, as consecutive lines are, the unit sustains one snoop lookup per cycle
in total and sends one invalidation per cycle while ``inv_ready`` is high. A
single bank sustains one snoop hit every second cycle, because each hit reads
and then writes its sharer row in a single-port macro. Up to four snoops of
different sets that reach an idle bank together are looked up one per cycle
in order, so without other contention the k-th of them (k = 0 to 3) raises
``inv_valid`` in cycle 8 + k.

Fills
~~~~~

A fill of line L by cluster c takes one tracker entry in its handshake cycle.
The entry stays busy for at least 64 cycles, which is the fill window in which
the cluster reads L from memory and installs it. The fill then looks up the
directory. If L is present, c joins its sharers. If L is absent, L takes the
lowest free way of its set (a way with an empty sharer set), or, with no way
free, the way named by the bank's round-robin victim pointer. The old line of
that way (the victim) is sent as a back-invalidation to its sharers. Without
contention the back-invalidation raises ``inv_valid`` in cycle 7 after the
fill's handshake.

The fill's poison invalidation can be taken as early as cycle 64 (see
`Poison`_), so the cluster must install the data by cycle 63 after the fill's
handshake. An invalidation of L that the cluster takes from cycle 64 on then
drops the copy.

An entry accepted in cycle a can take a new fill from cycle a+64 at the
earliest, so the tracker bounds the fill rate at ``TRACKER_ENTRIES / 64`` per
cycle. Beside a stream of snoop hits the unit can take fewer fills than that.
The rates measured beside the heap-rewrite burst are in the specification
(Verification). ``fill_ready`` is high whenever an entry is free, the
four-deep queue of fills waiting for their lookup has room, and the unit is not
in reset, in its reset sweep, or holding intake for a fence. Fills to a set
that is busy in its bank can fill that queue, so ``fill_ready`` may fall with
entries free.

Poison
~~~~~~

While a fill is in flight, a write to its line may land before or after the
cluster reads memory, so the unit marks the fill poisoned when it sees such a
write. The unit relies on the clusters to keep a fill in flight when an
invalidation of its line arrives before the data: the invalidation drops only
a copy already installed. A fill is poisoned by:

* every in-window snoop of its line that leaves its match register in a
  cycle after the fill's handshake cycle, while the fill's entry is busy.
  This includes a snoop accepted in the same cycle as the fill, and a snoop
  accepted earlier that was still waiting in its input buffer or match
  register;
* every back-invalidation of its line that wins the output in a cycle after
  the fill's handshake cycle, while the entry is busy.

A snoop that leaves its match register before or in the fill's handshake
cycle does not poison the fill. Its lookup runs before the fill's instead,
because a bank starts a fill's lookup only after every snoop of the same set
that was in its queue when the fill reached the bank. The fill's sharer bit is
then never cleared by an older write. A back-invalidation that wins the output
before or in the fill's handshake cycle does not poison the fill either. The
lookup that evicted the line ran before the fill's, so the fill's own lookup
records the cluster again.

When a poisoned entry's 64 cycles are over, the unit sends an invalidation of
L to cluster c alone (``inv_mask`` with one bit set) and frees the entry when
that invalidation is taken into the output stage.

Invalidations and acknowledges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Snoop invalidations, back-invalidations and poison invalidations share the
output. Each cluster has an outstanding count of 8 bits. It rises when an
invalidation whose mask includes the cluster enters the output register, that
is when ``inv_valid`` rises with it or when it replaces a taken one, and falls
by one for each cycle in which the cluster's ``inv_ack`` is high, so a line held
high for two cycles acknowledges two invalidations. A cluster may acknowledge
from the cycle in which it takes the invalidation. An invalidation whose mask
includes a cluster with 255 outstanding waits until that count falls, and
later invalidations wait behind it. An ``inv_ack`` pulse of a cluster with
none outstanding is ignored and sets the sticky error bit ``STATUS[0]``.

Invalidations produced by one bank leave in the order of their lookups. The
order between banks, between the three kinds, and between the two snoop
channels under back-pressure, is free. A back- or poison
invalidation that waits wins the output at least once in every five
invalidations sent.

Command channel
---------------

The channel carries one packet at a time. ``cp_req_ready`` is low from the
cycle after a handshake until the response of that packet has been taken.
Every packet gets exactly one response.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - ``cp_req_op``
     - Name
     - ``cp_req_data``
     - Response ``cp_rsp_data``
   * - 1
     - WRITE
     - ``[63:56]`` register, ``[41:0]`` value
     - ``[63:56]`` = 0x00, rest 0, after the write has taken effect
   * - 2
     - READ
     - ``[63:56]`` register
     - ``[63:56]`` = 0x00, ``[41:0]`` register value, rest 0
   * - 3
     - FENCE
     - ignored
     - ``[63:56]`` = 0x01, rest 0, when the fence completes
   * - 0, 4 to 7
     - reserved
     - ignored
     - ``[63:56]`` = 0xFF, rest 0

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00 + n
     - ``WIN_BASE[n]``
     - 42
     - Lowest line address of window n (n = 0 to 15).
   * - 0x10 + n
     - ``WIN_LIMIT[n]``
     - 42
     - Highest line address of window n.
   * - 0x20
     - ``WIN_ENABLE``
     - 16
     - Bit n enables window n.
   * - 0x21
     - ``STATUS``
     - 1
     - Bit 0: an acknowledge arrived with none outstanding. Writing 1 to bit 0 clears it. An error in the same cycle wins.
   * - 0x22
     - ``INFO``
     - 8
     - Read only: ``TRACKER_ENTRIES``.

Every register resets to zero, so every window is disabled after reset. Reads
of other addresses return zero and writes to them are ignored. Bits above a
register's width read as zero and are ignored on write.

A window write takes effect exactly for the snoops accepted after the write's
handshake cycle. Snoops accepted in or before that cycle are matched against
the old value. Newer snoops wait in their input buffers until the write is
done, which takes a few cycles while the older ones are matched.

Fences
~~~~~~

A fence completes only after every invalidation that the unit owes for work
accepted before it has been acknowledged. On completion the unit sends the
fence response. Precisely, when the response is sent:

1. every snoop and fill accepted before or in the fence's handshake cycle has
   been matched, has finished its directory lookup, and every invalidation it
   produced has been sent and acknowledged by every cluster in its mask;
2. every fill poisoned up to the point where these lookups are finished has
   sent its poison invalidation, and that invalidation has been acknowledged.

The unit closes snoop and fill intake (``snp0_ready``, ``snp1_ready`` and
``fill_ready`` low) from the second cycle after the fence's handshake until the
work of point 1 has left its pipeline, at most a few tens of cycles without
back-pressure. Snoops and fills accepted in the cycle after the handshake are
covered by the fence as well. Invalidations of later work may leave before the
fence completes.

Reset
-----

``core_rst_n`` resets the whole ``core_clk`` domain, which includes the
clusters' descriptor caches and their invalidation logic. A reset of the unit
alone is not supported, because the directory would forget lines that the
clusters still hold.

The reset synchronizer has three stages, which ``core_rst_n`` clears
asynchronously. The first two give the internal reset, which the other flops
take as a synchronous reset at a rising edge of ``core_clk``. The third gives
a port copy of the reset, which releases one edge after the internal reset.
Each of the six handshake outputs (``snp0_ready``, ``snp1_ready``,
``fill_ready``, ``cp_req_ready``, ``inv_valid`` and ``cp_rsp_valid``) is a flop
ANDed with the port copy, and the unit's own handshake logic reads the gated
value, the same as the port. These six outputs are therefore low from the
moment ``core_rst_n`` is low, after the propagation delay from the pin and
without a clock edge, at power-up as well. No transfer completes at an edge
while ``core_rst_n`` is low.

Counting the rising edges of ``core_clk`` from the first one after
``core_rst_n`` rises, the internal reset is released at edge 2. Each bank then
writes zero into its 256 sharer rows, one per edge, at edges 3 to 258, and the
ready flops are loaded at edge 259. ``snp0_ready``, ``snp1_ready``,
``fill_ready`` and ``cp_req_ready`` are therefore first high together at
edge 260, whatever the phase of the release, and a transfer at that edge is
accepted. When the release falls inside the recovery window of the
synchronizer's first stage, this can be edge 261. ``inv_ack`` pulses while
``core_rst_n`` is low and up to edge 259 are dropped without setting the error
bit.

Meeting cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Snoop and fill of one line accepted in one cycle
     - The fill counts first: the snoop poisons it. The cluster gets the poison invalidation after 64 cycles. Whether the snoop also finds the cluster in the directory depends on which lookup the bank runs first, which is free.
   * - Snoop accepted before a fill of its line
     - If the snoop was still in its input buffer or match register after the fill's handshake cycle, it poisons the fill. Otherwise the bank runs the snoop's lookup before the fill's. Either way no stale copy survives a later fence.
   * - Two snoops of one line or one set
     - The bank runs them one at a time in order of arrival (channel 0 first within a cycle). The first removes the sharers and sends the invalidation. The second finds none unless a fill in between added one.
   * - Fill of a line already held by other clusters
     - The cluster joins the sharers. No invalidation.
   * - Two fills of one line by one cluster
     - Both take tracker entries. The second lookup finds the cluster already a sharer.
   * - Fill that evicts a line with a fill of it in flight
     - The back-invalidation poisons the fill in flight when it wins the output after that fill's handshake cycle, so that cluster also gets a poison invalidation after its fill window.
   * - Fill that evicts a line whose sharers are all dropped later by a snoop
     - The snoop finds the line gone and sends nothing. The back-invalidation covers those clusters.
   * - Fence with snoops, fills or poisoned fills in flight
     - As in `Fences`_.
   * - Window write with snoops in the input buffers
     - Buffered snoops accepted up to the write's handshake use the old window; later ones the new.
   * - Cluster at 255 outstanding
     - Invalidations that include it wait. Other clusters' invalidations behind the waiting one wait too.
   * - ``inv_ack`` with none outstanding
     - Ignored, sets ``STATUS[0]``.
   * - Reset in mid-traffic
     - Everything in flight is lost, including acknowledges owed. The clusters reset with the unit.

Checking at the ports
---------------------

The testbench judges the unit from its ports alone. Two of its rules need
more than the handshakes, so we give them here.

Owed invalidations
~~~~~~~~~~~~~~~~~~

An invalidation of line L can only come from an in-window snoop of L or from a
fill of L's set, through a lookup, an eviction or a poisoned fill. The bench
takes an invalidation as owed to a fence when every such snoop and fill
accepted before the invalidation appeared was accepted no later than the cycle
after the fence's handshake. Every invalidation still unacknowledged at the
handshake is owed as well. When the fence responds, every owed invalidation
must have appeared and been acknowledged by each cluster in its mask, and an
invalidation that would have been owed to a fence that has already responded
fails the run.

For example, take a fence accepted in cycle 100 and a snoop of L accepted in
cycle 98. An invalidation of L that appears in cycle 109 is owed to the fence,
unless a snoop of L or a fill of L's set was accepted between cycle 102 and
cycle 109. Where that happens the bench cannot tell which of them caused the
invalidation, so it does not count it.

Invalidation masks
~~~~~~~~~~~~~~~~~~

A mask is the sharer set that its lookup finds, so it depends on the order in
which the bank ran the earlier lookups of the set. When a snoop and a fill of
one set wait together that order is free (see `Meeting cases`_), and the ports
do not show it. With evictions, the order also decides which way a fill takes
and so which line a later fill evicts. Under random traffic the exact masks
therefore do not follow from the port events, and the random runs check these
bounds:

* every cluster in a mask has had a fill of the line accepted;
* every invalidation has a snoop or fill of its line, or a fill of its set,
  that has not yet been counted as the cause of another;
* when a fence responds, no cluster holds or is installing a copy older than
  the last write accepted by the cycle after the fence's handshake, so every
  cluster that held the line then has been in a mask that it took.

Exact masks are checked where the traffic fixes the order. The directed,
overtaking and overflow runs compare with the reference model's cases, which
give the free choices as optional clusters or an unordered invalidation. The
workload, burst, banks, reset and shift runs, and the latency run apart from
its four evictions with a fixed expectation, use a predictor that knows no
evictions and leaves a cluster optional only where a fill and a snoop of its
line are accepted within 16 cycles of each other.

Test
----

Test mode (``test_mode`` high) selects ``scan_clk`` for every flop. The flops
are divided into four stagger groups. In shift (``test_mode`` and ``scan_en``
high) group g is clocked from ``scan_clk`` delayed by g times 0.5 ns at the
typical corner (up to about 2.3 ns for group 3 at the slow corner), which
spreads the shift current. In capture every group is clocked by ``scan_clk``
without delay. The SRAMs are disabled whenever ``test_mode`` and ``scan_en``
are both high.

The tester must follow this protocol:

* ``test_mode`` is set before the first shift and held through the test.
* ``scan_clk`` runs at 5 ns with a 50% duty cycle, so each pulse is high for
  2.5 ns. The stagger of group 3 (up to 2.4 ns at SS) must fit in that phase.
* ``core_rst_n`` stays high while ``scan_clk`` pulses. A reset in test mode is
  applied and released only while ``scan_clk`` is held low.
* ``scan_clk`` is held low for two full periods (10 ns) before and after each
  capture pulse.
* ``scan_en`` changes only while ``scan_clk`` is held low, no earlier than
  3.0 ns after the last falling edge of ``scan_clk`` and no later than 4.0 ns
  before the next rising edge.

The early limit comes from the stagger. A change of ``scan_en`` switches the
clock select of every group mux, and it must do so while all delayed copies of
``scan_clk`` are low, or a group sees an extra or a short edge. The group 3
clock reaches its mux up to 2.4 ns late at the slow corner, so it stays high
until about 4.9 ns after the undelayed rise, 2.4 ns after the undelayed fall.
A change 2.5 ns after the fall would leave only about 50 ps before the group 3
mux switches. The late limit comes from the constraints, which let
``scan_en`` arrive 1.0 ns after a ``scan_clk`` edge and so give it 4.0 ns to
reach every SE pin and group mux before the next edge. The two dead periods
leave a window of 3.0 ns for each change.

In test mode ``core_rst_n`` drives the internal reset and the port copy
directly, without the synchronizer stages. Every flop other than the
synchronizer's resets only at a clock edge, and the protocol applies a reset
only while ``scan_clk`` is held low, so a reset in test mode acts only on the
reset synchronizer. While ``core_rst_n`` is low it also holds the six
handshake outputs low. After test mode, ``core_rst_n`` is asserted and
released with ``core_clk`` running before any transfer, and the unit then
sweeps as after power-up.

There are 16 chains, four in each group. The chain and group definition is
written by the flow with the netlist.
