Clarkston-DCU protocol models
=============================

Two Murphi models check the coherence protocol of the unit. The message model
follows snoops, fills, invalidations, acknowledges, window writes and fences
between the memory fabric, the unit and the clusters, one transaction step at a
time. The pipeline model follows one directory bank cycle by cycle, with its
queues, macros, write-back buffers, tracker, output stage, acknowledge counts
and fence phases, and with only the stalls that the specification states.
Both are checked with rumur by ``make model`` (``model/murphi/run.sh``),
outside CI. A run takes about 13 minutes on two threads (see Runs), most of
it spent compiling the generated checkers and checking the two models.
``MODEL_THREADS`` sets the thread count (four by default) and ``MODEL_WORK``
the folder for the generated files.

The models stop at the smallest size at which requests collide. Each keeps
the fixes of the design review as constants, and ``run.sh`` switches every
fix off once in a copy of the model and requires the checker to fail with the
expected property, so each fix is seen to matter and each check is seen to
fail.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Property
     - Meaning
     - Checked as
   * - Ownership
     - A cluster that holds a line is listed for it in the directory, has a fill
       of that line in the tracker, or has an invalidation of it on the way (in
       a result queue, the output buffer or register, or received and not yet
       taken). In the pipeline model the directory is the macro rows with the
       write-back buffers laid over them.
     - invariant
   * - Data
     - When a fence responds, no cluster holds, or is being sent, data that was
       read before a write whose snoop was accepted before or with the fence.
       In the pipeline model this includes snoops accepted in the cycle after
       the fence's handshake.
     - assertion at the response
   * - Order
     - Each cluster's outstanding count equals the invalidations in the
       output register or sent and not yet acknowledged, and never passes its
       limit. The model's clusters acknowledge in the order the invalidations
       reach them.
     - invariant and assertion
   * - Deadlock freedom
     - In the message model every state except a drained unit has a next
       step. In the pipeline model a cycle in which no request arrives, every
       fill window that may end ends, and the cluster side takes every
       invalidation and acknowledges all it owes, always changes the state of
       a unit that is not drained.
     - rumur's deadlock check (message), assertion (pipeline)

The receiving rules check the receiver's state, and a message that the state
does not expect stops the run. Examples are an
acknowledge with nothing outstanding, fill data for a line that the cluster is
not filling, a push into a full result queue or output buffer, and a row lost
from a full write-back buffer. Each model also lists situations that must be
reached (rumur ``cover``), such as an eviction, a held invalidation at the
count limit and a fence waiting for a poison invalidation. A cover that is not
reached fails the run.

Message model
-------------

The message model (``model/murphi/dcu_messages.m``) has one bank with one set
of one way, so a fill of the second line evicts the first. A directory lookup
is one atomic step, and the bank takes either its snoop-queue head or the
oldest fill that is waiting, so any order the scheduler may choose is
explored.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Clusters, lines
     - 2 and 2, as scalarsets, so symmetric states are merged
   * - Windows
     - one per line, all enabled at the start
   * - Snoop input FIFO, bank queue, result queue, output buffer
     - 2 entries each
   * - Tracker
     - 2 entries
   * - Outstanding limit
     - 2 per cluster, standing for 255
   * - Requests
     - three fills and one write, or two fills and three writes (both start
       states in one run), one fence, two window writes

A cluster reads the fill data at the fill's handshake, which gives a write the
widest window to make it stale. The data arrives at any time before the entry
retires, since the fill window is shorter than an entry's life. A cluster may
evict a held line without notice. An invalidation drops a held copy and leaves
a fill in flight alone, and every invalidation is acknowledged in order. A
write is visible to fill reads no later than its snoop's handshake. The driver
disables a window only when no cluster holds or is filling a line in it, and
starts no fill in a disabled window.

The model leaves out cycle timing, the second snoop channel, more banks, sets
and ways, window ranges (each window is one line), the acknowledge register,
reset and the sweep, registers other than the windows, and two fills of one
line by one cluster at the same time.

Pipeline model
--------------

The pipeline model (``model/murphi/dcu_pipeline.m``) fires one rule per
``core_clk`` cycle, or two when a request arrives (the first latches it). It
holds the snoop input FIFO with its registered ready, the match register, the
bank queue, the scheduler with the set hazard, the forced write-back and the
result-slot rule, two tag macros of one way each and the sharer macro with
their arrays and one-row write-back buffers, the round-robin victim pointer,
the result queue, the tracker with poison and retirement, the fill-lookup
queue and the bank's fill holding register, the output arbiter,
buffer and register with ``inv_ready`` as load enable, the outstanding counts
with the registered ``inv_ack``, and the fence phases A to E.

The bank stages are numbered as a fill counts them, with the macros read at
the end of cycle 2 and their rows compared as they leave cycle 3. A snoop
enters the FIFO at its handshake and moves into the match register in the
next cycle if the register is empty or being emptied. It leaves the register
for the bank queue, with its tracker compare, only when the queue has room, so
it reaches the scheduler three cycles after its handshake at the earliest.
Phase A waits for the match register.

A fill takes its tracker entry at its handshake and enters the fill-lookup
queue. The oldest queued fill moves into the bank's holding register in a
later cycle in which that register is empty or its fill starts, and the
snoops of its set then queued and not starting are marked to go first. Its
lookup starts in cycle 2 at the earliest, as in ``dcu_tracker`` and
``dcu_bank``, and later while the bank is busy.

The match register was added to the model with the specification change that
introduced it. It raised the state count from 4,131,193 to 6,917,890, and
clearing the stale marks of the clusters' copies once the last fence has
responded, which no check reads after that, brought it to 6,695,680. The
fill-lookup queue and the holding register raised it to 7,724,035.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Clusters
     - 2
   * - Bank
     - one, 2 sets of 2 ways, lines 0 to 2 in set 0 and line 3 in set 1
   * - Snoop input FIFO, bank queue, result queue, output buffer
     - 2 entries each
   * - Match register, fill holding register
     - 1 entry each
   * - Tracker, fill-lookup queue
     - 2 entries each
   * - Outstanding limit
     - 1 per cluster, standing for 255
   * - Start states
     - empty directory, or set 0 full with line 0 held by cluster 0 and line 1
       by cluster 1
   * - Requests
     - one fill and up to three snoops, or two fills and one snoop, one fence

In every cycle the environment chooses the snoop, the fill, the fence, the end
of a fill window, ``inv_ready`` and each cluster's acknowledge. The scheduler's
pick when a snoop and a fill can both start, and the arbiter's pick when a bank
result and a poison request both wait, are free. The 64-cycle fill window is
far longer than a lookup, so it may end in any cycle after the entry's lookup
is done, oldest entry first, and the data arrives in that cycle.

The model leaves out the second snoop channel and its same-cycle push, window
ranges and window writes (every snoop hits a window and matching is never
blocked), the other three banks and the arbitration among them and in front
of the fill-lookup queue, three lookups in flight (with two sets the set
hazard allows two, and the result queue has two entries against the RTL's
four), the snoop and fill alternation of the scheduler (its pick is free
instead), cluster evictions, a fill window that ends before the lookup is
done (this only hands the data over sooner), ``fill_ready`` falling on a full
fill-lookup queue, reset and the sweep, and every command but the fence.

Two limits come from the sizes. With three snoops the bank queue and the match
register can hold all of them, so no snoop ever waits in the input FIFO behind
a blocked match register, and the registered ready never falls because of
back-pressure. That takes a fourth snoop, and a budget with four snoops was
not run. With two fills at most, a fill waits in the fill-lookup queue only
behind one held fill.

Proof of the surviving mutant
-----------------------------

Sign-off's mutant run leaves one survivor, mutant 105: the zero test of the
older-snoop count in ``dcu_cp`` (``older_last[ch] == 2'd0``) stuck at 0. The
count then wraps from 0 to 3 when its channel is popped in a cycle in which
the count is already zero. The count is read only while a window write is
waiting, and in that state a count of zero blocks its channel (Clarkston-DCU
specification, Snoop pipeline), so the window cannot pop it. For other
packets the count is unused, and the next packet loads it afresh. Sign-off's
own equivalence check does not decide the mutant within its time, so we prove
it here.

``make cp-proof`` (``model/proof/run.sh``) runs two proofs with SymbiYosys and
ABC's PDR engine, on the RTL with the functional cell models of
``tb/kit_cells.sv``:

#. ``dcu_window`` never pops a channel that ``dispatch_block`` blocks, for any
   inputs and state.
#. With ``scan_en`` low, and that rule as the one assumption on the inputs,
   ``dcu_cp`` and a copy with the zero test stuck at 0 drive the same value
   on every output in every reachable state. Both copies start from all zeros
   and share every input, reset included.

In ``dcu`` the ``head_pop`` that ``dcu_cp`` sees is the output of
``dcu_window``, and the ``dispatch_block`` that ``dcu_window`` sees is the
output of ``dcu_cp``, so the first proof discharges the assumption of the
second. The proof does not cover ``scan_en`` high, where the clock gates open
and the packet registers load from the port in every cycle, and the unit's
state is scan data anyway.

``make cp-proof-bad`` runs the script three more times and needs a
counterexample from each: with the zero test stuck at 1, without the pop rule,
and on a copy of ``dcu_window`` whose pop ignores the block. On this machine
``make cp-proof`` took 4 s and ``make cp-proof-bad`` 10 s.

Decisions taken in the models
-----------------------------

The plan leaves these points open, and the models take the choice below. The
last column says where the specification, the interface or the RTL already
states it.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Point
     - Decision
     - Stated in
   * - Scheduler pick between snoop and fill
     - Free in both models, which covers alternation.
     - specification
   * - Invalidation of a line whose fill is in flight
     - The cluster keeps the fill and acknowledges. The data is kept when it
       arrives, so only the poison invalidation removes it.
     - not yet
   * - Snoop and fill of one line in one cycle
     - The write counts as later than the fill's data read, so the snoop must
       poison the fill.
     - interface
   * - Snoop or fill in the cycle after a fence's handshake
     - Intake closes from the second cycle after the handshake, and such work
       is covered by the fence.
     - interface
   * - Owed count taken in phase D
     - The count after the acknowledge used in that cycle. An invalidation that
       enters the output register in that cycle is not owed.
     - RTL (``dcu_fence``)
   * - Hold at the count limit
     - Uses the registered count, which still includes an invalidation leaving
       the register in that cycle. This costs one cycle at the limit.
     - interface
   * - Write-back
     - Every buffered row is written in any cycle in which the bank starts no
       read.
     - specification
   * - Victim pointer
     - Advances only when the victim is taken from it, not when a free way is
       used.
     - RTL (``dcu_bank``)
   * - Retirement
     - A head entry may retire at the end of the cycle in which its window
       ends. Retirement follows registered state, so a poison bit set in the
       retiring cycle is lost. The data has arrived by then and the entry's
       lookup is done, so a later invalidation still finds the cluster.
     - not yet
   * - Phase B in the cycle a poisoned head is granted
     - The granted poison invalidation belongs to P (see below).
     - RTL (``dcu_fence``)
   * - Room in the bank queue for the match register
     - Judged from the queue count at the start of the cycle, so a slot freed
       by a lookup start in that cycle is taken in the next.
     - not yet

Counterexamples under the plan
------------------------------

A fill overtakes an older snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the poison compare only where the plan puts it, and no order between a
bank's snoops and fills, both models lose a line from the directory. Pipeline
trace, empty directory:

1. Cycle 0: snoop of line 0 accepted. It moves into the match register in
   cycle 1.
2. Cycle 1: fill of line 3, in set 1, for cluster 0 accepted.
3. Cycle 2: fill of line 0 for cluster 0 accepted. The snoop leaves its match
   register for the bank queue in the same cycle and is compared before the
   fill's entry exists.
4. Cycle 3: the fill of line 3 starts its lookup, so the snoop waits, and the
   fill of line 0 moves into the holding register.
5. Cycle 4: the snoop and the fill of line 0 can both start, and the
   scheduler takes the fill, which adds cluster 0.
6. Cycle 9: the snoop's lookup starts once the fill's rows are written. It
   hits, clears cluster 0 and sends its invalidation, which reaches cluster 0
   in cycle 13 while its fill is still in flight, so the cluster keeps the
   fill.
7. Cycle 13: the fill window ends and the unpoisoned entry retires. Cluster 0
   holds line 0 and the directory does not list it, so a later write would
   not reach it.

The rule in the specification (Clarkston-DCU specification, Directory banks),
that a fill waits until the snoops of its set that were queued when it reached
the bank have started, removes it in both models
(``FILL_WAITS_FOR_OLDER_SNOOPS``). By our reading a strict snoop-first
scheduler would not be enough, because the older snoop can wait behind another
snoop whose set is blocked while the fill's set is free. That case was not
run. An earlier version of both models closed the hole instead by comparing
every granted snoop invalidation with the tracker, and also passed.

Phase B misses a poison invalidation granted in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, empty directory:

1. Cycle 0: snoop of line 0, fill of line 0 for cluster 0 and a fence accepted
   together. The snoop leaves its match register and poisons the fill in
   cycle 2.
2. Cycles 2 to 11: the fill is looked up first, the snoop waits on the set
   hazard, and its invalidation to cluster 0 enters the output register in
   cycle 11, putting cluster 0 at its limit.
3. Cycle 12: the fill window ends and the poisoned head is granted. Its
   invalidation is held at the limit and goes into the output buffer, and
   phase A ends in the same cycle, so the snapshot P no longer holds the entry.
4. Cycles 13 to 15: phase C passes at once, cluster 0 owes only the snoop
   invalidation, acknowledges it, and the fence responds while the poison
   invalidation is only entering the register.

Counting the granted poison invalidation as part of P removes it
(``SNAPSHOT_TAKES_GRANTED_POISON``). Holding back poison grants in the cycle
that phase A ends would do as well. ``dcu_fence`` takes P from the poison bits
of that cycle, which still show the granted entry, and keeps the entry in P
until its invalidation is loaded, which is the first fix. The specification's
phase B does not say so yet.

Review cases
------------

Each fix from the Clarkston-DCU design review is switched off once, and the
checker must fail. The traces below are the checker's, shortened, from the
run under Runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Case (design review)
     - Constant, model
     - Trace
   * - S1, R1: counts taken before poisoned invalidations leave
     - ``FENCE_WAITS_FOR_POISON``, both
     - Message model. Cluster 1 fills line 1, a write to line 1 is accepted,
       then a fence. The snoop poisons the fill and misses, the fill is looked
       up, phase A ends and without phase C the owed counts are zero. The
       fence responds while the stale data is still on its way.
   * - S2: invalidation waiting in the output buffer
     - ``FENCE_DRAINS_OUTPUT_BUFFER``, both
     - Message model. As above, but the poisoned fill retires and its
       invalidation waits in the output buffer when phase A ends. It is not
       counted, and the fence responds while cluster 1 holds the stale line.
   * - S3: fill waiting where snoops cannot see it
     - ``FILL_WRITES_TRACKER_AT_HANDSHAKE``, both
     - Message model. Cluster 1 fills line 1, a write to line 1 is accepted,
       then a fence. The snoop is compared while the fill waits in its input
       register and poisons nothing, its lookup misses, and the fence
       completes while cluster 1 holds the stale line. Pipeline model, empty
       directory. A snoop and a fill of line 0 for cluster 0 are accepted in
       cycle 0. Without the fix the fill enters the tracker only when its
       lookup starts in cycle 2, so the snoop, compared in that cycle as it
       leaves its match register, does not poison it. The snoop's lookup
       starts in cycle 7 and removes cluster 0, and cluster 0 takes the
       invalidation in cycle 12 while its fill is in flight. The fill window
       ends in the same cycle and the unpoisoned entry retires, so cluster 0
       holds line 0 with no directory entry.
   * - R8: count rising at the handshake
     - ``COUNT_AT_REGISTER_LOAD``, pipeline
     - Set 0 full. Snoop of line 2 and fill of line 2 for cluster 0 in cycle
       0. The fill evicts line 0, whose back-invalidation to cluster 0 enters
       the register uncounted. In the cycle it is taken, the fill's poison
       invalidation, also for cluster 0, is loaded past the limit check, and
       its handshake takes the count past the limit.
   * - R9: window disabled while a cluster holds a line in it
     - ``DRIVER_FLUSHES_BEFORE_DISABLE``, message
     - Message model. Cluster 1 fills line 1, the window of line 1 is
       disabled, a write to line 1 is dropped at the window, and a fence
       completes while cluster 1 holds the old data.
   * - Set hazard
     - ``SET_HAZARD_CHECK``, pipeline
     - Set 0 full. A snoop of line 0 and a fill of line 1 for cluster 0 are
       accepted in cycle 0. The fill reads set 0 in cycle 2 and the snoop in
       cycle 3, before the fill's row is written. The snoop's new row, built
       from the old read, drops cluster 0 from line 1 as well as from line 0,
       and once the fill window ends cluster 0 holds line 1 unlisted.
   * - Clusters that never acknowledge
     - ``CLUSTERS_ACKNOWLEDGE``, both
     - The deadlock check fires once the unit waits only for those
       acknowledges.
   * - Acknowledges that do not match invalidations
     - ``ACKS_MATCH_INVALIDATIONS``, both
     - The order invariant fails after the first acknowledge.

Runs
----

``run.sh``, which ``make model`` calls, was run on the models in this form
with two threads (``MODEL_THREADS=2``) beside a flow run on the same machine,
and took 12 minutes 44 seconds. It printed a pass line for both models and
for all 16 copies with a fix or a cluster behaviour switched off, and ended
with ``PASS model``. Every check finished inside the 300 s that ``run.sh``
allows.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - Message
     - 10,145,213
     - 50,810,557
     - 104 s
     - no error, every cover reached
   * - Pipeline
     - 7,724,035
     - 16,327,145
     - 224 s
     - no error, every cover reached

The copies with a fix switched off stop at the first error, the message model
copies within 13 s and the pipeline copies within 69 s (without
``FILL_WAITS_FOR_OLDER_SNOOPS``, 2,872,411 states). The pipeline model without
``FILL_WRITES_TRACKER_AT_HANDSHAKE`` fails the ownership invariant after
1,539,505 states in 30 s. The pipeline check leaves 76 s of its limit on two
threads, so a larger budget for it would need more threads or a longer limit.

Two larger budgets were also run once outside ``run.sh``, with four threads,
on the models as they stood before the match register. The message model with
three fills and two writes in place of three fills and one write reached
43,948,322 states in 348 s. The pipeline model with two fills and two snoops in
place of two fills and one snoop reached 19,906,442 states in 412 s. Both found
no error and reached every cover. They run past the five-minute budget, so
``run.sh`` keeps the smaller budgets. Neither was repeated with the match
register.
