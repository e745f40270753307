Run 063: hold cells of the top's ECO stage
==========================================

Run 062 placed 30,676 cells at the top against release 1.1's goal of
30,000. Of its 2,612 hold cells, the clock tree stage added 984 on the
placement estimate, the route stage 279 on global routes, and the ECO stage
1,349 on extracted parasitics. The ECO's log shows where the last ones
came from: before its hold repair it found 13 ends below the margin, the
worst at -2.0 ps (total -5.2 ps) on a fill entry, and after inserting 1,349
hold cells and resizing 193 cells its worst hold was +11.8 ps.

So the repair padded every end
that met the margin narrowly as well. We timed run 062's layout with
sign-off's parasitics at FF and SS, in both modes, and read the hold slack
of the paths through each hold cell. 2,572 of the 2,612 cells sit on paths
with 20 ps or more of hold slack, the median is 33.5 ps, and none is below
10 ps. Sorted by where their paths start and end, 698 lie between the
``fill_data`` inputs and the fill entries, 486 between the element inputs
and the dispatch entries, 584 before scan inputs, and the rest on a
few register paths.

Fix
---

The ECO stage now adds hold cells only at the ends below its margin (the
hook's ``eco_hold_padding`` setting, 4bfd083 and f2f0170). With the margin
left at 3 ps, the top placed 29,343 cells, and sign-off's slack check
missed hold at the fill inputs:

.. code-block:: text

   fail hold/func/SS: -0.005032 ns (at least 0), fill_data[39] to u_fill_distributor.g_entry[0].data[39]$_DFF_P_/D; 2 of 16201 endpoints miss, by 0.005121 ns in all
   fail hold/func/FF: -0.005949 ns (at least 0), fill_data[264] to u_fill_distributor.g_entry[0].data[264]$_DFF_P_/D; 23 of 16201 endpoints miss, by 0.05096 ns in all

The padding had hidden how far sign-off reads hold below the flow at
these ends. We timed every register input of that layout at FF in one
timer, once with the flow's parasitics and once with sign-off's:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - Median (ps)
     - 5th percentile (ps)
     - Worst (ps)
   * - Fill entries, data inputs
     - 576
     - -3.1
     - -6.3
     - -9.5
   * - Dispatch entries, element inputs
     - 521
     - -2.2
     - -7.5
     - -13.3
   * - Every end under 60 ps of slack
     - 9,506
     - -0.7
     - -3.6
     - -13.3

Between registers the worst was -7.2 ps (a scan input in the dispatch
unit). At ``fill_data[264]`` the ECO read at least +3.1 ps, a timer with
the fast corner alone and the flow's parasitics -0.4 ps, the same with
sign-off's parasitics -5.2 ps, and sign-off -5.9 ps. The first step is the
register that the port budgets count from (``at_mean_arrival``), which
sign-off picks for each corner alone and the ECO for both corners at
once. The second is the extraction of the long clock paths to the input
registers, which sit behind their entries' clock gates. Exact extraction
in the flow, and the kit's via resistances, left the worst spreads as they
were.

Each hold margin of the ECO is now the worst spread measured, and 2 ps
more. Between registers that is 9 ps. At the element and fill inputs the
builds below showed a larger spread than the comparison above: at
``element_index[180]`` the ECO of the 9 / 16 build read +18.1 ps and
sign-off +1.2 ps, 17 ps apart. So the ECO stage alone times these inputs
10 ps earlier (the new ``eco_hold_exceptions`` setting), 19 ps in all
(58b3e15). Only the ECO stage changed, so every build below has the same
routed layout before it (DEF md5 970e5670) and the bank of run 062
(af7e4be1).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - ECO hold margin, ends / inputs (ps)
     - Hold cells
     - Cells as placed
     - Flow hold (ps)
     - Sign-off hold (ps)
     - Worst end at sign-off
   * - 3 / 3, padded (run 062)
     - 2,612
     - 30,676
     - +11.8
     - +10.8
     -
   * - 3 / 3
     - 1,279
     - 29,343
     - +3.1
     - -5.9
     - ``fill_data[264]``
   * - 10 / 10
     - 1,485
     - 29,549
     - +10.1
     - -1.6
     - ``fill_data[237]``
   * - 14 / 14
     - 1,747
     - 29,811
     - +14.1
     - +1.1
     - ``element_index[180]``
   * - 3 / 15
     - 1,386
     - 29,450
     - +3.1
     - -1.0
     - scan input of ``u_sequencer.committed[23]``
   * - 7 / 15
     - 1,419
     - 29,483
     - +7.1
     - +1.2
     - ``element_index[180]``
   * - 9 / 15
     - 1,499
     - 29,563
     - +9.1
     - +1.2
     - ``element_index[180]``
   * - 9 / 16
     - 1,512
     - 29,576
     - +9.1
     - +1.2
     - ``element_index[180]``
   * - 9 / 19 (58b3e15, kept)
     - 1,546
     - 29,610
     - +9.0
     - +7.3
     - ``fill_data[284]``

Sign-off hold is the worst of the slack check at SS and FF in both modes.
In the kept build the next worst end at sign-off is a register path into
the fill bus register (``u_fill_distributor.bus_data[53]``, +7.8 ps), and
setup is +51.0 ps.
Cells as placed are counted from the final DEF less macros, taps and
fill. Flat timing of the 7 / 15 build with run 062's bank passed 184 of
184 items, with +1.9 ps of hold at ``element_index[180]`` at FF.

Not run
-------

Only the slack check (and for the first build with margins of 3 ps, the
clock check, 16 of 16) was run on these builds, not a whole sign-off. The
bank's ECO keeps its padding, so the bank is unchanged.
