Run 060: further attempts at the top's cells as placed
======================================================

The top places 32,576 cells against release 1.1's goal of 30,000 (runs
058 and 059). Of these, 9,382 are buffers of the setup and slew repairs
and 2,440 are hold buffers. We sorted the repair buffers of run 059's
layout by the net at the root of their tree, with the final session of
``make buffer-classes`` (``CLASSES_SESSIONS=final``), and read the worst
paths of the placement stage before its setup repair.

Where the repair buffers are
----------------------------

.. list-table::
   :header-rows: 1

   * - Root of the buffered nets
     - Nets
     - Buffers
   * - Fill bus, ``u_fill_distributor.bus_data``, one register a bit to
       all eight banks
     - 288
     - 2,048
   * - The banks' read data into the crossbar lanes, bank pins and the
       gates behind them
     - about 2,600
     - 3,064
   * - Crossbar output register to the vertex port
     - 425
     - 573
   * - Scan enable tree
     - 1
     - 460
   * - Fill inputs, lookups, the sequencer's read requests and the rest
     -
     - 3,237

Bank 0 and bank 1, at the west end of the spine, carry 1,580 of the read
data buffers, and bank 5, nearest the output register, 54. The crossbar's
output and skid registers sit in the east half of the spine, near the
vertex port, which is last on the south edge. The fill registers sit at the
west end, near the fill port, which is first.

After placement and the slew repair the top missed setup by 514 ps at 1,131
endpoints on the placement estimate, all but a few in the crossbar's output
register and the dispatch's lookup registers. The worst path runs from
``vertex_ready`` (625 ps outside the block) through the output register's
enable, which fans out to its 512 data bits along the spine. The setup
repair then inserted 5,932 buffers and took out 1,997.

Attempts
--------

Each is a full top build at four threads on run 059's bank, with the flow
of 18c0ee5 otherwise. The changes were made in working copies and are not
committed. Counts are from the final DEF less the macros, and slacks are
the flow's own after the ECO stage on its extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Build
     - Repair buffers
     - Hold buffers
     - Cells as placed
     - Setup (ps)
     - Hold (ps)
   * - 18c0ee5 (run 059's layout)
     - 9,382
     - 2,440
     - 32,576
     - +64.9
     - +9.2
   * - G: wire estimates from the extraction rules at every stage
     - 9,957
     - 2,548
     - 33,139
     - +60.1
     - +6.8
   * - H: G, and setup repair that gives slack beyond its target back to
       area and power
     - 9,956
     - 2,517
     - 33,077
     - +23.5
     - +11.4
   * - I: G, and power recovery after the setup repair on global routes
     - 9,957
     - 2,570
     - 33,161
     - +60.3
     - +6.8
   * - J: signal wires estimated at M4's values before global routing
     - 8,677
     - 3,406
     - 32,149
     - +38.6
     - +10.8
   * - K: every buffer size open to the repairs
     - 9,773
     - 2,285
     - 32,511
     - +30.2
     - +11.2

G and J follow from the routed wires. On run 059's layout the top's nets
from 50 to 150 um long average 23 ohm/um and those from 150 to 300 um 19
ohm/um, mostly on M4 to M7, while the platform prices every signal wire at
32 ohm/um. G read the setup from the rules better than the plain values
(-346 ps before the placement's repair), but the repair then added more
buffers, not fewer. J took about 700 buffers and 800 remapped gates off the
setup repair, but the hold repair added about 1,000 more, most of them in
the ECO stage, which took the top over its target of 3,000 hold buffers.
This is the same exchange as run 055's attempt A at M6's values. H and I
follow from the top's setup slack at sign-off (+67.7 ps), which is more
than the repair needs: H gave the slack away and kept the buffers, and I
resized cells without taking any buffer out. K follows from the small
buffers that carry most of the repair (BUFx2 and BUFx3), where a long net
could take fewer and larger ones; the repair chose much the same.

None was kept. The best, J at 32,149, misses the goal by 2,149 cells and
the hold buffer target by 406.

Cause left
----------

The fill bus and the crossbar lanes are long by the floorplan and the
south edge's order, which puts the fill port at the west end and the
vertex port at the east end, and one register a bit drives each of them.
These buffers do not change much with the flow's estimates, its sizes or
its prices, and fewer of them need fewer long wires: a fill register for
each bank column, or the output register's enable and the crossbar's OR
terms split by half of the spine. Both are RTL changes, and the RTL is
frozen, so the goal stays in ``signoff/pending`` with its best figure,
32,576 at sign-off.

Not done
--------

- None of these builds was signed off, and none ran flat timing.
- The hold margins of J were not set again from its own spread against
  sign-off, which would need a sign-off of J.
- Each attempt is one placement draw. Run 055 found the top's count moves
  by a few hundred cells between builds that differ only a little.
