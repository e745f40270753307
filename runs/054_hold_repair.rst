Run 054: hold repair by stage margins and the kit's delay cells
===============================================================

Run 050 sorted release 1.0's hold buffers by the paths that they fix, and
measured how far each of the flow's hold estimates reads from sign-off on
those endpoints. Run 051 reordered the scan chains along the clock leaves.
This record covers the builds that set the hold repair of release 1.1. Each
is a full build of both levels at four threads (``make bank-finish
bank-views top-finish``). Counts are read from each level's final DEF, less
the macros, and slacks are the flow's own after the ECO stage on its
extraction.

Cause
-----

Every stage repaired hold to 15 ps over the 10 ps uncertainty on its own
estimate, and the top's ECO repaired to 15 ps again on extracted
parasitics. The placement estimate read the top's hold a median 13.5 ps
worse than sign-off and the global-route estimate 6.7 ps worse (run 050),
so the early repairs padded paths that sign-off finds met. Of the top's
scan endpoints 3,435 sat below the 15 ps margin before repair, and only 163
below zero. The repair also had only plain buffers to use. The dont-use
list bars the kit's weak cells by the pattern ``*xp*``, and with them the
delay cells ``HB1xp67`` to ``HB4xp67``. A BUFx2 gives about 13 ps at the
fast corner and an HB4xp67 about 34 ps, for 40% more area.

Fix
---

- Each stage has its own hold margin, set from run 050's medians: -10 ps on
  placement and -5 ps on global routes at the top, -4 and 0 ps in the bank
  (-6 ps on global routes from build 11).
  The last hold repair is made in the ECO stage on extracted parasitics,
  with 3 ps at the top and 6 ps in the bank. The bank's margin keeps the
  4 to 6 ps that flat timing with the top can take back. The bank now has
  an ECO stage too (``cache_bank_ROUTED`` is ``8_eco``).
- The delay cells are free in the clock tree, route and ECO stages of both
  levels (``hold_cell_stages`` in each level's settings, ``free_hold_cells``
  in ``flow/scripts/checks.tcl``).
- On global routes hold is repaired before setup, and again after it. With
  the placement's margin below zero, setup repair there was taken back for
  the hold slack that it cost (``RSZ-9930 ... it cost hold slack``), and
  the vertex port's paths into the crossbar's output register stayed 40 to
  80 ps short after routing.
- The bank's SRAMs are clocked one tree level ahead of their registers
  (``sram_clock_lead``), from build 9 on.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Build
     - Bank hold buffers
     - Bank cells as placed
     - Top hold buffers
     - Top cells as placed
     - Top setup (ps)
     - Top hold (ps)
   * - Release 1.0 (run 048's layouts)
     - 2,132
     - 22,369
     - 10,570
     - 40,514
     - +47.1
     - +18.0
   * - 1: stage margins (0, 0 and 2 ps at the top; 0, 0 and 6 ps in the bank)
     - 2,043
     - 22,282
     - 8,905
     - 39,042
     - +34.4
     - +7.8
   * - 2: margins of run 050's medians, chains reordered (run 051)
     - 1,510
     - 21,805
     - 6,098
     - 35,199
     - +20.4
     - +11.8
   * - 3: 2 with delay cells in the tree and route stages
     - 1,032
     - 21,327
     - 2,675
     - 32,391
     - -19.9
     - +9.1
   * - 4: 2 with delay cells in every stage from the tree on
     - 1,105
     - 21,414
     - 2,139
     - 32,933
     - -58.0
     - +9.3
   * - 5: delay cells in every bank stage and the top's ECO alone
     - 1,105
     - 21,414
     - 2,524
     - 34,240
     - -40.5
     - +9.6
   * - 6: 5 with more ECO rounds at the top
     - 1,105
     - 21,414
     - 2,524
     - 34,240
     - -39.4
     - +9.6
   * - 7: 5 with hold first on global routes
     - 1,257
     - 21,566
     - 3,315
     - 34,735
     - +54.2
     - +8.5
   * - 8: 7 with delay cells in every top stage (d5611c1, empty build folder)
     - 1,301
     - 21,649
     - 2,332
     - 34,438
     - +45.9
     - +10.1
   * - 9: 8 with the bank's SRAMs clocked one tree level ahead
     - 739
     - 21,085
     -
     -
     -
     -
   * - 10: 8 with the SRAMs two levels ahead
     - 809
     - 21,157
     -
     -
     -
     -
   * - 11: 9 with the bank's global-route margin at -6 ps (d16b0e1, empty
       build folder)
     - 534
     - 20,880
     - 2,532
     - 34,702
     - +41.9
     - +10.4

After build 8, the bank's largest class was still the SRAM inputs: their
typical-only views ask about 50 ps of hold, and in run 050's worst case the
SRAM's clock came 24.6 ps after the launching register's. In build 9 each
SRAM takes its clock one level above the leaf buffer beside it, so it is
clocked a buffer's delay ahead of the registers around it. The bank's setup
rose from +36.2 to +43.2 ps, because the SRAMs' read data leaves earlier
too. Two levels ahead (build 10) gave more buffers, not fewer. In build 9
the bank's worst hold was +4.4 ps on global routes and +10.8 ps extracted
with no repair between, so build 11 lowers that stage's margin to -6 ps and
lets the ECO stage finish, which it did with hold at +10.8 ps.

Build 11, with the placement change of run 055 (build F), is the release
1.1 flow. In build 11 the bank's setup is +42.8 ps and its hold +10.8 ps.
The top is rebuilt on each new bank view, so builds 9 and 10 have no top
of their own. Build 8's bank setup was +36.2 ps and its
hold +12.9 ps. A variant of build 8 that kept the bank's old order on
global routes gave the bank 1,110 hold buffers and 21,458 cells, but the
top, rebuilt on the new bank views, ended +7.8 ps in setup. That variant
was not kept.

Sign-off's hold slack on build 1 was +11.9 ps in the bank, against the
flow's +10.4 ps, and the top passed its slack check (``--only
slack,clocks,parasitics``).

Notes
-----

- The top's setup after routing moves by tens of picoseconds between builds
  whose only difference is in the bank: a new bank view reruns the top's
  synthesis and placement. The worst paths are always the vertex port's
  ready into the crossbar's output register, whose input budget counts from
  a register clocked up to 80 ps later than the capturing flops at global
  route. Builds 3 to 6 are not read as a verdict on the delay cells.
- The top's remaining hold buffers were not sorted by class again. In
  release 1.0, 2,829 served the top's own input ports, where the timer
  gives no credit for the clock path that the reference register shares
  with the capturing flop.
- Builds 1 to 7, 9 and 10 ran on working copies of the flow between commits
  1501c66 and d16b0e1. Builds 8 and 11 were repeated from an empty build
  folder, and gave the same counts as the incremental builds.
