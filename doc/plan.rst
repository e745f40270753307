Plan of the vertex gather cache
===============================

The vertex gather cache sits between a mesh streamer and one compute tile of
a finite-element solver accelerator. The accelerator carries 16 such caches,
one per compute tile. Elements arrive in locality order, each with eight
32-bit global vertex indices, an 8-bit mask and a 16-bit tag. The cache looks
every used vertex up in one of eight banks, fetches the missing vertex
records from the NoC, and sends the eight 256-bit records of each element to
the compute tile in arrival order, two records a beat. What is seen at the
ports and registers is specified in *Interface of the vertex gather cache*,
and this plan does not repeat it.

We build the block in ASAP7 at 800 MHz as two hardened levels. The partition
``cache_bank`` is placed eight times (``u_bank0`` to ``u_bank7``). The top
``gather_cache`` holds the logic between the banks and the ports, the
register block and the thermal sensor (``u_sensor``), a black box of the
analog team with views that we write ourselves. As placed, a bank holds
about 22,400 cells and the top about 40,500 of its own, so the block comes to
about 219,500 cells and 48 SRAMs. Section Size gives the counts and why the
top grew past its first estimate.

Data flow
---------

An element is captured in the element input register and written to the
element table, the sequencer's in-order list of 32 elements. Dispatch hashes
each used index to a bank and sends up to two lookups a cycle, by aligned
pairs (vertices 2q and 2q+1). It sends at most one lookup a cycle to a bank
and only while it holds a credit for that bank. When the odd vertex of a
pair falls in the bank of the even one, it waits a cycle, and dispatch stops
at the first vertex that lacks a credit. Every bank therefore sees its
lookups in element order.

In the bank, the lookup reads the four tag ways of its set. In the next
cycle the bank compares the tags, checks parity, matches the index against
the miss table, and decides between hit, merge and allocate. The decision
pushes a line pointer into the pointer queue and raises that line's pin
count. An allocation takes a miss-table entry and sends a miss request
through the top's round-robin arbiter to the NoC. The fill comes back
through the fill distributor to the bank that the index hashes to, waits in
the bank's fill register for a free cycle of the data SRAMs, and is written
to its line. In that cycle the miss-table entry retires and every
pointer-queue entry of the line becomes resident.

Each bank reports ``status_resident``, the number of resident entries at the
head of its pointer queue. The sequencer releases the oldest element once
every bank covers that element's vertices, and then issues its reads, two a
cycle, one for each output lane. A read request drives the data SRAM enable
directly with the queue head as the address. The bank pops the head,
registers the record and lowers the line's pin count. The 8-to-2 response
crossbar merges the records into the vertex output register, and a skid
buffer behind it holds the beats in flight when ``vertex_ready`` falls.

Pipeline and hit latency
~~~~~~~~~~~~~~~~~~~~~~~~

The table follows one element with every vertex hitting in a different bank
through the rising edges that move it. Edge 0 accepts the element.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What is captured
   * - 0
     - Element input register
   * - 1 to 4
     - Dispatch registers, one aligned pair an edge
   * - 5
     - Tag SRAMs, last pair (the dispatch register drives the address
       through the lookup FIFO's bypass)
   * - 6
     - Decision register and pointer-queue push
   * - 7
     - ``status_resident`` register
   * - 8
     - Release decision and read-request registers
   * - 9
     - Data SRAMs (``read_valid`` sampled at edge E)
   * - 10
     - Bank record register (``read_data`` holds the record from E+1 to E+2)
   * - 11
     - Vertex output register (E+2), after which ``vertex_valid`` is high

That gives a hit latency of 11 cycles, which the testbench measures (run
040). We count it to the edge that loads the first beat into the vertex
output register. The beat can be taken at the following edge at the
earliest.

The worst hit is an element whose eight vertices all fall in one bank. The
bank takes one lookup a cycle, so dispatch uses edges 1 to 8 and the last
tag read is at edge 9. The decision follows at 10, the status at 11 and the
release with the first read request at 12. The data SRAMs give one record a
cycle, so the second read of the first beat is requested at 13, and its
record reaches the output register at 16. That is exactly the limit of 16
cycles, so no stage may be added anywhere on this path. A register on the
wires of the far banks alone is ruled out for another reason, because the
crossbar relies on the same read latency in all eight banks.

Throughput
~~~~~~~~~~

An element leaves as four beats and the output takes one beat a cycle, so
the best rate is one element every 4 cycles. Two other stages move two
vertices a cycle: dispatch, which sends one lookup a cycle to a bank, and
the data SRAMs, which give one record a cycle. Both hold the rate of 4
cycles only when the two vertices of every beat lie in different banks,
which is the condition under which the interface promises it. A beat whose
two vertices share a bank costs one extra cycle at dispatch and one at the
read, and the two stages overlap.

Locality order makes the condition common, because the hash puts indices i
and i+1 in banks b and b^1 for every even i (next section). With indices
drawn uniformly at random, both vertices of a beat share a bank with
probability 1/8, so an element takes about 4 × (1 + 1/8) = 4.5 cycles. The
testbench measures 4.000 cycles an element on its workload and 4.485 on
uniform indices (run 048). With all lookups hitting, the rate depends
on neither the pointer-queue depth nor the element-table depth.

Bank hash
---------

Bank bit b is the XOR of the index bits that mask b selects (masks
``0xBF7EFDF9``, ``0x6AD5AB52`` and ``0x48912244`` for bits 0, 1 and 2). The
set within the bank is index bits 5:0 and the tag is bits 31:6.

Going from i to i+1 flips bits 0 to k of the index, where k is the number of
trailing ones of i. The bank number then changes by the XOR of the masks'
columns 0 to k, a prefix XOR. So consecutive indices fall in different banks
exactly when no prefix XOR of the columns is zero. The table shows the first
six columns (bank bits 2:0) for our masks and for a plain three-bit XOR fold
of the index.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Index bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Column, our masks
     - 001
     - 010
     - 100
     - 001
     - 011
     - 001
   * - Prefix XOR, our masks
     - 001
     - 011
     - 111
     - 110
     - 101
     - 100
   * - Column, plain fold
     - 001
     - 010
     - 100
     - 001
     - 010
     - 100
   * - Prefix XOR, plain fold
     - 001
     - 011
     - 111
     - 110
     - 100
     - 000

The plain fold reaches zero at bit 5. Indices 31 (011111) and 32 (100000)
differ in exactly bits 0 to 5, so the fold puts both in bank 4, and an
element holding indices 27 to 34 has them together in one beat. With our
masks the prefix XORs, written out as numbers, run 1, 3, 7 and then count
down through 6, 5, 4, 3, 2, 1, 7 and repeat up to bit 31, so none is zero.
Indices 31 and 32 go to banks 5 and 1, and the four beats of 27 to 34 read
banks 1 and 6, 7 and 4, 5 and 1, and 0 and 3.

Column 0 alone is 001, so an even index and its successor always land in
banks b and b^1. Columns 0 to 2 are independent, so an aligned group of
eight indices covers all eight banks. Columns 6 to 8 (111, 001 and 011) are
independent too. Within every aligned block of 512 indices each pair of bank
and set therefore occurs once, and every bank uses all 64 of its sets,
although bits 5:0 feed both the set and the hash.

Bank partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Structure
     - Size
     - Built from
   * - Tag array
     - 64 sets, 4 ways, 28 bits
     - four ``fakeram7_64x28``, one a way. An entry holds the 26-bit tag,
       a valid bit and even parity
   * - Data array
     - 256 lines of 256 bits
     - two ``fakeram_256x128``, each holding half of every record. The
       line address is the set and the way
   * - Lookup FIFO
     - 8 lookups
     - flops, bypassed when empty
   * - Miss table
     - 8 entries
     - index, line, a pending flag (fill not yet written) and an unsent
       flag (request not yet sent), matched on index
   * - Pin counts
     - 256 lines of 7 bits
     - flops, raised at push, lowered at read
   * - Pointer queue
     - ``POINTER_QUEUE_DEPTH`` entries, 96 by default
     - 8-bit line pointer and a resident bit per entry
   * - Fill register
     - one fill
     - the 288-bit beat with its miss-table entry and line
   * - Record register
     - 256 bits
     - flops behind the data SRAMs

Pin counts
~~~~~~~~~~

A line's pin count is the number of pointer-queue entries that point at it.
It can reach the queue depth, when every entry points at one line, so the
count must hold 96 at the largest accepted depth. Seven bits hold up to 127.
Six bits would stop at 63, below even the middle of the range (64). A line
with a pin count above zero is never chosen as a victim.

Pointer-queue depth
~~~~~~~~~~~~~~~~~~~

Each entry holds one lookup between its decision and its read. The element
table holds 32 elements, which is 256 lookups, or 32 a bank on average. A
queue of 64 entries lets a bank take twice its average share of the
lookups in flight before its credits stop dispatch. At 32 entries any
unevenness between banks stalls dispatch as soon as misses hold the
release back, and at 96 a bank can take three times its share. The depth
therefore trades bank area against how well misses are hidden when the
indices crowd into a few banks. Hits are read a few cycles after their
push, so the hit rate does not depend on it. The depth moves the bank's
size more than any other parameter, and we accept 32 to 96.

The first synthesis at the slow corner gave 15,581 cells at 32 entries,
17,289 at 64 and 18,780 at 96 (run 001). We build the bank at 96, the top of
the accepted range, so that a bank can take three times its average share of
the lookups in flight before its credits stop dispatch. That costs about
1,500 cells a bank against a depth of 64.

Lookup FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

A lookup enters the tag read only with a miss-table entry and a
pointer-queue entry reserved for it, so the decision stage never finds
either full. The reservation is made by credits. After its tag sweep, the
bank returns eight credits as one-cycle pulses on ``lookup_credit``. Dispatch
spends one credit a lookup. The credit stays spent until the lookup's
decision has released what it reserved, and the bank returns a credit only
when a FIFO slot, a miss-table entry and a pointer-queue entry can all be
reserved again. Lookups in flight therefore never exceed the free miss-table
entries, the free queue entries or the FIFO space.

The lookup FIFO holds up to eight lookups while the tag port is busy, which
happens in the cycle after an allocation (the tag write) and while the
decision stage holds (below). When it is empty, the lookup from the port
goes straight to the tag SRAM address, so a hit loses no cycle. Eight
credits also cover the credit loop at one lookup a cycle. A credit spent at
dispatch edge d comes back at the earliest after the tag read (d+1), the
decision (d+2), the credit pulse (d+3) and the top's credit count (d+4), so
five lookups are in flight in a bank that takes one every cycle, and three
credits are left over for the tag writes and holds.

Allocation and orphan lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes an unpinned way of its set that has no fill outstanding, an
invalid one first, then one with a parity error. When
all four ways are pinned or filling, it takes an orphan line, which is any
unpinned line of another set that is not filling. The orphan's tag entry is
written invalid, so the line serves only the vertices that point at it and
returns to its own set once their reads have unpinned it. A background scan
looks at one set a cycle and keeps the first such line as the candidate.

Orphan lines are what keeps the cache from locking up. Take an element with
five different indices in one set of one bank. Its first four vertices pin
the four ways, and the fifth cannot have a way until the element is read,
which cannot happen before the fifth is resident. At most 96 lines are
pinned by queue entries and at most 8 are filling, so at least 152 of the
256 lines are free, and at most 26 sets can have no free line. The scan
finds a candidate within 27 cycles from any starting set.

Decision hold
~~~~~~~~~~~~~

The decision stage may hold a lookup when it must allocate an orphan line
and the scan has no candidate ready that is rechecked as unpinned and not
filling. This also covers a hit in the previous cycle that pinned the
candidate. While it holds, tag reads stop, the lookup behind it repeats its
tag read afterwards, and arriving lookups queue in the lookup FIFO. No
lookup is lost and a pinned line is never replaced.

Two more hazards sit in the compare cycle. The previous decision's set, way
and new tag are forwarded into the compare, because its tag write lands a
cycle later. A tag match on a line that is waiting for a fill under another
index counts as a miss.

Fill register and read priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data SRAMs have one port. Reads have fixed latency, so they always go
first, and a fill waits in the one-entry fill register for the first cycle
without a read. While the register is full the bank drives ``fill_ready``
low, and the top's ``fill_ready`` is that of the fill's target bank. The
miss-table entry retires, and the queue entries of the line become
resident, only in the cycle of the SRAM write. ``status_resident`` then never
counts a record that is not yet in the array.

The wait is bounded. Reads go only to released elements, whose records are
all resident, and the element that needs a waiting fill cannot be released
before the fill is written, so the reads of a bank stop at the latest when
the release reaches that element.

A fill is matched against the miss table as it arrives. One that matches no
outstanding miss is accepted, dropped and counted.

Tag parity and tag sweep
~~~~~~~~~~~~~~~~~~~~~~~~

A parity error makes that way miss and is counted, and a pinned way with a
parity error is not chosen as a victim. Software can arm one bank to write
its next tag entry with inverted parity, so the path can be tested. After a
core reset every bank writes all four ways of one set invalid a cycle, which
takes 64 cycles, and returns its first credits after that.

Sequencer
---------

The sequencer keeps, for each bank, the reads that it has committed and
that ``status_resident`` does not show yet. It adds an element's vertex
count in each bank when it releases the element, and takes a read off two
edges after the read request, when the pop has reached the status register.
The oldest element is released when, in every bank, ``status_resident``
less the committed reads is at least that element's vertex count there.

For example, bank 3 shows ``status_resident`` of 5, two reads of the
previous element are still committed there, and the next element has three
vertices in bank 3. Then 5 − 2 = 3 covers them, and bank 3 does not hold
the release back. Without the subtraction the sequencer would count the two
entries that are being read, and could read an entry whose fill has not
arrived.

``status_resident`` saturates at 16 (5 bits). An element needs at most 8
entries in one bank, and up to 8 reads of the previous element can still
be committed there, so the count must reach 16 for a release to follow the
previous element without a gap.

Reads leave in vertex order, one beat a cycle, with the even vertex on lane
0 and the odd one on lane 1. A beat whose two vertices share a bank takes
two cycles. The element table holds 32 elements. At one element every 4
cycles they cover a miss round trip of up to about 128 cycles (160 ns)
before dispatch stalls.

Response crossbar and output
----------------------------

Each lane is an AND-OR tree over the eight banks' records along the spine,
selected by a delayed copy of the read requests, and ends in the vertex
output register. The read latency is the same in all eight banks, so the
selects are the read requests delayed by two stages. A masked vertex gives
a zero record with its keep bit low.

The skid buffer behind the output register holds four beats. The sequencer
issues a beat only while the beats in the output register, the skid buffer
and the three read stages together number fewer than five. At the full
rate that count is four (one beat at the port and three in flight), so the
limit never slows a stream. When ``vertex_ready`` falls, the sequencer can
still issue one more beat, and the beat at the port plus four behind it fit
in the output register and the four entries.

Misses and fills
----------------

Each bank sends its misses in allocation order. The miss arbiter takes one
bank at a time, round robin, onto the miss request port, and the order
between banks is free. The fill distributor takes fills into two input
registers near the fill port and moves the older one onto the shared
288-bit fill bus, with a valid for the bank that its index hashes to. A fill
on the bus waits for that bank's ``fill_ready`` and holds back the fills
behind it.

A core reset abandons outstanding misses. A fill that arrives afterwards is
matched by index like any other, so it can answer a new miss of the same
index, and the fill of the new request is then dropped and counted.
Records are constant while the cache runs, so the data stays correct.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Clock
     - Port
     - Frequency
     - Relation
   * - ``core_clk``
     - ``clk``
     - 800 MHz
     - Main clock, the banks and the top's datapath
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 400 MHz
     - Divided from the core clock outside the block, rising edges aligned
       with every other core edge, timed as synchronous
   * - ``sensor_clk``
     - ``sensor_clk``
     - 50 MHz
     - Asynchronous to the others
   * - all three
     - all three
     - 100 MHz
     - Scan shift (mode ``shift``)

The register clock enters as its own port, so the register interface gets
its clock at the boundary. Crossings between the core and register clocks
are timed as ordinary paths. The tightest is 1.25 ns, from a register edge
to the next core edge or from the core edge between two register edges to
the next register edge. A one-cycle core event can fall between two
register edges, so the event counters and the parity-injection one-shot
stay in the core domain and are read over this synchronous path.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Crossing
     - Signals
     - Scheme
   * - Register to core
     - counter clears, parity injection and its bank
     - synchronous path. Commands cross as toggles, and the core turns each
       change into one pulse
   * - Core to register
     - counters, parity armed, core ready
     - synchronous path
   * - Register to sensor
     - ``SENSOR_ENABLE``
     - two-flop synchronizer, then a flop that drives the sensor's enable
       (1 ns setup at the sensor)
   * - Sensor to register
     - sensor code
     - request and acknowledge, each through a two-flop synchronizer. The
       code is held still from the request's rise until the acknowledge has
       come back
   * - Sensor macro to sensor domain
     - code and valid, 4 ns after the sensor clock
     - synchronous, captured by the sensor interface
   * - Sensor domain to register
     - release of the sensor domain's reset
     - two-flop synchronizer
   * - Reset ports to every domain
     - ``rst_n``, ``s_axi_aresetn``
     - reset synchronizer in each domain (section Resets)

The held sensor code reaches the register domain without a synchronizer.
Its path is bounded by a maximum delay of one register-clock period, which
is shorter than the two synchronizer stages that the request passes, so the
code is stable before it is taken.

Resets
------

The resets are stated in *Interface of the vertex gather cache*, section
Resets. ``rst_n`` passes five flops in the core domain, and the register
domain closes the AXI port from the second. Every other reset passes two
flops in each domain that it feeds. Both edges of a reset pass the flops,
so ready and valid outputs change only on a clock edge, from flops or from
gates of synchronized signals, never on an asynchronous path. Flops other
than synchronizers use synchronous reset, so they can be scan flops. Clock
gates feed only data registers that need no reset, and every flop that
holds control state runs on the ungated clock, so one edge with the
synchronized reset low clears it. In test mode a reset port also resets its domain directly. The test
path is an AND of the port with the synchronizer's last stage rather than a
mux, because synthesis built the mux with a redundant term that kept a timing
arc from the port to every reset load in functional operation (run 023).

``rst_n`` alone clears the core domain: elements, lookups, misses, pin
counts, counters and the parity-injection arm. Outstanding misses are
abandoned. After the release every bank sweeps its tags for 64 cycles, and
the core ports stay closed until the sweep ends. The AXI ready signals are
also low while the core domain is in reset or sweeping, so no AXI access
reaches core-domain logic in reset. The register domain keeps its state.

``s_axi_aresetn`` alone clears the register and sensor domains: the control
register, the sensor code, its count and handshake, and any AXI access in
progress. The core domain, its counters included, keeps its state. The
sensor domain takes the same reset through its own synchronizer and leaves
reset up to three sensor periods, 60 ns, after ``s_axi_aresetn`` rises (one
period to the first sensor edge, one more if that sample is lost, and one
for the second flop). Its release then passes two register-clock flops,
another 5 to 7.5 ns, and only then can the AXI ready signals rise. Without
this, AXI could read the sensor code while the sensor domain is still in
reset.

The minimum lengths follow from the synchronizers. A reset is asynchronous,
so the edge nearest to its fall can resolve either way. Held for four
periods of the slowest clock that it feeds, it is still sampled low at two
edges or more, against the one edge that the synchronous-reset flops need.
For ``rst_n`` that is four core cycles (5 ns). For ``s_axi_aresetn`` the
slowest clock is the sensor clock, which gives 80 ns, and the register
domain then sees 32 edges. When both are asserted, the longer length
applies. Every clock must run while its reset is asserted.

Test
----

The design is full scan. Scan flops are swapped in after the floorplan and
stitched by location after a first global placement. Once the clock tree
is built, each chain keeps its members and is reordered so that flops on
one clock leaf follow each other, which leaves most scan links with no
skew to repair (run 051). Each bank has two
partition chains, and each of the 16 top chains holds one partition chain
and an equal share of the top's flops. A chain that passes from one clock
to another does so through a lockup latch. Clock gates are the kit's ICG,
with the test enable tied to ``scan_en``, so gated registers shift. With
``test_mode`` high the reset ports reach their domains directly, so the
resets are controlled from their ports during capture once the chains have
loaded the synchronizers' last stages high. In the shift mode every clock
port carries a 100 MHz shift clock under its functional clock name.

Size
----

Before synthesis the requirements estimated 22,000 cells a bank and 16,000
at the top, about 192,000 for the block as placed. A placed count holds the
logic and clock cells after the clock tree and every repair, and taps and
fill are counted apart. The table gives the counts of both releases, read
from the final DEF of each level: release 1.0 from the clean sign-off run
048, and release 1.1 from the clean sign-off run 064 (commit 43438d5). The
earlier clean runs of release 1.1 placed 32,764 (run 056), 32,576 (run 059)
and 30,676 (run 062) at the top.
The SRAMs' own clock buffers count with the clock cells.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Cells
     - Bank 1.0
     - Bank 1.1
     - Top 1.0
     - Top 1.1
   * - Synthesized cells left after repair, with the gates that repair
       remapped
     - 18,683
     - 18,785
     - 18,386
     - 18,450
   * - Buffers of the timing and slew repair
     - 679
     - 531
     - 9,516
     - 7,629
   * - Port buffers
     - 633
     - 634
     - 811
     - 1,242
   * - Clock tree buffers, and at the top the inverters that delay the
       register and sensor clocks
     - 242
     - 245
     - 1,231
     - 743
   * - Hold buffers and delay cells
     - 2,132
     - 459
     - 10,570
     - 1,546
   * - As placed
     - 22,369
     - 20,654
     - 40,514
     - 29,610
   * - Taps
     - 1,390
     - 1,386
     - 3,747
     - 3,747
   * - Fill
     - 136,574
     - 140,297
     - 1,245,797
     - 1,273,240

The whole block places 219,466 cells in release 1.0 and 194,842 in release
1.1 (eight banks and the top).

Release 1.1 targets
~~~~~~~~~~~~~~~~~~~

None of the hold and repair buffers serves the function, and each costs
leakage, clock load and routing on the spine. Release 1.1 sets these
targets, which the sign-off configurations hold as goals on cells as placed
and the targets check holds for the hold buffers and the whole block:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Bank
     - Top
     - Whole block
   * - Cells as placed, at most
     - 21,000
     - 30,000
     - 198,000
   * - Hold buffers, at most
     - 1,000
     - 3,000
     -

Every result of release 1.0 must hold as well.

Release 1.0's hold buffers came from three causes (run 050). The repairs
after the clock tree and on global routes padded hold to 15 ps on their own
estimates, which read the top's hold a median 13.5 and 6.7 ps worse than
sign-off. The scan chains were stitched before the tree, so 76% of the
top's scan links joined flops on different clock leaves, and the OCV of the
uncommon clock path then made most of them miss. And the repair could only
string plain buffers, because the dont-use list bars the kit's delay cells
with its other weak cells. In release 1.1 each stage has its own margin,
set from the measured spread, and the last hold repair is made on extracted
parasitics in the ECO stage of both levels. The chains are reordered along
the clock leaves after the tree (run 051), the delay cells serve hold
repair, and the bank's SRAMs, whose typical-only views ask about 50 ps of
hold, are clocked a tree level ahead of their registers (run 054).
Timing-driven placement no longer keeps the buffers of its own early repair
passes, which it made before the cells settled (run 055).

Two more causes were found in run 061. The bank's output pins had been
driven by the kit's smallest delay cells, which the clock tree stage's
sizing for area chose against the partition's own 5 fF port load, so the
top buffered every bank output at its pin. They now keep the port buffers'
size. And the top's clock leaves held about seven registers at the spine's
low density, which wider clusters mend. With both, the top placed 30,676
cells (run 062), still over its goal.

The last cause was the top's ECO stage. Its hold repair padded every end
that met the margin as well, and added 1,349 delay cells for the 13 ends
that missed it (run 063). It now adds hold cells only where an end misses
the margin. Without the padding, sign-off read hold up to 7 ps below the
flow's extraction between registers and up to 17 ps below it at the
element and fill input registers. Sign-off picks the register that the
port budgets count from for each corner alone, and those registers sit at
the far ends of the tree behind their clock gates. Each margin is the
measured spread and 2 ps more: 9 ps at every end, and 19 ps at those
inputs. With that, the top places 29,610 cells and every target of release
1.1 is met (run 064).

What the top still carries beyond its function is mostly the timing and
slew repair on the spine, which is 563 um long and carries the fill bus
from one register a bit to all eight banks, the records of all eight to the
output register and the output register's select net from
``vertex_ready``. The attempts at the flow in runs 053, 055, 060 and 061
tried a clock structure with a branch for each bank column, wire estimates
on the upper layers, placement without timing or at another price of area,
repair that gives spare slack back to area or may choose any buffer size,
other placement densities, and regions that hold the fill bus or the
crossbar registers near the middle of their loads. Fewer of those buffers
need fewer long wires, for example a fill register for each bank column, or
the crossbar's OR terms ordered west banks first. Both are RTL changes, and
the RTL is frozen.

Floorplan
---------

The outline is a 2:1 rectangle of 562.68 by 281.34 um (158,304 um², within
the outline goal of 158,310 um² that the limits lock at RTL freeze). The
built figures of this section are read from the final DEF of run 048. Four
banks form a north row and four a south row, with a spine of top logic
between them. The floorplan builds the height from the bank's abstract,
from the south edge up, in whole rows of 0.27 um:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Band
     - Height
     - Top edge
   * - Empty edge rows and the strip of port buffers (8 um asked,
       rounded up to 30 rows)
     - 8.10 um
     - 8.10 um
   * - South bank row
     - 101.52 um
     - 109.62 um
   * - Spine (70 um asked, rounded to whole 2.16 um steps)
     - 69.12 um
     - 178.74 um
   * - North bank row
     - 101.52 um
     - 280.26 um
   * - Empty edge rows, up to an even number of rows
     - 1.08 um
     - 281.34 um

The width follows from the aspect ratio. The banks stand on a 0.432 um grid
that is common to the sites and to the M3 and M5 tracks, so a 10 um channel
becomes a column pitch of 119.232 um and a channel of 10.42 um. A bank row
is then 3 × 119.232 + 108.81 = 466.51 um, centred with 47.95 um at the west
end and 48.22 um at the east. Channels and the ends of the bank rows hold no
cells.

The first plan had a 50 um spine in a 544 by 272 um outline, and the trial
global route of the top did not confirm it ("Runs 002 to 006: top placement
and the spine's trial global route" and "Runs 012 to 015: top placement and
the congestion at the sensor's column"). About 1,440 nets cross the sensor's
column, not the 940 first counted, because the AND-OR trees of the crossbar
lanes cross it up to twice a bit, and the placer packed the spine's cells
against the south banks' pin edge. A 50 um spine overflowed by 872 to
4,168 tracks in every trial (runs 003, 006 and 012 to 014), and a taller
spine at the same density did little (runs 004 and 005). A 70 um spine with a
placement density of 0.18 brought the trial overflow down to 18 and 30
tracks on two seeds (run 015), and the layout uses it.

The north banks are placed R0 with their pins on their south edge, and the
south banks MX, so all pins face the spine. Column k holds ``u_bank(2k)`` to
the north and ``u_bank(2k+1)`` to the south. A beat of consecutive indices
reads banks b and b^1, which then share a column, so both lanes of the beat
see the same wire length to the spine.

The spine holds dispatch, the sequencer, the crossbar lanes, the output
register and skid buffer, the miss arbiter, the fill bus, the register
block at its west end, and the sensor at its centre. It is the top's logic
region, not a channel between partitions, and its height comes from the
wires that must pass the sensor. The crossing nets are 292 of the fill bus,
60 miss indices and about 920 of the crossbar (258 ``read_data`` wires and
662 partial terms), with the lookup, status and read wires making up the
rest (run 013). M7 runs north-south and M8 is power, so they pass on M2, M4
and M6, and only M6 may cross the sensor's keep-out.

The keep-out is 18 um high (the 10 um body and 4 um each side). The table
counts tracks across the built spine's height. M2 is counted at half,
because the spine's own cells use it for pin access and rails, and the
global router derates every layer by a quarter.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Pitch
     - Height passed
     - Tracks, 69.12 um spine
   * - M2
     - 0.036 um
     - 51.12 um, spine less 18 um
     - 710
   * - M4
     - 0.048 um
     - 51.12 um, spine less 18 um
     - 1,065
   * - M6
     - 0.064 um
     - 69.12 um, whole spine
     - 1,080
   * - Derated total
     -
     -
     - 2,141

The 1,440 crossing nets take 67% of the derated tracks, which leaves the
spine's own wiring about a third. Ordering the crossbar's OR terms west
banks first would let each lane bit cross the column once (about 512 wires
instead of 920). That is an RTL change and has not been made.

The thermal sensor sits at the centre of the spine, which is also the
centre of the bank array, where the data SRAMs run hottest. Its keep-out is
a hard placement blockage and a routing blockage on M1 to M5, and the rows
are cut at the ring, so no tap or end cap lands in it. Its pins are reached
from M6, with no M1 to M5 shape in the ring.

Ports
~~~~~

The south edge holds, from west to east, the fill, miss request, element
input and vertex output ports. Within a group the valid and ready come
first, then the buses, each in ascending bit order. In the built layout
``vertex_last`` stands between ``vertex_keep`` and ``vertex_tag`` (run
048). That is 290 fill, 34 miss, 282 element and 533 vertex pins, 1,139 in
all, on M7 at a pitch of 0.448 um from x = 26.384 um to 536.208 um. On M7 the signals cross
the south bank row to the spine, with port buffers in the strip along the
south edge. The west edge holds the AXI ports, ``s_axi_aclk``,
``sensor_clk``, ``clk``, the resets and the test ports, 137 pins on M4 from
y = 117.948 um to 176.700 um, within the spine's height.

Bank outline
~~~~~~~~~~~~

The bank holds 3,160 um² of SRAM (two data SRAMs of 16.72 × 84 um and four
tag SRAMs of 14.63 × 6 um) and 2,725 um² of synthesized cells. At the
specification's 54% starting utilization that needs a core of 10,898 um².
The floorplan keeps the first plan's aspect (105 um high to 114 um wide)
and rounds to whole sites across and an even number of rows up, which gives
108.81 by 100.44 um. Four empty rows along the pin edge (1.08 um) keep the
grid's M5 straps off the pins, so the outline is 108.81 by 101.52 um, or
11,046 um², within the outline goal of 11,050 um² locked at RTL freeze. The
rows then stop one row (0.27 um) short of the north edge, because the kit's
cells draw 22 nm past their row and the M5 straps end 23 nm past the last
rail, and no shape may lie past the outline. That row comes out of the
core, which is 108.81 by 100.17 um (10,899 um², still above the 10,898 um²
that 54% needs), so the bank starts at 54.0% and reaches 60% with the
routed cells (run 052). The height covers the 84 um data SRAMs with their
halos. The data SRAMs stand against the bank's
west and east edges with their pin edges facing inward, and the tag SRAMs
are stacked near the centre of the pin edge.

The bank has 635 signal pins on its pin edge. They are spread evenly between
the two data SRAMs, each on an M5 track of its own, two or three tracks
apart (0.096 or 0.144 um), and take 72.4 um of the edge, from x = 18.204 um
to 90.588 um. The banks sit on the grid of the M5 tracks, so their pins land
on the top's tracks. The power pins lie on M6 over the whole bank.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1 to M6
     - Partition signals and grid. Partition signal pins on M5, power pins
       on M6
   * - M1 to M7
     - Top signals. South-edge pins on M7, which also carries the crossings
       of the south bank row, and west-edge pins on M4
   * - M8, M9
     - Top power mesh, and the sensor's own strap

Power
-----

Power enters from the accelerator's bump array, which we assume at a 50 um
pitch with VDD and VSS alternating, 66 sites over the block. The mesh
runs on M8 and M9 and reaches the banks' M6 pins and the spine's rows. The
bump site nearest the block centre is the sensor's own. It is tied only to
``VDD_SENSOR``, through a strap inside a gap in the VDD mesh, and is kept off
the core grid. The strap may run about 35 um to the sensor when the centre
falls between bump sites. In the built block the site is centred 275 um east
and 125 um north of the south-west corner, about 20 um from the sensor's
centre.

The mesh is dense because M9 is thin, 0.4 ohm a square at sign-off. About
10 mA enters at each bump (226 mW at 0.7 V over 33 VDD bumps, run 048), and
with a single 1.6 um strap under each bump the top dropped 2.0% on VDD alone
(run 032). Each mesh pitch of 16.7 um, a third of the bump pitch, now holds three
1.6 um straps of each net on M8 and on M9, VDD and VSS alternating with
1.02 um gaps, so a 16 um pad covers two or three straps of its own net. Only
one pair in each pitch on M8 drops via stacks to the spine's M5 straps. The
other M8 straps join only M9 and the banks' M7 straps, so they take no
routing tracks. Sign-off feeds each bump at three points on every strap of
its net under the pad. The sensor's supply comes down on two M9 straps to a
landing over the middle of its M6 pin, and its ground rises to the M8 strap
over its VSS pin. How the grid got there is in "Runs 034 to 037: the top's
power grid".

The sensor is assumed to draw 0.4 mW, about 0.57 mA at 0.7 V. Its rail
needs via arrays of at least four cuts at each level. A single-cut stack
from M9 to M6 (V8, V7 and V6, about 23 ohm with the kit's extraction values)
drops about 13 mV, 1.9% of the supply, more than the top's whole share. Four
cuts a level bring it to about 3.2 mV (estimates).

The static drop limit of 2% is split between the levels, because their
drops add. The top gets 1.5% (10.5 mV at 0.7 V) from the bumps to the
partition pins and its own cells, the sensor's rail included, and a
partition 0.5% (3.5 mV). Most of the resistance lies in the mesh and the
via stacks from the bumps, while a partition's path from its M6 pins to the
rails is short. The drops measured against this split are in *Integration
of the vertex gather cache*, section Budgets.

The SRAMs are assumed to draw 3.0 mW for each data SRAM and 0.6 mW for each
tag SRAM, 8 × (2 × 3.0 + 4 × 0.6) = 67.2 mW in all, since they have typical
views only. With these figures the workload's power run gives 26.8 mW a
bank and 226.2 mW for the whole block (run 048), so every power
figure is an estimate.

Timing
------

Setup is closed at the slow corner (SS, 0.63 V, 100 °C) and hold at the slow
and the fast corner (FF, 0.77 V, 0 °C), with 5% OCV on cells and nets, 40 ps
of setup and 10 ps of hold uncertainty. The SRAMs have a typical view only,
so their timing carries a derate of 10% and every slack through them is an
estimate. A path of about 12 to 15 gate levels fits between flops at
1.25 ns. The SRAMs' clock-to-output is about 0.25 ns and their setup about
0.05 ns (typical views).

The specification gives no figure for clock skew or insertion delay. We hold
each level's skew to 62.5 ps (5% of the core period, the share that sign-off
allows ASAP7 port registers around their mean) and the bank's mean clock
arrival to no more than 62.5 ps after the top's, and check both in the
targets check. In release 1.1 the bank's skew is 21.1 ps at SS and 13.0 ps
at FF (run 064; 14.3 and 10.5 ps in run 059, 32 ps in run 048). The top's was 44.0 ps at SS and 23.5 ps
at FF in release 1.0 (run 048), set by the core clock, and it is 40.2 ps at
SS and 32.0 ps at FF in release 1.1 (run 064). The skew counts the active
edge of every register, so a lockup latch counts with its falling edge, and
the tree's buffers pass a fall a few ps a stage later than a rise. The
first clean run of release 1.1 gave 190.7 and 110.9 ps (run 056), because
the scan reorder had put the three core-clock lockup latches that follow a
bank chain on the bank's clock pin net, which is clocked about 170 ps ahead
of the top's registers. Such a latch then kept its own leaf (run 058),
where its fall still came about 60 ps after the registers' mean. The clock
tree stage now moves each lockup latch onto the tree net within a cluster's
span whose falling edge comes nearest that mean (run 061). The top's leaf
clusters span 40 um, since at the spine's density of 0.18 a 20 um cluster
held about seven registers. The register and sensor clocks are delayed to
the core clock's mean arrival by chains of inverter pairs, which delay both
edges alike. A buffer chain in run 040 put the latches' falling edge 128 ps
behind the registers' rising edge.

Top port budgets
~~~~~~~~~~~~~~~~

The specification gives each interface the time that the chip may use
outside the block. Each figure holds for the interface's handshake in the
other direction too, and counts from the mean clock arrival at the block's
port registers, so those registers must sit close to that arrival. Every
input is driven by a BUFx4 and every output loaded with 5 fF. The block
keeps the rest of the period:

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 18 26

   * - Interface
     - Prefix
     - Outside
     - Inside
     - Clock
   * - element input
     - ``element_``
     - 560 ps
     - 690 ps
     - core, 1.25 ns
   * - fill
     - ``fill_``
     - 500 ps
     - 750 ps
     - core
   * - vertex output
     - ``vertex_``
     - 625 ps
     - 625 ps
     - core
   * - miss request
     - ``miss_``
     - 500 ps
     - 750 ps
     - core
   * - registers
     - ``s_axi_``
     - 1,000 ps
     - 1,500 ps
     - register, 2.5 ns

In the shift mode the tester changes every input 2 ns after the clock edge
and samples every output 2 ns before the next, so every port has 2,000 ps
outside and 8 ns inside on the 10 ns shift clock. In functional operation
nothing samples the scan outputs, which get 100 ps outside, and the scan
inputs and ``scan_en`` get 500 ps.

Inside the block, a south port's path crosses the strip and the south bank
row on M7, about 113 um with no room for repeaters over the banks. With the
kit's M7 resistance and capacitance that wire has an Elmore delay of about
12 ps, and with the port buffer the crossing takes about 50 ps
(estimates), well within every budget above. The paths that bind are
inside the spine instead. The tightest is ``vertex_ready`` into the output
register's input mux, whose slack, with every other interface's, is in
*Integration of the vertex gather cache*, section Budgets.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is closed against its own budgets, all counted from the mean
clock arrival. Inputs arrive 450 ps after the clock edge, and outputs must
be at the pin 700 ps before the next edge, which is the time the top takes
outside. The bank therefore has 800 ps from an input pin to its flops or
SRAMs, and 550 ps from its clock to an output pin. Flat timing across both
levels has the last word.

The split follows the long paths. The top's long paths run along the spine,
and the bank's deep logic sits behind its inputs. The table gives the
longest path on each side, estimated with about 0.8 ps per um of buffered
M4 or M6 wire at the slow corner (from the kit's wire values and a BUFx4),
about 30 ps a gate level, 55 ps clock-to-output of a flop, and setup,
uncertainty and OCV.

.. list-table::
   :header-rows: 1
   :widths: 20 12 42 13 13

   * - Direction
     - Side
     - Longest path
     - Budget
     - Needs
   * - Bank to top
     - bank
     - record register to the pin edge, about 60 um
     - 550 ps
     - 150 ps
   * -
     - top
     - a west bank's record along the spine to the east end of the output
       register, about 450 um, through the AND-OR tree and the output
       register's input mux
     - 700 ps
     - 550 ps
   * - Top to bank
     - top
     - fill bus register to the farthest bank, about 250 um when the
       register sits mid-spine, with a fanout of eight
     - 450 ps
     - 300 ps
   * -
     - bank
     - fill index matched against eight miss-table entries into the fill
       register, about ten levels
     - 800 ps
     - 450 ps

An even split of 625 ps each way would leave the spine's record path with
about 75 ps of margin, to be shared with the detours around the sensor's
keep-out. The bank's outputs come straight from flops and need little of
their side, so we move 75 ps to the top. Each output pin is driven by
the ``BUFx3`` port buffer that the layout inserts, which keeps its size
through the bank's later repairs. The partition's own 5 fF port load does
not show the spine's wires, and the clock tree stage's sizing for area had
turned these buffers into the kit's smallest delay cells, so that the top
buffered every bank output at its pin (run 061). The 400 ps left on the bank's
output side also absorbs the offset between the bank's own clock tree and
the top's mean arrival, which the budgets do not see. On the inputs the
bank keeps the larger side for the fill match. The top's 450 ps holds only
while the fill bus register sits near the middle of the spine. Placed
beside the fill port, it would drive about 450 um and need all of it.

The figures in this table are the estimates that set the split. In the
built bank the deepest input logic is the read request into the pin-count
decrement (runs 001 and 048), not the fill match, and it is the bank's
tightest path. The measured slacks of both directions are in *Integration
of the vertex gather cache*, section Budgets.

Sensor interface
~~~~~~~~~~~~~~~~

The sensor's views give its code and valid 4 ns after the rising edge of its
50 MHz clock, and ask 1 ns of setup on its enable. The sensor interface
captures the code in the sensor domain, which leaves it 16 ns less the
wire, and drives the enable from a flop of its own, which leaves it 19 ns.
The views are ours, so every slack at the sensor is an estimate, and a new
sensor needs new views.

Release 1.2: thermal throttle
-----------------------------

Release 1.2 adds the thermal throttle of *Interface of the vertex gather
cache*, section Thermal throttle, as a functional ECO on release 1.1's routed
top. The bank does not change. The RTL change is a patch in ``eco/``, which
make applies to a copy of the sources in the build folder, so that release
1.1 still builds from ``rtl/`` exactly as it was signed off.

Logic
~~~~~

The register block gains ``THERMAL`` (a 10-bit limit and an enable, eleven
flops on the register clock with synchronous reset) and forms the throttle's
condition from its own flops: the enable, ``SENSOR_VALID`` and a 10-bit
compare of the delivered code with the limit. ``STATUS`` bit 2 reads that
condition, so a read shows exactly the registers that it returns.

The core domain takes the condition into one flop, ``throttle``, in the
dispatch unit. The register clock is synchronous to the core clock, so this
is a single-cycle path of 1.25 ns like the other register-to-core paths, and
needs no synchronizer. A 4-bit counter ``gap`` holds the rising edges since
the last accepted element, saturating at 15, and resets to 15 so that the
first element after a core reset is not held. The element ready flop is
decided one edge ahead, so while ``throttle`` is high it may be set only
when no element is accepted at that edge and ``gap`` has reached 14. The
next element then goes in at the 16th edge after the previous one, never
later.

Bounds
~~~~~~

A write of ``THERMAL`` loads the register at the edge ``W`` at which
``BVALID`` rises, and the condition follows at once. ``throttle`` takes it at
``W+1`` and the ready flop at ``W+2``, so the gap rule holds for every
acceptance from ``W+3``, five edges inside the bound of 8.

A sensor code launched at ``sensor_clk`` edge ``S`` appears 4 ns later and is
captured at ``S+20 ns``, where the request rises. The request passes two
flops on the register clock (at most 2.5 ns to the first edge, then 2.5 ns),
and the code is loaded one register-clock edge later, by ``S+27.5 ns``.
``throttle`` and the ready flop take 2.5 ns more, so the rule holds from
``S+31.25 ns`` at the latest, about 25 edges of ``clk``, inside the bound of
40. A request that the register domain's first synchronizer flop misses
costs one register-clock period more.

Timing
~~~~~~

The compare sits on a register-to-core path of one core period, from the
code and limit flops in the register block at the west end of the spine to
``throttle``. Either that path or the one from ``throttle`` to the ready
flop in the dispatch unit carries the long wire along the spine, and each
has a whole cycle for it.

The element input path (``element_valid`` to the ready flop, 560 ps of input
budget) gains the acceptance gate, the hold term and the merge at the ready
flop's data pin, two to three gates on the acceptance and one on the old
next state. In release 1.1's routed top that path has 124 ps of setup slack
at SS by the flow's extraction, so it can take them. The merge is placed
beside the ready flop, so that the old path gains no wire, and the ECO's
setup repair aims at the 50 ps that release 1.1 keeps at its worst path. The
gap counter also loads the acceptance. The ECO repairs setup and hold only
on the paths that it changed, and sign-off times every path of the changed
top.

ECO on the layout
~~~~~~~~~~~~~~~~~

The ECO starts from release 1.1's routed and filled top, which make rebuilds
unchanged, and leaves every start cell where it is.

1. The patched RTL is synthesized in full for reference. Its netlist is the
   changed top's reference in the equivalence check, and its cell count less
   release 1.1's gives the synthesized size of the change.
2. The change is also written as a small module on release 1.1's own
   signals (``eco/throttle_eco.sv``): its inputs are the inverted outputs of
   existing flops, ports past their input buffers, and the old next state of
   each flop whose next state changes, and its outputs are the new next
   states. That module holds the new flops, the write decode and limit
   muxes, the compare, the read terms for ``RDATA`` and the two response
   bits, and the counter and hold term of the dispatch unit. It is
   synthesized for area, and the fill cells are removed.
3. The ECO script adds its cells to the database and joins them to the nets
   that it finds from the registers and ports that carry them. The new
   registers take the names that synthesis gives them in the patched RTL.
   Where a flop's next state changes (read data, the two error responses
   and the element ready flop), the flop's data pin moves to the new logic
   and the old logic stays as it is. Each new term is qualified by the
   handshake that loads that flop (the read or write that completes at that
   edge), so ``RDATA`` and the responses hold still while ``RVALID`` or
   ``BVALID`` is high.
4. The new cells are placed at the mean of the pins that they join, a merge
   before a changed flop beside that flop, and legalized with every start
   cell locked, so no start cell moves. The write data bits and the strobe
   that ``LIMIT`` and ``THROTTLE_ENABLE`` now read and that release 1.1 left
   unused (``s_axi_wdata`` bits 7 to 3, 9 and 16, and ``s_axi_wstrb[2]``)
   get input buffers beside their pins on the west edge.
5. The new flops are scan flops. Each joins the chain that passes nearest
   to it, just behind a flop of that chain on the same clock, so no lockup
   latch is needed. A chain flop whose output reaches the next one's data
   pin, directly or through buffers and inverters, is never taken. That
   keeps every new flop off a synchronizer's first stage, which must feed
   its second stage alone, and the floorplan and scan check fails where a
   first stage reaches anything else. Several new flops can join one
   chain, so the run records give every chain's length before and after
   and the flop that each new flop follows.
6. Each new flop is connected to the nearest leaf of its own clock's tree
   that no clock gate lies behind. A gated leaf would stop the gap counter
   or lose a write of ``THERMAL``. The run record lists the leaves taken.
7. Only the nets that changed are routed again, incrementally. Setup and
   hold are repaired with every start cell held, and the routed design is
   filled again. The start nets are not held, so the hold repair can also
   buffer a start path that the ECO did not rewire (six cells in run 065).
   Holding the start nets that no new cell joins would confine it.

The changed top has a sign-off configuration of its own with the same
limits. Its ``[frozen]`` table compares the changed layout with release
1.1's top and keeps ports, pins, pin order, outline and placement. Its goals
are the release 1.2 targets: no cell moved, cells added at most twice the
synthesized size of the change, and a throttled intake of 16.0 to 16.2
cycles an element in the sustained throttled run.
