Interface of the vertex gather cache
====================================

The gather cache ``gather_cache`` takes elements of a finite-element mesh from
the mesh streamer, looks up the eight vertex records of each element, fetches
the missing records from the NoC and sends every element's records to the
compute tile in the order in which the elements arrived. This page gives what
is seen at the ports and registers, fully enough to verify the block from it.
*Plan of the vertex gather cache* explains how the block does it.

All data ports use a valid/ready handshake. A transfer takes place at a rising
edge of the port's clock where both valid and ready are high. Once valid is
high, the sender holds it and the payload until the transfer. The receiver may
drive ready at any time, and ready may depend on valid.

Ports
-----

Every port below is timed on ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     - Register clock, 400 MHz, from the same divider as ``clk``. Its rising
       edges coincide with every other rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - Register and sensor reset, active low
   * - ``sensor_clk``
     - in
     - 1
     - Sensor reference clock, 50 MHz, asynchronous to the others
   * - ``element_valid``, ``element_ready``
     - in, out
     - 1, 1
     - Element handshake
   * - ``element_index``
     - in
     - 256
     - Vertex ``k`` (0 to 7) global index in bits ``32k+31:32k``
   * - ``element_mask``
     - in
     - 8
     - Bit ``k`` high: vertex ``k`` is used
   * - ``element_tag``
     - in
     - 16
     - Tag returned with the element's records
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - Fill handshake
   * - ``fill_data``
     - in
     - 288
     - Index in bits 31:0, record in bits 287:32
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - Miss request handshake
   * - ``miss_index``
     - out
     - 32
     - Index whose record is requested
   * - ``vertex_valid``, ``vertex_ready``
     - out, in
     - 1, 1
     - Vertex output handshake
   * - ``vertex_data``
     - out
     - 512
     - Lane 0 (even vertex) in bits 255:0, lane 1 (odd vertex) in bits 511:256
   * - ``vertex_keep``
     - out
     - 2
     - Bit ``n`` high: lane ``n`` carries a used vertex
   * - ``vertex_tag``
     - out
     - 16
     - The element's tag, on all four beats
   * - ``vertex_last``
     - out
     - 1
     - High on the fourth beat of an element
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave on ``s_axi_aclk``: ``awaddr[7:0]``, ``awvalid``,
       ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``,
       ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode, low in functional operation. While it is high the reset
       ports reach their domains directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain inputs and outputs. The chains are stitched after
       placement, so ``scan_out`` is low at RTL. In the layout it shows the
       last flop of each chain and has no defined value in functional
       operation

Supplies are ``VDD`` and ``VSS`` for the block and ``VDD_SENSOR`` for the
thermal sensor alone.

Elements and records
--------------------

An element is accepted when ``element_valid`` and ``element_ready`` are high
at a rising edge of ``clk``. Each used vertex (mask bit high) is a lookup of
its 32-bit index. The record of an index is the 256-bit value that the NoC
returns for it in a fill. Records are taken as constant, and every fill of
one index carries the same record while the cache runs.

Every accepted element leaves on the vertex port as exactly four beats, in
the order in which the elements were accepted. Beat ``b`` (0 to 3) carries
vertex ``2b`` on lane 0 and vertex ``2b+1`` on lane 1. A used vertex gives its
record with its keep bit high. An unused vertex gives a zero record with its
keep bit low. An element whose mask is all zero still gives four beats, with
both keep bits low on each. Duplicate indices in an element, or in elements
close together, are looked up and returned each time.

The bank of an index is given by three XOR masks:

.. list-table::
   :header-rows: 1

   * - Bank bit
     - Mask over index bits 31:0
   * - 0
     - ``0xBF7EFDF9``
   * - 1
     - ``0x6AD5AB52``
   * - 2
     - ``0x48912244``

Bank bit ``b`` is the XOR of the index bits that mask ``b`` selects. Indices
``i`` and ``i+1`` always fall in different banks, and the eight indices of an
aligned group of eight fall in all eight banks. The set of an index within its
bank is index bits 5:0.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With all lookups hitting, and with the two vertices of every beat in
different banks, one element leaves every 4 cycles while ``vertex_ready``
stays high. Indices ``i`` and ``i+1`` in each beat meet that condition. With
indices drawn uniformly at random, one beat in eight has both vertices in one
bank and costs a cycle, which gives about 4.5 cycles an element. From
release 1.2, while the thermal throttle is in effect, the intake is one
element every 16 cycles instead (see *Thermal throttle*).

Hit latency is counted from the rising edge that accepts the element to the
rising edge that loads its first beat into the vertex output register (after
which ``vertex_valid`` is high, so the beat can transfer at the next edge at the
earliest), with the cache otherwise idle and every lookup hitting. It is 11
cycles when the two vertices of every beat fall in different banks, and at
most 16 when all eight fall in one bank.

Misses and fills
----------------

A lookup that finds neither its index resident nor a miss for it
outstanding in its bank sends one miss request with that index. A miss takes
an invalid way of its set before a valid one. Lookups of an index whose miss
is still outstanding in the bank merge with it and send nothing. Requests from different banks leave in an order that is free.
There is one exception. If a fill of the index is accepted before the request
has left the bank (a fill of a miss sent before a core reset), the record is
written and the request is never sent, because nothing would answer it.

A fill is accepted when ``fill_valid`` and ``fill_ready`` are high. It goes to
the bank of its index. If that bank has a miss outstanding for the index, the
record is written and every element waiting for it can be released. If not,
the fill is dropped and counted. ``fill_ready`` is low while the target
bank's fill register is full, which happens when a fill arrives while that
bank's data array is busy with reads. The NoC must answer every miss request
with one fill of the same index, in any order and after any delay, and must
accept miss requests while it waits for ``fill_ready``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lookups of one index in one element, or in consecutive cycles
     - One miss request, and both vertices get the record
   * - Lookup of an index in the cycle that its fill is written
     - Counted as a merge or a hit, never a second request
   * - Fill and record read in one bank in one cycle
     - The read goes first, and the fill waits in the bank's fill register
   * - Fill that matches no outstanding miss
     - Dropped, counted in ``DROPPED_FILLS``
   * - Two fills of one index, one requested
     - The first is written, and the second is dropped and counted
   * - More than four indices of one element in one set of one bank
     - All are resident together. The extra lines are borrowed from other
       sets and serve only the vertices that point at them
   * - Misses from several banks in one cycle
     - Sent one at a time, order free
   * - AXI write and read in one cycle
     - Order free, and each completes normally
   * - Write of ``THERMAL`` in the cycle that an element is accepted
       (release 1.2)
     - The element is accepted. Whether the next one waits for the gap is
       set by the bounds of the thermal throttle
   * - Code that crosses ``LIMIT`` during a register-domain reset
       (release 1.2)
     - The reset clears ``SENSOR_VALID`` and ``THERMAL``, so the condition is
       low until software writes ``THERMAL`` again and a code is delivered

Registers
---------

The registers sit on the AXI4-Lite port, 32 bits wide, at byte addresses that
are multiples of four. ``wstrb`` selects the bytes written. A read of an
address not in the table returns zero with ``SLVERR``. A write there, or to a
read-only register, changes nothing and is answered with ``SLVERR``. An
address with bit 1 or bit 0 set is not in the table. Other
accesses are answered with ``OKAY``. Bits that the table does not name read
zero, and writes to them are ignored. The slave handles one write and one read
at a time, and a write waits until both its address and its data are valid.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``IDENT``
     - RO
     - Constant ``0x47430001``
   * - 0x04
     - ``CONTROL``
     - RW
     - Bit 0 ``SENSOR_ENABLE``: the sensor converts while high. Reset 0
   * - 0x08
     - ``STATUS``
     - RO
     - Bit 0 ``CORE_READY``: the core domain is out of reset and has
       cleared its tags. A read accepted up to edge 5 of a core reset
       (section Resets) can return 0. Every other read returns 1. Bit 1
       ``SENSOR_VALID``: a code has arrived since the register domain's
       reset. Bit 2 ``THROTTLED``, from release 1.2: the
       throttle's condition holds (see below)
   * - 0x0C
     - ``SENSOR_CODE``
     - RO
     - Bits 9:0 the last code delivered by the sensor handshake, zero until
       the first. Bits 31:16 count the codes delivered, wrapping
   * - 0x10
     - ``PARITY_INJECT``
     - RW
     - Bits 2:0 ``BANK``, reset 0, bit 8 ``ARM``. Writing ``ARM`` high arms
       that bank to write its next tag entry with inverted parity, and a
       write with ``ARM`` low changes no arm. A read gives ``BANK`` and, in
       bit 8, whether the bank now in ``BANK`` is armed
   * - 0x14
     - ``THERMAL``
     - RW
     - From release 1.2. Bits 9:0 ``LIMIT``, reset 0x3FF. Bit 16
       ``THROTTLE_ENABLE``, reset 0. In release 1.1 the address is not in
       the table, so it answers ``SLVERR``
   * - 0x20
     - ``HITS``
     - RW
     - Lookups that found their record resident. A write
       clears it, whatever its data and ``wstrb``
   * - 0x24
     - ``MISSES``
     - RW
     - Lookups that allocated a line and a miss. A write
       clears it, whatever its data and ``wstrb``
   * - 0x28
     - ``MERGES``
     - RW
     - Lookups that merged with an outstanding miss. A write
       clears it, whatever its data and ``wstrb``
   * - 0x2C
     - ``DROPPED_FILLS``
     - RW
     - Fills accepted that matched no outstanding miss. A write
       clears it, whatever its data and ``wstrb``
   * - 0x30
     - ``PARITY_ERRORS``
     - RW
     - Lookups that read a tag entry with a parity error. A write
       clears it, whatever its data and ``wstrb``

Every lookup counts exactly once as a hit, a miss or a merge. Every fill
accepted either answers exactly one counted miss or is counted as dropped, so
with no core reset since the counters were cleared, and nothing in flight,
the fills accepted equal ``MISSES`` plus ``DROPPED_FILLS``. The counters are
32 bits wide, wrap, and count every event, including events in several banks
in one cycle. A counter write clears the counter at the ``clk`` edge after
the one at which ``BVALID`` rises, and drops the events that reach the
counter up to that edge, so a read accepted after ``BVALID`` counts only
later events.

A tag entry with a parity error makes that way miss. An injected error is
seen by the next lookup of that set whose tag compare reads the entry. The
injection is consumed by the bank's next tag write, which is the next
allocation of a line in that bank. The line's data is unaffected.

Thermal sensor
~~~~~~~~~~~~~~

While ``SENSOR_ENABLE`` is high, the sensor gives a 10-bit code after each
conversion. Each code crosses to the register domain by a request and
acknowledge handshake, and ``SENSOR_CODE`` shows the latest one. Codes that
arrive while a handshake is in progress are dropped, and the count in bits
31:16 counts only the codes delivered.

Thermal throttle
~~~~~~~~~~~~~~~~

From release 1.2 the cache slows its own intake while its sensor reads hot,
with no software in the loop. The throttle's condition holds while
``THROTTLE_ENABLE`` is high, ``SENSOR_VALID`` is high and the code in
``SENSOR_CODE`` bits 9:0 is greater than or equal to ``LIMIT``.
``THROTTLED`` shows that condition, formed from the values that reads of
``THERMAL``, ``STATUS`` and ``SENSOR_CODE`` sampled at the same edge would
return.

While the throttle is in effect, an element is accepted no earlier than the
16th rising edge of ``clk`` after the edge that accepted the previous element,
whether that element was accepted before or during the throttle. The intake
then falls to one element every 16 cycles, a quarter of the full rate. The
throttle only adds that gap. It never holds ``element_ready`` low at or after
the 16th edge after the previous accepted element, so a sustained run with
hits spread across the banks gives exactly 16 cycles an element. Elements
already accepted, lookups, misses, fills and the vertex port are not
affected. With the throttle not in effect every figure of release 1.1 holds.

The throttle follows its condition in hardware, with no read needed. It takes
effect, or ends, within these bounds:

- no later than 8 rising edges of ``clk`` after the edge at which ``BVALID``
  rises for a write of ``THERMAL`` that changes the condition;
- no later than 40 rising edges of ``clk`` (50 ns) after the ``sensor_clk``
  edge that launches a code that changes the condition and is then delivered
  to ``SENSOR_CODE`` (its count advances for it). The sensor presents the
  code 4 ns after that edge, the block takes it at the next ``sensor_clk``
  edge, and the handshake into the register domain and the path to
  ``element_ready`` take the rest.

Between a change of the condition and its bound, either rule may apply to an
acceptance. For example, with ``LIMIT`` at 0x3FF and a code of 500 delivered,
a write of ``THERMAL`` with ``LIMIT`` 400 and ``THROTTLE_ENABLE`` high
answered at edge ``W`` may still let elements through 4 cycles apart up to
edge ``W+7``. From edge ``W+8`` every acceptance comes at least 16 edges after
the one before it, although ``STATUS`` read right after the write already
shows ``THROTTLED`` high.

Resets
------

Each reset is synchronized to its own clocks, for assertion and release alike,
so every port changes only on a clock edge. No port accepts a transfer while
the logic behind it is in reset. The core reset passes five flops before the
core logic sees it, and the register domain learns of it from the second, so
the AXI port closes before the core logic takes its reset at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 cycles of ``clk``
     - Clears every element, lookup, miss and count in the core domain,
       including the parity-injection arm. Outstanding misses are abandoned.
       Count the rising edges of ``clk`` from the first that samples
       ``rst_n`` low as edge 1. The core logic takes its reset at edge 6 and
       at every edge after it while ``rst_n`` stays low. ``element_ready``,
       ``fill_ready``, ``miss_valid`` and ``vertex_valid`` are low after
       edge 5, and the AXI ready signals are low after edge 5 at the latest,
       so no port transfers at or after the edge where the reset takes
       effect. Transfers up to edge 5 are taken and then abandoned. The ports
       stay low until the tag arrays are cleared, and ``element_ready`` rises
       at most 80 edges after the first edge that samples ``rst_n`` high, and
       the AXI ready signals follow on the next register-clock edges.
       Register-domain state is kept, ``THERMAL`` included. From release 1.2
       the throttle's core-domain state is cleared, and the gap rule applies
       again from the first element accepted after the reset.
   * - ``s_axi_aresetn`` alone
     - 4 cycles of ``sensor_clk`` (80 ns)
     - Clears ``CONTROL``, ``BANK`` and the sensor code, count and
       handshake, and any AXI access in progress. From release 1.2 it also
       clears ``THERMAL``, so the throttle has ended by the time the reset
       ends. The AXI ready signals stay low until the sensor domain's
       release has returned to the register domain. Core domain state,
       counters included, is kept.
   * - Both
     - The longer of the two
     - Both of the above

A fill that arrives after a core reset is matched by index like any other.
The fill of a miss sent before the reset can therefore answer a new miss of
the same index, and the fill of the new request is then dropped and counted.
Because records are constant, the data stays correct. A core reset empties
the cache only once the fills of its earlier misses have drained.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are low. With
``test_mode`` high a reset port held low resets its domain directly, and a
domain leaves reset once its port is high and its synchronizer's last stage,
which the chains load, is high. With
``scan_en`` high the 16 chains shift from ``scan_in`` to ``scan_out`` on every
clock port. Each chain holds one partition chain and a share of the top's
flops.

Bank partition ports
--------------------

The partition ``cache_bank`` sits between the top's dispatch, sequencer,
miss arbiter and fill distributor. Every output comes from a flop. All ports
are on ``clk``, and ``rst_n`` here is the core domain's synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronized core reset (synchronous, active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan enable and the two partition chains
   * - ``lookup_valid``, ``lookup_index``
     - in
     - 1, 32
     - One lookup. The top sends one only while it holds a credit
   * - ``lookup_credit``
     - out
     - 1
     - A one-cycle pulse returns one credit. After reset the bank returns
       eight credits, once its tags are cleared
   * - ``status_resident``
     - out
     - 5
     - Consecutive resident entries at the head of the pointer queue,
       saturating at 16
   * - ``read_valid``
     - in
     - 1
     - Pops the head of the pointer queue and reads its record
   * - ``read_data``
     - out
     - 256
     - The record. With ``read_valid`` sampled high at rising edge ``E``, it
       holds the record from edge ``E+1`` to edge ``E+2``, in every bank
   * - ``miss_valid``, ``miss_ready``, ``miss_index``
     - out, in, out
     - 1, 1, 32
     - Miss request to the top's arbiter
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 288
     - Fill for this bank, with ``fill_valid`` high only while ``fill_ready``
       is high
   * - ``event_hit``, ``event_miss``, ``event_merge``, ``event_fill_drop``,
       ``event_parity_error``
     - out
     - 1 each
     - One-cycle pulses, one per lookup or fill, for the top's counters
   * - ``inject_parity``
     - in
     - 1
     - One-cycle pulse that arms parity injection in this bank
   * - ``parity_armed``
     - out
     - 1
     - The injection is armed and not yet consumed
   * - ``init_done``
     - out
     - 1
     - The tags are cleared after reset
