Run 051: scan chains reordered after the clock tree
===================================================

Release 1.0 (run 048) placed 10,570 hold buffers at the top and 2,132 in the
bank, most of the top's on scan links. We rebuilt both levels from run 048's
layouts with the chains reordered in the clock tree stage (flow at commit
ead696f), ran ``make bank-finish bank-views top-finish`` at four threads, and
then the scan and floorplan checks.

Cause
-----

The chains are stitched by location after global placement, before the
tree exists, so two neighbours in a chain often sit on different clock
leaves. A link from QN straight to the next SI has almost no delay, and the
skew between two leaves plus the 10 ps hold uncertainty and the flow's
15 ps margin makes it miss hold at FF. In run 048's bank, 2,030 of the 4,108
links had their ends on different leaves, and at its clock tree stage 450 of
the 1,806 hold buffers drove scan inputs alone. At the top, 3,571 of the
5,291 hold buffers of that stage did.

Fix
---

``flow/scripts/scan_reorder.tcl`` runs in the clock tree stage after the SRAM
clock hook-up and the delay chains, just before repair. It traces every
chain in the database from its scan input port and checks the trace against
the first stitch's listing. The first stitch itself is unchanged.

Within each domain group the units are then ordered leaf by leaf. The next
leaf is the one holding the unit nearest to the point the chain has reached
so far (starting at the scan input port), and inside a leaf the nearest unit
comes next. A unit is a single flop, a run of flops where each feeds only the
next one's data pin (41 runs at the top, none in the bank), or a partition
chain. A run sits on the leaf of its first flop. Groups, their order and
their members stay as stitched. The partition chain tied to the scan port
stays first, and the last unit stays last, with the rest of its leaf just
before it. We moved each lockup latch's clock pin onto the leaf net of the
flop now before it, and placed the latch beside that flop. The latch's own
leaf from the tree was not used.

Only scan inputs whose predecessor changed are rewired. Buffers that drove
nothing but an old link are removed (1 in the bank, 139 at the top). The
first stitch's listing is kept as ``reports/scan_chains_placed.txt``, and
``scan_chains.txt`` holds the new order in the same format. The scan check
pairs the placed netlist with the first and the routed netlist with the
second. The clock tree stage's log has these lines:

.. code-block:: text

   cache_bank:
   scan reorder: links across leaves 2030 before, 231 after
   scan reorder: link length 9012.9 um before, 8571.7 um after
   gather_cache:
   scan reorder: 6771 links in 16 chains, 41 flops kept after their data source
   scan reorder: links across leaves 4924 before, 1179 after
   scan reorder: link length 34708.2 um before, 36182.9 um after
   scan reorder: 139 buffers removed that drove only scan inputs

Results
-------

Link figures compare the first stitch with the reorder on the same
placement. A link joins two neighbouring chain elements, lockup latches and
partition chains included. Its length is measured from pin to pin. The other
rows compare run 048's layouts with this build. Slacks are the flow's own
(``worst slack`` in the finish stage's log, on extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, run 048
     - Bank, run 051
     - Top, run 048
     - Top, run 051
   * - Links with ends on different leaves
     - 2,030 of 4,108
     - 231
     - 4,924 of 6,771
     - 1,179
   * - Total link length
     - 9,012.9 um
     - 8,571.7 um
     - 34,708.2 um
     - 36,182.9 um
   * - Hold buffers in ``final.def``
     - 2,132
     - 1,702
     - 10,570
     - 7,462
   * - Hold buffers of the clock tree stage driving only scan inputs
     - 450 of 1,806
     - 60 of 1,421
     - 3,571 of 5,291
     - 960 of 3,484
   * - Placed cells (logic and clock)
     - 22,369
     - 22,003
     - 40,514
     - 37,208
   * - Worst setup slack
     - +39.4 ps
     - +30.3 ps
     - +47.1 ps
     - +10.3 ps
   * - Worst hold slack
     - +13.7 ps
     - +14.9 ps
     - +18.0 ps
     - +17.7 ps

The top's figures are not the reorder's alone. The bank's new views changed
the top's synthesis netlist, so the top was placed and its tree was built
again. Its core clock latency at the clock tree stage is 494 to 747 ps
against 439 to 698 ps in run 048. The top's link figures before the reorder
are those of this build's placement. The top's worst setup path is still
``vertex_ready`` to a ``u_crossbar.out_data`` register, which now passes two
hold buffers (52.6 ps at SS) that repair put on that register's data pin.

The links behind four lockup latches got more hold buffers than in run 048:
12, 9, 12 and 10 behind ``scan_lockup_0_1``, ``0_2``, ``1_4`` and ``2_6``
against 0, 6, 6 and 7. The first flop of the next group now sits right beside
the latch, so no wire delay is left to cover the hold check between the
sensor and register clocks, which the flow keeps for shift.

Checks
------

``make scan-check`` passed 18 of 18 chains. The bank's clock tree stage was
rerun after its routing with an identical result, so its listing is newer
than its ``final.v``, and the check took the bank's placed netlist with
``scan_chains_placed.txt``. We ran the check again with the bank's ``final.v``
and ``scan_chains.txt`` copied into a folder of their own (set as
``SCAN_PARTITION_DIR``), so that the routed netlists of both levels were
simulated, and it passed 18 of 18 too. The bank's placed netlist paired with
the reordered listing failed both bank chains ("the netlist differs from the
report at unit 1"), which is the wrong pairing that the check change avoids.

``make floorplan-check`` passed 24 of 24. Before the tracer change it failed
two items, because the chain tracer gave up after 12 buffers in a row
(``scan_in[2] stops at net scan_lockup_0_1_q``). It now follows up to 40.
With one SI pin cut in a copy of the top's routed netlist, the check still
fails "scan chains traced" and "scan flops on a chain".

A separate comparison of the two listings with the clock nets in
``6_cts.def`` was run once and is not committed. It found that every chain
keeps its members, lockup latches, groups, tied partition chain and last
unit, and that every lockup latch is on the clock net of the element before
it. Within the groups at the top, a leaf is entered again after it was left
37 times. Of these, 20 are the second flop of a run on another leaf and 16
are the unit after such a run. One, before ``u_crossbar.out_data[68]`` in
``scan_in[11]``, was not explained. The bank has none.

Not done: ``make flat-timing``, because it needs the layouts and parasitics
of sign-off runs, and sign-off was not run on either level. The reset check
and the hand-off views were not run either.
