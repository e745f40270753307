Run 052: the bank's shapes inside its outline
=============================================

The read-back of the hand-off listed shapes of the release 1.0 bank GDS up
to 23 nm past its north edge (y = 101.543 um against an outline of
101.52 um), and passed, because it compared the GDS with the abstract's
obstructions, which reach just as far. The chip abuts blocks to the
partition and routes against its abstract, so no shape may lie past the
outline. We copied the release 1.0 layouts into a fresh build folder
(make reran their stages once there, since the files were new, and wrote
byte-identical DEF and GDS files), made the checks fail on them, then
rebuilt both levels at commit d0a3a66 with ``make bank-finish bank-views
top-finish`` and ran ``make views floorplan-check``.

Shapes and their cause
----------------------

Every shape past the outline sat on the bank's last row, whose top edge
was the die's north edge. No signal wire was among them. The highest
signal shape was an M3 wire at 100.031 um.

.. list-table:: Release 1.0 bank GDS, shapes past the north edge
   :header-rows: 1
   :widths: 30 12 58

   * - GDS layers
     - Past by
     - What they are
   * - 50/0 (M5)
     - 23 nm
     - The grid's M5 straps. pdngen ends a strap past the last rail it
       joins, by the M5 enclosure of the VIA45 on it, and that rail lay on
       the edge
   * - 30/0, 40/0, 25/0, 35/0, 45/0 (M3, M4, V2, V3, V4)
     - 9 to 17 nm
     - The via stacks from the M2 rail up to those straps, centred on the
       edge (VIA23, VIA34, VIA45 and the M3 patches between them)
   * - 19/0, 20/0, 21/0 (M1, M2, V1)
     - 9 nm
     - The M1 and M2 rails on the edge, half their 18 nm width past it,
       and the V1 array between them
   * - 10/0, 18/0, 16/0, 7/0 (gate cut, V0, LIG, gate)
     - 5 to 22 nm
     - The cells of the last row (1,001 fillers, 6 taps and end caps).
       The kit's cells draw their gate cut 22 nm above and below their
       row, and nothing past their sides

The routing stage had warned of it too: the global router's log of release
1.0 holds 402 lines of ``GRT-0041 Net VSS has wires/vias outside die area``.

Fix
---

The bank's rows now end one row (0.27 um) short of the north edge
(``north_inset_rows`` in ``flow/cache_bank/settings.tcl``). The row comes
out of the core and the outline stays as the 54% rule sets it, so the die
area stays 11,046 um². The core shrinks from 108.81 x 100.44 um to
108.81 x 100.17 um, which still holds the 10,898 um² that 54% needs, and the
starting utilization goes from 53.8% to 54.0%. The last rail is now at
101.25 um, and the straps end 23 nm above it, at 101.273 um.

The highest routing tracks stay inside the edge with the largest enclosure
that can sit on them. M4 and M5 tracks end at 101.484 um and VIA45's M5
enclosure reaches 23 nm from its centre, and the M1 and M3 tracks end at
101.493 um, where a wire reaches 9 nm. The router needed no blockage.

The west and east edges were checked as well. The rows, the M1 and M2
rails, the M6 straps and the end caps end exactly at them, and nothing
goes past. The south edge holds the M5 pins from y = 0, as it must, and
the rows start four rows above it. The pins of the bank and of the top
are unchanged (the PINS sections of both final DEFs are identical to
release 1.0), and ``doc/south_edge_pins.csv`` still matches.

Checks
------

``scripts/read_gds.py`` now fails when a shape of a level's GDS, or a pin
or obstruction of its abstract, lies past the outline, and names each
layer, its distance and the edge. The top is held to the same rule,
because its outline is the block's edge at the chip level, where its
neighbours abut the south edge. It passed on release 1.0 as well, with
every shape from (0, 0) to (562.68, 281.34). ``scripts/check_floorplan.py``
has a new item at both levels that reads the routed DEF and requires every
wire, via, pin and fill shape, every row and every placed cell to lie within
the die area. Rows and cells count with the kit's 22 nm overhang. Special
wires are now read with flush ends, as the DEF gives them and the stream
draws them.

Both checks failed on release 1.0 (commits 6bcf4b6 and caafa92):

.. code-block:: text

   FAIL cache_bank gds: abstract past the outline: LVTN by 23 nm (north), LVTP by 23 nm (north),
     RVTN by 23 nm (north), RVTP by 23 nm (north), M1 by 23 nm (north), M2 by 23 nm (north),
     M3 by 23 nm (north), M4 by 23 nm (north), M5 by 23 nm (north), M6 by 23 nm (north);
     past the outline: 50/0 by 23 nm (north), 10/0 by 22 nm (north), 30/0 by 17 nm (north),
     40/0 by 12 nm (north), 35/0 by 12 nm (north), 45/0 by 12 nm (north), 20/0 by 9 nm (north),
     19/0 by 9 nm (north), 21/0 by 9 nm (north), 25/0 by 9 nm (north), 18/0 by 9 nm (north),
     16/0 by 8 nm (north), 7/0 by 5 nm (north)
   FAIL bank shapes inside the outline: 1070281 wire, via, fill and pin shapes, 478 rows and
     160339 cells and macros with the cells' drawn overhang of 22 nm, against the die area
     108.810 x 101.520 um; past it: M5 by 23 nm (north), rows by 22 nm (north), cells by 22 nm
     (north), M3 by 17 nm (north), M4 by 12 nm (north), V4 by 12 nm (north), V3 by 12 nm (north),
     M2 by 9 nm (north), M1 by 9 nm (north), V2 by 9 nm (north), V1 by 9 nm (north)

On the build of d0a3a66, ``make views`` passed all 31 items and the
floorplan check 26 of 26:

.. code-block:: text

   PASS cache_bank gds: top cell cache_bank, outline 108.81 x 101.52 um, shapes from (0.000, 0.000)
     to (108.810, 101.520), none past the outline, nor the abstract's pins and obstructions, ...
   PASS gather_cache gds: top cell gather_cache, outline 562.68 x 281.34 um, shapes from
     (0.000, 0.000) to (562.680, 281.340), none past the outline, ...
   PASS bank starting utilization: 54.0% of the core from the synthesized netlist, 54% in the
     settings, 54% planned
   PASS bank shapes inside the outline: 1079324 wire, via, fill and pin shapes, 477 rows and
     159053 cells and macros with the cells' drawn overhang of 22 nm, against the die area
     108.810 x 101.520 um
   PASS top shapes inside the outline: 4791001 wire, via, fill and pin shapes, 345 rows and
     1284519 cells and macros with the cells' drawn overhang of 22 nm, against the die area
     562.680 x 281.340 um

The bank's GDS reaches 101.520 um only on the outline layer (235/0). Its
highest drawn shape is an M5 strap end at 101.273 um, and the abstract's
obstructions now end at 101.52 um.

Results
-------

.. list-table:: Layout flow figures, release 1.0 and run 052
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Run 052
   * - Bank GDS layers past the outline
     - 13, up to 23 nm
     - 0
   * - Bank core, rows
     - 108.81 x 100.44 um, 372
     - 108.81 x 100.17 um, 371
   * - Bank die area
     - 11,046 um²
     - 11,046 um²
   * - Bank starting utilization
     - 53.8%
     - 54.0%
   * - Bank cells as placed (final netlist, SRAMs apart)
     - 22,369
     - 22,339
   * - Bank design area, finish stage
     - 6,564 um², 60%
     - 6,578 um², 60%
   * - Bank clock tree: buffers, latency, skew
     - 236, 213 to 240 ps, 26.5 ps
     - 254, 225 to 246 ps, 21.2 ps
   * - Bank setup slack, slow corner, finish stage
     - +39.4 ps
     - +29.5 ps
   * - Bank hold slack, fast corner, finish stage
     - +13.7 ps
     - +12.0 ps
   * - Bank router violations at the end
     - 0
     - 0
   * - Top router violations at the end
     - 0
     - 0
   * - Top setup and hold slack, finish stage
     - +47.1 ps, +18.0 ps
     - +21.4 ps, +18.1 ps
   * - Top instances (final netlist)
     - 40,523
     - 42,356

The bank's worst setup path is still the ``read_valid`` input into a
``u_pin_counts`` counter. The top changed more than the bank, because its
whole flow reran on the bank's new timing views (the bank's ``clk`` pin
went from 5.52 to 7.29 fF in the slow view). Its hold repair after routing
inserted 6,146 buffers against 5,173 before. We did not look further into it.

Not checked
-----------

- No sign-off ran on either level, so the layouts of run 052 have no DRC,
  LVS, extracted timing, drop or power of sign-off. The figures of the
  README's release table and of ``doc/integration.rst`` stay those of
  release 1.0 (run 048) until the next sign-off run.
- Flat timing, the scan check and the reset check did not run on these
  layouts.
- The 22 nm cell overhang of the floorplan check was measured once on the
  kit's GDS (regular and low threshold cells, drawn layers, labels aside).
- The rise of the top's hold buffers and the fall of its setup slack were
  not investigated.
