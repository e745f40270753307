Design review of the vertex gather cache
========================================

The plan was reviewed twice against the requirements alone, by working
concrete cases through it, and the table holds every fault that a case
could show. Rows 1 to 14 come from the review of the first plan, and rows 15
to 20 from the review of the corrected plan. Rows 21 to 28 cover the thermal
throttle of release 1.2: rows 21 to 23 were found in the change request
itself and fixed before the interface was written, and rows 24 to 28 come
from a review of the interface and the ECO plan against the requirements. Every fix is part of *Plan of the vertex gather cache* and,
where it shows at the ports, of *Interface of the vertex gather cache*.

The last column names the testbench run (``+test=NAME``) and, where there
is one, the case that the reference model writes for it. The results of
the runs are kept with the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lookup X misses and takes way 3 of set S. Lookup Z, of another index
       that way 3 still holds, reads the tags before X's tag write, counts a
       hit and later gets X's record.
     - serious
     - The previous decision's set, way and new tag are forwarded into the
       compare, and a tag match on a line waiting for a fill under another
       index is a miss.
     - Run ``hazards``, cases ``HZX0`` to ``HZX3`` (X then Z in
       consecutive cycles) and ``HOTR`` with ``HOPR`` (the same with an
       orphan line).
   * - 2
     - Element E0's last read in bank 3 is registered but not yet popped
       when E1's release uses the older ``status_resident``, so E1 reads an
       entry whose fill has not arrived.
     - serious
     - The sequencer subtracts the reads that it has committed and the
       count does not show yet.
     - Run ``hazards``, case ``HREL``: back-to-back elements sharing a
       bank, the second waiting for a fill. The message model, which fails
       with the rule that leaves out the subtraction.
   * - 3
     - With all eight vertices in one bank the first pipeline gave a hit
       latency of 19 cycles, over the limit of 16.
     - serious
     - The tag SRAM address comes from the dispatch register, the read
       request drives the data SRAM enable, and the crossbar ends in the
       output register, which gives 11 cycles spread and 16 in one bank. No
       stage may be added.
     - Run ``latency``, cases ``1B2H`` and ``1B7H`` (all eight vertices
       in one bank, 16 or fewer) and ``SPRH`` (spread, 11). Run
       ``workload``, figure ``hit_latency_cycles``.
   * - 4
     - With indices hashed uniformly, one beat in eight has both vertices
       in one bank, which gives about 4.5 cycles an element, not 4.
     - serious
     - The condition for 4 cycles (the two vertices of every beat in
       different banks) is stated, and the uniform figure with it.
     - Run ``workload``, figure ``cycles_per_element`` (goal 4.0). Run
       ``uniform``, figure ``uniform_cycles_per_element``.
   * - 5
     - One-cycle core events fall between register-clock edges. Eight
       dropped fills in eight cycles count as four, and a parity-injection
       clear can be missed.
     - serious
     - Counters and the injection one-shot stay in the core domain and are
       read over the synchronous path. Injection arms one named bank.
     - Run ``hazards``, case ``DROP`` (unmatched fills back to back), and
       run ``parity``, case ``PALL`` (errors in all eight banks at once),
       counts compared exactly.
   * - 6
     - About 940 wires must pass the sensor's column on M2, M4 and M6, and
       a 40 um spine has too few derated tracks for them and its own
       wiring.
     - serious
     - A spine sized from the wire count and settled by the trial's global
       route. The trial found about 1,440 crossing nets, and the layout has
       a 69.12 um spine in an outline of 562.68 by 281.34 um (run 015).
     - Trial global route of the top, in "Runs 012 to 015: top placement
       and the congestion at the sensor's column".
   * - 7
     - The north and south bank rows sit a spine apart, wider than the
       channel limit of 12 um.
     - serious
     - The spine is the top's logic region, not a channel. The limit holds
       between neighbouring banks in a row (10.42 um as built, run 044).
       Rows 12 um apart would
       turn the north banks' pins away from the top logic and send about
       2,800 wires over the south row on M7 without repeaters.
     - Floorplan check: channels between neighbouring partitions at most
       12 um.
   * - 8
     - A flopped ready cannot stop the lookups already in flight when the
       miss table or the pointer queue fills, or when an allocation takes
       the tag port, so lookups are lost.
     - minor
     - Credits from dispatch, with entries reserved before the tag read
       and a buffer in the bank (row 15 enlarges it).
     - Run ``hazards``, cases ``HMTF`` (miss table full) and ``HPQM`` with
       ``HPQH`` (pointer queue full), with lookups in flight.
   * - 9
     - After a core reset, the old fill for index A answers a new miss of
       A, and the new request's fill is dropped.
     - minor
     - None in the logic. The outcome is specified, records are constant,
       and a core reset empties the cache only once fills have drained.
     - Run ``hazards``, cases ``HLA1`` and ``HLA2``: core reset with misses
       outstanding, the old fills arriving after the sweep.
   * - 10
     - A transfer completes at the edge where the reset takes effect,
       because ready is a synchronous-reset flop.
     - minor
     - Ready and valid are forced low by the reset synchronizer (row 18
       replaces the way this is done).
     - Run ``reset_sweep``: ``rst_n`` asserted in each cycle around
       element, miss, fill and vertex transfers.
   * - 11
     - AXI accepts a sensor register access while the sensor domain is
       still in reset, up to 60 ns after the register domain left it.
     - minor
     - AXI ready stays low until the sensor domain's release has returned
       to the register domain. A code reads as valid only after a
       handshake.
     - Run ``resets``: AXI read of the sensor code in the first cycle after
       a register reset of minimum length.
   * - 12
     - ``status_resident`` saturating at 8 holds back a release while the
       previous element still has reads committed in the bank.
     - minor
     - It saturates at 16 (5 bits).
     - Run ``hazards``, case ``HREL`` (row 2).
   * - 13
     - A blockage over the sensor on M1 to M5 leaves its pins unreachable.
       A single-cut via stack from M9 exceeds the drop limit at 0.6 mA,
       and the nearest bump site can be 35 um away.
     - minor
     - Pins reached from M6 with nothing on M1 to M5 in the ring. Via
       arrays of at least four cuts at each level, and a strap from the
       sensor's own bump site.
     - Keep-out check on the final layout. Static IR of ``VDD_SENSOR`` in
       sign-off.
   * - 14
     - Repeater stages on only the longest spine wires break the fixed
       read latency, so two records reach one lane in the same cycle.
     - minor
     - The read latency is equal in all eight banks, and no stage is added
       for one bank alone.
     - Run ``workload``, case ``STDY``: hits spread over all eight banks,
       far and near banks read back to back.
   * - 15
     - Back-to-back misses in one bank: each allocation's tag write takes
       the tag port, and a one-entry skid buffer overflows, so a lookup is
       lost.
     - serious
     - The buffer becomes an 8-entry lookup FIFO, bypassed when empty. The
       bank returns a credit only when a FIFO slot, a miss-table entry and
       a queue entry can all be reserved again.
     - Run ``hazards``, case ``H4BB``: four different missing indices of
       one element in one bank.
   * - 16
     - A lookup must allocate an orphan line, and the scan has no
       candidate ready, or a hit in the previous cycle has just pinned it.
       The decision can then neither stall nor allocate.
     - serious
     - The decision stage holds the lookup until a rechecked candidate is
       ready. Tag reads stop, the next lookup repeats its tag read, and
       arriving lookups queue in the FIFO.
     - Run ``hazards``, cases ``HPI1`` and ``HPI2``: all four ways of a set
       pinned behind a slow fill, then two new indices of that set in
       consecutive cycles.
   * - 17
     - A fill write meets a fixed-latency read on the single-port data
       SRAMs, so either the read is late or the fill is lost.
     - serious
     - Reads go first. The fill waits in a one-entry fill register, the
       bank drives ``fill_ready`` low while it is full, and the miss entry
       retires and the line's queue entries become resident only in the
       cycle of the write.
     - Run ``hazards``, cases ``HFRW`` and ``HFRD``: fills arriving while
       the bank's records are read.
   * - 18
     - Ready and valid gated by the asynchronously asserted reset change
       between clock edges, inside the neighbours' sampling window.
     - serious
     - Each reset is synchronized for assertion and release alike, so
       ready and valid fall on a clock edge.
     - Run ``reset_sweep``: ``rst_n`` asserted in each cycle of a
       transfer, from a random start state.
   * - 19
     - AXI accepts an access to a core-domain register while the core is
       in reset, so a counter clear or an injection is lost.
     - minor
     - The AXI ready signals are also low while the core domain is in
       reset or sweeping its tags.
     - Run ``resets``: an AXI read and write while only the core is in
       reset. Run ``reset_sweep``: a core reset in each cycle of an access
       to a core-domain register.
   * - 20
     - A plain XOR fold puts indices 31 and 32 in one bank, so the beat
       (31, 32) of an element holding 27 to 34 costs a cycle, and
       consecutive indices do not always fall in different banks.
     - serious
     - Three masks whose prefix XORs are never zero, so consecutive
       indices never share a bank.
     - Run ``latency``, cases ``R27M`` and ``R27H``: elements holding
       indices 27 to 34, at 4 cycles an element. Run ``workload``.
   * - 21
     - ``THROTTLED`` meant that the throttle is in effect, while the
       throttle may lag its condition. A write turns it on at edge ``W``, a
       read of ``STATUS`` two edges later returns 1, and two elements are
       then accepted 4 edges apart, which breaks the gap rule as written.
     - serious
     - ``THROTTLED`` shows the condition. The throttle follows it within
       stated bounds, and the gap rule holds for every acceptance once the
       bound has passed.
     - Run ``throttle``: ``STATUS`` read right after the write that turns
       the throttle on, with the gap assertion from the bound.
   * - 22
     - The bound after a sensor code counted from the first read that
       returned it, so a design that compared against a copy loaded only by
       reads met every rule and never throttled without software.
     - serious
     - The bound counts from the ``sensor_clk`` edge that launches a code
       that is then delivered, whether it is read or not: 40 edges of
       ``clk``.
     - Run ``throttle``: a code rises past ``LIMIT`` with no AXI read
       after it, and the gap is asserted from the bound.
   * - 23
     - "The nearest chain" and "chains within one flop of each other"
       cannot both hold once a dozen new flops land by the register block,
       which one chain passes.
     - serious
     - Each new flop joins a chain near it, behind a flop of its own
       clock, and the run record gives every chain's length before and
       after.
     - Run 065 (chain lengths), and the scan check on the changed layout.
   * - 24
     - A new flop joined to the nearest leaf of its clock can land behind a
       clock gate. On the gated clock of the element input registers the
       gap counter would stop once an element is accepted, and intake would
       stop for good. On the sensor code's register a ``THERMAL`` write
       would be lost.
     - serious
     - The ECO takes only leaves that reach the clock port through buffers
       and inverters alone, with no inversion, and lists the leaves taken.
     - Run 065 (leaves taken), the equivalence check of the changed layout
       with the patched RTL, and the testbench on the changed netlist.
   * - 25
     - The plan counted one gate on the element input path, but the
       acceptance passes the acceptance gate, the hold term and the merge,
       and the gap counter loads it too. No slack figure backed the claim.
     - serious
     - The plan gives release 1.1's slack on that path (124 ps at SS), puts
       the merge beside the ready flop and aims the ECO's setup repair at
       50 ps.
     - Run 065 (slack of the changed paths before and after), and the
       changed top's sign-off.
   * - 26
     - The read term merged at the ``RDATA`` data pins, if selected by a
       registered address alone, would change bit 2 while ``RVALID`` is high
       and ``RREADY`` low.
     - minor
     - Each new term is qualified by the handshake that loads its flop, as
       the plan now states.
     - Equivalence of the changed layout with the patched RTL, in which
       ``RDATA`` loads only on an accepted read.
   * - 27
     - ``s_axi_wstrb[2]`` has no load in release 1.1, and the plan gave
       input buffers only to the write data bits, so a decode without it
       would clear ``THROTTLE_ENABLE`` on a write with ``wstrb`` 0b0011.
     - minor
     - The plan lists ``s_axi_wstrb[2]`` with the new input buffers.
     - Run ``throttle``: writes of ``THERMAL`` with every ``wstrb``
       pattern.
   * - 28
     - The interface's example let elements through "up to edge ``W+8``"
       and applied the rule "from edge ``W+8``". ``THROTTLED`` was said to
       show the condition "in the same read", which one read of one
       register cannot show. A throttled figure of 16.0 to 16.2 passes a
       design that waits 17 cycles once in five elements.
     - minor
     - The example now ends at ``W+7``, and ``THROTTLED`` is defined from the
       values that reads sampled at the same edge would return. The figure
       stays as the specification gives it, and the testbench checks that
       no acceptance comes later than the 16th edge in the sustained run.
     - Run ``throttle`` (every spacing of the sustained throttled run).
