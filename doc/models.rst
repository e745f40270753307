Protocol models
===============

The in-order release over out-of-order fills, the miss merge and the pinning
were checked in two Murphi models before the bank's lookup and decision logic
was written. ``model/messages.m`` covers the messages between the banks, the
sequencer and the NoC, one message at a time. ``model/bank_pipeline.m`` covers
one bank cycle by cycle, with its tables and the stalls and bypasses of the
architecture. Both are checked with Rumur by ``make model``, which builds in
``build/model/`` and fails on any error, on a cover that is not reached and on a
run longer than five minutes. ``make model-broken`` breaks one rule at a time
and expects each run to fail with a named message.

Records are constant, so a record is modelled by the index it belongs to. Every
idle field is cleared to undefined when its entry is freed.

Message model
-------------

Two banks see three indices (0 and 2 in bank 0, 1 in bank 1). A bank has one
set of one way and one spare line, a 2-entry miss table, a 2-entry pointer
queue and a fill register. Up to two elements of two vertices each are in the
element table, and a run accepts two elements, each vertex an index or masked.
The NoC answers every request once, in any order. One run may also contain one
core reset and one fill that was never requested, and the runs without them
are checked too, so that those rules never hide a deadlock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - The pin count of a line equals the queue entries that point at it, the
       entries of one line belong to one index, and a filling line is pinned
   * - Data
     - A read returns the record of the vertex's own index, and a resident
       entry's line holds its owner's record
   * - Order
     - Elements leave in the order in which they were accepted
   * - Deadlock
     - The only state without a successor is the end of a run (every element
       out, every request answered), and from every state such an end can be
       reached
   * - Unexpected messages
     - A lookup without a reservation, a read of an empty queue or of an entry
       that is not resident, a record for an element not in the table

The run in section Runs explores 4.5 million states in about 150 s on 4
threads, over two reset choices and two unrequested-fill choices.

Bank pipeline model
-------------------

Each rule firing is one rising edge of ``clk``. The state is the bank's flops
and SRAM contents, the top's registers that drive the bank (dispatch register,
read request register, credit counter) and the NoC's outstanding requests. The
next lookup, read request and fill are chosen freely at every edge, within the
port rules and the credits.

The lookup's tag SRAM read is at edge *t*, its decision (push, pin increment,
miss-table entry, miss request) at *t*\+1 and the tag write of an allocation at
*t*\+2. The tag port reads nothing at an edge where it writes. The model holds
these tables: tag entries per way with valid, the data lines, pin counts, the
miss table, the pointer queue with resident bits, the lookup FIFO, the compare
and decision registers, the fill register, the orphan candidate, the credit
reservations and ``status_resident``.

It is run in two configurations.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Sizes
     - States and time (4 threads, run in section Runs)
   * - ``pipeline_ways``
     - 2 sets of 2 ways, 4 indices (three in set 0), 3-entry queue, 2-entry
       miss table, 2 credits, 2-entry FIFO, one core reset
     - 4.86 million states, about 107 s
   * - ``pipeline_orphan``
     - 2 sets of 1 way and one spare line, 3 indices (two in set 0)
     - 0.75 million states, about 12 s

At 2 ways with a 3-entry queue, a lookup of the orphan's own set cannot be in
the compare stage when the orphan is taken, because that needs four
reservations. The 1-way configuration reaches that race. A 4-entry queue at 2
ways ran past ten million states and was cut.

The properties are those of the message model, plus a valid tag on a line that
is not filling naming that line's record, the credit reservations covering
every lookup in flight, and three progress invariants that replace deadlock
detection (the clock always ticks): an entry that is not resident has a miss
outstanding for its line, every miss-table entry has a fill on its way, and a
held decision always has a free line in another set. A cover for every hazard
of the architecture's list must be reached.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Hazard
     - Cover
   * - Two lookups of one index in consecutive cycles
     - lookup of the index allocated at the previous edge
   * - A fill retiring a miss-table entry in the cycle that a lookup matches it
     - fill retires the matched entry at the decision edge
   * - A read decrementing a pin count in the cycle that a lookup increments
       it or chooses that line as a victim
     - read pops the line that the decision pins, and read unpins a way of
       the set while the decision allocates
   * - Orphan allocation racing a lookup of the orphan's own set
     - stale tag hit on the orphan taken at the previous edge
   * - A lookup of another index in the set whose victim was just chosen
     - stale tag hit on the victim of the previous edge
   * - A release decided while reads of the previous element are in flight
     - read issued while the previous read is still in flight
   * - Core reset with misses outstanding, and fills afterwards
     - core reset with misses outstanding, fill written after a core reset,
       and unmatched fill dropped

What the models leave out
-------------------------

Tag parity and parity injection are not modelled, so a pinned way with a
parity error is not checked. The message model takes each bank as atomic and
has one way, so orphans taken from another set are only in the pipeline model.
The pipeline model has one bank, sends every miss request at its decision edge
(the arbiter's delay and a fill arriving before its request has left are only
in the message model), and picks the lowest eligible way as victim. The tag
sweep after a core reset takes no cycles. ``status_resident`` never saturates
at these queue depths. The orphan scan steps one line a cycle in a fixed order.
The element table, dispatch across banks and the output crossbar are only in
the message model, and the output skid buffer is in neither.

Rules the specification must carry
----------------------------------

These were decided while writing the models. Each is checked by them unless
it says otherwise.

#. Every lookup reserves a FIFO slot, a miss-table entry and a pointer-queue
   entry before it is sent. The bank returns a credit only while the
   reservations outstanding are fewer than the free FIFO slots, free miss-table
   entries and free queue entries, counted after the edge's updates. Every
   decision, hit, merge or miss, gives back one reservation.
#. The tag port reads from the lookup FIFO's head first and from the dispatch
   register otherwise. A lookup goes into the FIFO when the FIFO is not empty,
   when the tag port writes at that edge, or while the decision is held.
#. The miss-table match uses the live table, which includes the entry written
   at the previous decision edge, and a match is a merge ahead of any tag
   match.
#. The compare uses the tag SRAM output for the lookup's set with the previous
   decision's tag write applied when its set is the lookup's set. For a normal
   allocation that write is (valid, new tag) at the lookup's set and the
   victim's way. For an orphan it is (invalid) at the orphan's own set and way.
#. A tag match on a line that has a miss-table entry is a miss. With rule 4
   in place the models never need this rule (they pass without it), but it is
   kept as the architecture states it. Without rule 4 it is not enough, see
   the second counterexample below.
#. A lookup whose miss-table entry is retired by a fill at its own decision
   edge counts as a merge, and its queue entry is resident, because the fill
   marks every entry of the line, including one pushed at that edge.
#. A way is a victim only if its pin count (the register, without the
   decrement of a read at the same edge) is zero and it has no miss-table
   entry. A pin count takes an increment and a decrement at the same edge.
#. The orphan candidate is used only if, in the decision cycle, its pin count
   is zero and it has no miss-table entry. The scan's own flag from the
   previous cycle is not enough.
#. When no way and no orphan candidate qualify, the decision holds. The
   compare register keeps the lookup and the tags with the forwarding of rule 4
   applied (a held lookup that kept the raw SRAM output would hit a stale tag
   once the victim's fill has retired its entry), no tag is read, no entry is pushed and the lookup is decided again
   in every cycle. Because pin counts only fall during a hold, it ends within
   one round of the scan.
#. A fill is written only in a cycle without a read. Its miss-table entry
   retires and the entries of its line become resident at the edge of the
   SRAM write and not before. A fill that matches no entry is dropped and
   counted.
#. ``status_resident`` at an edge is the resident head count of the queue as
   it stood in the cycle before. The top requests a read in a cycle only if
   that value covers the read and every earlier read whose pop it does not yet
   show, which with this timing is the read requests of the current and the
   previous cycle.
#. A release commits all reads of its element at once, and the sequencer's
   subtraction for a bank counts the committed reads that ``status_resident``
   does not yet show, whether or not they have been issued.
#. A fill may retire an entry whose miss request has not left. The request is
   then not sent, or, if it is already on ``miss_valid``, it completes and its
   fill is later dropped (message model only).
#. Because a credit needs a free FIFO slot (rule 1), the lookup FIFO never
   overflows, which the pipeline model checks. A one-entry skid buffer with
   eight credits would overflow. Two misses and two more lookups reach one
   bank in consecutive cycles, the tag port writes at the two edges after the
   misses' decisions, and the third and fourth lookups both wait for it. This
   is reasoned, not checked, since the models have two credits.

Counterexamples as directed tests
---------------------------------

Each failing run below breaks one rule of the correct model. The stimulus is
given at the ports of the interface specification (indices are chosen so that
the named ones fall in one bank and, where stated, in one set). "Set S" means
index bits 5:0 equal. Each case is a directed testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Broken rule and failure
     - Stimulus
     - Expected outcome
   * - Sequencer does not subtract committed reads (rule 12). Message model:
       "read of an empty pointer queue"
     - Two elements back to back whose only used vertex is index A of one
       bank (other vertices masked). A misses, and its fill arrives after
       both elements are accepted.
     - The second element is not released until the first one's read has
       left and the second lookup's entry is resident. Both elements give
       A's record on vertex 0, in order.
   * - No forwarding (rule 4), with the filling-line miss of rule 5 kept.
       Pipeline model, both configurations: "entries of one line belong to
       one index"
     - Indices Z and X in one set of one bank, every other way of the set
       pinned by an index Y of an element that is not released, and no
       orphan candidate ready. Z is resident and unpinned in its way.
       Lookup X, lookup Z in the next cycle, then X's fill as soon as
       ``fill_ready`` allows.
     - Z counts as a miss (one request for Z) and Z's vertex gets Z's
       record, never X's. In the failing run Z's stale tag is a miss only
       while X's line is filling. Z's decision holds for an orphan, X's fill
       retires the entry during the hold, and Z then hits X's line. The held
       tags must carry the forwarded write.
   * - Orphan candidate trusted from the scan's flag (rule 8). Pipeline
       model, 1-way configuration: "a pinned line is replaced". The run's
       trace takes a line allocated at the previous edge, and the case below
       is the same race through a hit
     - One bank. Index C resident and unpinned in a way of set 1, so that the
       scan holds it as the orphan candidate. Every way of set 0 pinned by
       vertices of an element that is not released. Lookup C (a hit) and, in
       the next cycle, lookup B of set 0 (a miss that needs an orphan).
     - B does not take C's line. C's vertex gets C's record and B's vertex
       gets B's record after B's fill.
   * - Fill marks entries resident when it enters the fill register (rule
       10). Pipeline model: "read of a line whose record is not written"
     - Keep ``read_valid`` busy in one bank with resident vertices of
       earlier elements while the fill of a missed index B arrives and an
       element using B is next in line.
     - ``fill_ready`` stays low while the reads run. B's vertex is released
       only after the fill is written, and carries B's record.
   * - A merge pushed at the fill's write edge is not marked resident (rule
       6). Pipeline model: "an entry that is not resident waits for a fill"
     - At the bank's ports: lookup B misses. Later, ``lookup_valid`` for B
       in the same cycle as ``fill_valid`` for B, with ``read_valid`` low in
       the next cycle, so that the fill is written at the second lookup's
       decision edge.
     - The second lookup counts as a merge and sends no request
       (``event_merge``), and its entry is counted by ``status_resident``.
       Without the rule the bank stops releasing for good.
   * - Top subtracts only the current read (rule 11). Pipeline model:
       "read of a non-resident entry" or "read of an empty pointer queue"
     - One bank: lookup A (miss) and B (miss), A's fill, then lookup A
       again (hit). Reads in two consecutive cycles while B is still
       missing.
     - Only A's two entries are read. B's vertex waits for its fill.

Two more directed cases come from the covers rather than from failures: a
lookup of an index in the cycle right after its own allocation must count as
a merge with one request, and a core reset with misses outstanding followed by
the old fills must give ``DROPPED_FILLS`` equal to the old fills that find no
new miss, with every later element correct.

Runs
----

One run of ``make model`` on 4 threads, with Rumur v2025.02.02, gave these
results:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``messages``
     - no error, 4,499,403 states
   * - ``pipeline_ways``
     - no error, 4,860,027 states, every cover reached
   * - ``pipeline_orphan``
     - no error, 745,753 states, every cover reached

``make model-broken`` failed every broken rule with the message in the table
above. The search runs on several threads, so the first counterexample found,
and its message, can differ from run to run within the class named there.
With only the filling-line miss removed (rule 5), both pipeline
configurations pass, with the same state counts as the correct model.
