Run 053: a core clock structure for the top built from the data flow
=====================================================================

The stock tree gives the top 10,570 hold buffers (run 048). A hold check
loses the on-chip variation (5% derate) of the part of the launch and capture
clock paths that they do not share, so we tried a tree in which a column's
top registers and its two banks share as much of their path as possible.
Release 1.0 is not changed by it. The structure stays in the flow behind a
setting that is off, because it came out worse.

Structure
---------

``flow/gather_cache/clock.tcl`` places a trunk of BUFx12 itself. It runs from
the west clock port along the spine, south of the sensor's keep-out, to the
middle of the spine, and from there west and east to a split point between
two bank columns, then on to a tap at the centre of each column. Buffers are
at most 110 um apart, so there are 11 (three to the middle, two to each
split, one to each tap). Every tap is the same distance from the middle, which
balances the four branches. The core clock's sinks go to the tap of the column
whose stretch of the spine holds them. A stretch reaches halfway into the
channel on either side. A clock gate goes to the column that holds most of
its registers. The builder then runs twice with ``-clk_nets``. It builds the
49 gated nets first, and then the four tap nets and the register and sensor
clocks, so that a tap tree counts the delay behind each gate. The bank pins
are balanced by their views' insertion delay as before. The inverter pairs of
the register and sensor clocks follow the tree unchanged.

The setting ``clock_structure`` in ``flow/gather_cache/settings.tcl`` names the
script, and ``cts.tcl`` sources it in place of the stock call. We set it to
``clock.tcl`` for this run and back to empty afterwards. With it empty, the
top's ``final.def`` is byte-identical to release 1.0's.

Results
-------

We ran ``make bank-finish bank-views top-finish`` with the structure on and
read the layout with the router's timer (``final.odb`` with ``final.spef``
and the functional constraints). The arrival of a register is taken midway
between early and late, for the rising-edge registers of ``core_clk`` that
the sign-off command's port-budget procedures in the constraints collect
(6,652). Release 1.0 was
measured the same way from its own files. Sign-off gave 604.1 ps and 44.0 ps
at SS and 335.8 ps and 23.5 ps at FF for it (run 041), so the router's timer
reads about 15 ps lower. Only the two columns below are comparable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 048 layout)
     - Column structure (run 053)
   * - Insertion delay of ``core_clk``, SS / FF
     - 588.5 / 323.9 ps
     - 678.0 / 375.2 ps
   * - Skew of ``core_clk``, SS / FF
     - 48.3 / 21.6 ps
     - 78.1 / 43.6 ps
   * - Mean arrival by column at SS, west to east
     - 580.0 / 594.0 / 591.1 / 586.2 ps
     - 671.1 / 667.7 / 671.1 / 705.2 ps
   * - Bank clock pins at SS
     - 359.7 to 395.4 ps
     - 457.4 to 493.9 ps
   * - Hold buffers (``hold*`` in ``final.def``)
     - 10,570
     - 12,266
   * - Clock buffers (tree, trunk, delay inverters)
     - 1,231 (1,119, 0, 112)
     - 1,361 (1,216, 11, 134)
   * - Placed cells (no taps, fill or macros)
     - 40,514
     - 42,685
   * - Flow's final setup / hold slack
     - 47.1 / 18.0 ps
     - 58.1 / 17.8 ps
   * - Routing violations
     - 0
     - 0

The skew at SS is over the project's bar of 62.5 ps. Adding the banks' own
insertion from their views (about 190 ps at SS and 103 ps at FF) puts the
bank registers about 19 ps before the top's at SS, against 30 ps in release
1.0, so that target would still be met. The register and sensor clocks need
37 and 30 inverter pairs instead of 31 and 25 to reach the later mean. Setup
gained 11 ps, but the flow had met setup before too.

Cause
-----

The insertion delay grew because the trunk is slow. By the placement
estimate in the clock stage the taps are reached after 417 ps at SS, where
the stock tree reaches the bank pins after 360 ps in all. Below the taps the
builder clocks each column for its slowest gated tree. The two dispatch gates
feed 280 registers each, spread over three columns, and their trees alone
take 343 to 375 ps. Column 3, which holds the registers of the crossbar's
second lanes, ends 35 ps behind the others.

Most hold buffers at the top feed nothing but a scan input, and they are
where the structure lost. The chains are stitched by location before the
tree is built, so neighbours on a chain often belong to different gated
groups. We traced each scan pair in ``final.v`` back to the clock cell where
launch and capture part:

.. list-table::
   :header-rows: 1

   * - Scan pairs
     - Release 1.0
     - Run 053
   * - On the same leaf
     - 1,555 pairs, 8 hold buffers
     - 1,654 pairs, 23 hold buffers
   * - Parting below a gate, or both ungated
     - 703 pairs, 352 buffers
     - 612 pairs, 311 buffers
   * - One or both behind a gate, parting above it
     - 4,230 pairs, 6,312 buffers
     - 4,251 pairs, 7,568 buffers

The count of pairs is the same in both trees, because the chain order
decides it and not the tree. A pair that crosses gated groups has the gate
and the whole gated tree in the uncommon part of its clock paths. That cost
1.5 buffers a pair in the stock tree and 1.8 in ours. The gated trees built
alone are deeper (up to 375 ps from the gate at SS by the clock stage's
estimate, where the stock tree reached its earliest gate 257 ps before its
last register), and the column trees add levels above them. The paths
between the banks and the top's registers now share the trunk up to their
tap, but few hold buffers were ever on them.

Worst hold path
---------------

After repair, the worst ``core_clk`` hold path at FF is a scan pair in the
crossbar with 19.3 ps of slack (18.0 ps in release 1.0). It is shown below
with the capture clock late and the launch early::

  u_crossbar.g_skid[0].g_lane[1].record[52]$_DFF_P_ to .record[90]$_DFF_P_/SI
  launch clock   369.1 ps   ... clkbuf_3_2__f__09255_ > clkbuf_leaf_10__09255_
  capture clock  422.3 ps   ... clkbuf_3_2__f__09255_ > clkbuf_leaf_8__09255_
  clock reconvergence pessimism -50.1 ps, slack 19.284 ps (MET)

The two share the trunk, the column-3 tap tree, the lane's gate and three
buffers below it, and part one level above their leaves. The release 1.0 path
(``u_sequencer.delay2[8]`` to ``next_element[29]``, launch 303.2 ps, capture
345.1 ps, pessimism 41.7 ps) shares everything down to one leaf. Paths at the
margin after repair part late in both trees. The buffers went to the pairs
that cross gated groups, which the table above counts.

Not checked
-----------

Sign-off was not run on this layout, so its slack, clocks and other checks
are missing. ``make targets-check`` finds no sign-off report in the build
folder. It passed the Vt share and failed the clock and drop items for lack of
reports (3 passed, 8 failed), and ``make flat-timing`` would time only the
placed top with ideal clocks, so neither was used. The shift mode was not
timed. The figures above come from the router's timer alone, in a session
outside the flow that was not committed.

Fewer hold buffers would need chains whose neighbours share a gated group,
which means ordering the scan chains by clock group. That was not tried
here.
