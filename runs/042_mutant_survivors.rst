Runs 042 and 043: mutant survivors of both levels
=================================================

The RTL stays as frozen at d636838. Only the testbench and the reference
model's case book changed, so both runs judge the function checks alone
(design, bench, coverage and mutants), with the mutant draw of runs 038 and
040. Run 042 is the bank on commit 9a6fb93 and run 043 the top on the same
commit. Note that the bank's sign-off mutates ``u_bank0`` alone, while the
top's draw placed its three bank mutants in ``u_bank6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - Bank mutants, all
     - 27 of 30, 90 % (run 038)
     - 28 of 30, 93.3 % (run 042)
     - 85 %
   * - Bank mutants, control
     - 18 of 20, 90 % (run 038)
     - 18 of 20, 90 % (run 042)
     - 70 %
   * - Top mutants, all
     - 28 of 30, 93.3 % (run 040)
     - 28 of 30, 93.3 % (run 043)
     - 85 %
   * - Top mutants, control
     - 19 of 20, 95 % (run 040)
     - 19 of 20, 95 % (run 043)
     - 70 %
   * - Coverage, lines and branches
     - 100 % and 100 % (runs 038 and 040)
     - 100 % and 100 % (runs 042 and 043)
     - 90 %
   * - Bench, 12 runs in Verilator
     - 12 of 12 pass
     - 12 of 12 pass, 10.4 s of simulation together (bench-verilator on 9a6fb93)
     - 40 s

Killed survivor
---------------

Bank mutant 29 keeps ``valid`` of pointer-queue slot 54 high after the slot
is popped. A free slot that is still marked valid is then marked resident by
any fill of the line that it named in the lap before, and the run of
resident entries at the head of the queue counts it. The sequencer can then
release an element before its last lookup has been pushed, and that
lookup's record is read from a line that has not been filled. The case
HPV0 to HPV4 builds exactly that in bank 0: slot 54 names way 0 of set 20 in
the first lap, a new index of set 20 takes that way at slot 46 in the second
lap, and the last element hits at slots 47 to 53 while the orphan scan's
candidate is the line that its last hit pins. Its eighth lookup, a new index
of set 1, is held for one cycle, which is enough for the release to see the
extra entry. Without the hold the window is one cycle too short. In run
042 the hazards run fails on it:

.. code-block:: text

   29,all,caught,"test=hazards,seed=7","rtl/bank_pointer_queue.sv:66: 'pop && at_head' stuck at 0 ..."
   PASS  mutants/all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   PASS  mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Decision hold
-------------

HDH0 to HDH3 pin all four ways of set 1 in bank 0, way 0 last while the
orphan scan holds way 0 as its candidate, and send two new indices of set 1
right behind them. The first one finds no free way and a candidate that has
just been pinned, so the decision holds, the candidate is rechecked and the
scan moves on. The ports cannot show the hold directly, so the hazards run
plays the same trigger twice. In the reference pass the candidate stays on
the free line 0, and the borrow is immediate. The first miss request of the
trigger left 12 cycles after its element was accepted against 11 in the
reference, and the test requires at least one cycle more. The counts match
the model's (4 hits, 2 misses), every record is right, and a probe of the
four pinned indices hits four times, so the borrowed lines came from other
sets. This latency comparison is a check of this design's behaviour, not a
bound of the specification: a design that never held there would fail it
and still meet the interface.

Survivors left
--------------

Run 043 keeps the top's three survivors, and its attempts to prove them
equivalent and to look for differences that no output uses were both cut off
when Yosys ran out of memory, as in runs 039 and 040:

.. code-block:: text

   PASS  mutants/all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   PASS  mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: yosys exited with -9

As far as the reasoning in the table goes, none of the seven survivors below
changes a record or the order of elements under stimulus that keeps to the
interface. Bank mutants 0, 7 and 99 can change which resident line a borrow
takes, and so whether a later lookup of that line's index hits, but only
through a choice that the specification leaves open.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why it survives
   * - Bank 0
     - Bit 7 of the candidate line lost in the miss table's filling check
       of the candidate
     - A filling line is always pinned: it is pinned from the edge that
       pushes its allocating lookup, the same edge that makes its miss-table
       entry pending, until that entry is read, which needs the fill. So a
       missed match changes nothing. A false match, with the same way of the
       set 32 lower filling, only makes the scan pass over a free line. That
       changes which free line is borrowed, or when, which the specification
       leaves free
   * - Bank 7
     - The scan offers way 2 where way 0 is usable, way 3 for way 1
     - The live pinned and filling checks still guard the line offered, so
       only the choice and the time of a borrow change
   * - Bank 99
     - The scan keeps its candidate in the cycle that the candidate is taken
     - The taken line is pinned at once and rejected in the next cycle, so
       the next candidate comes one cycle later. Only the time of a borrow
       changes, and the specification sets no bound on it
   * - Bank 103
     - The tail slot's line is written in cycles with no lookup in the
       compare stage
     - Only a free slot's line changes. The top reads an entry only once it
       is resident, one cycle or more after its push has written the line, so
       no top port shows it. At the bank's own ports a read of an empty queue
       would. Not proved
   * - Top 15
     - ``s_axi_wvalid`` held at 1 where the write is taken
     - The readies rise only after a cycle with both valids high, and the
       handshake rule makes the master hold them until the transfer. Only a
       master that withdraws ``wvalid`` could show it, and the specification
       does not decide that outcome
   * - Top 29
     - Bit 2 of bank 6's scan filling mask held at 0
     - The filling mask is covered by the pinned mask, as for bank mutant 0,
       so no output changes. Not proved
   * - Top 104
     - Bank 6's queue ``full`` held at 0 in the line write
     - Every lookup in the compare stage holds a credit, and credits keep
       reserved plus occupied entries at or below 96, so the queue is never
       full while a line is written. Not proved

Not done
--------

No equivalence proof was run. Top mutants 29 and 104 should hold under any
input at the top's ports, but the reasoning above rests on invariants of the
credit and pin counts that a proof at the top would have to find itself;
the sign-off's own prover ran out of memory there in runs 039 and 040. Bank
mutants 0, 7 and 99 could only be caught by a test that fixes which free
line a borrow takes or how soon, and the specification gives neither. The
wrapped-queue case of bank 3, replayed in bank 0 as HWQ0 to HWQ3, catches
none of the survivors.
