Run 059: clean run of make signoff, release 1.1 at 18c0ee5
==========================================================

``make signoff`` ran once on a fresh clone of commit 18c0ee5, with an empty
build folder and the locked limits beside the clone, from 11:01 to 12:30
(5,287 s). The bank passed its sign-off, and the top's only open check is
its release 1.1 goal on cells as placed, which ``signoff/pending`` lists.
Every check of the specification passed at both levels, and so did every
step of the project's own except one item of the targets check, the same
goal. The make target ended with exit code 2 for that item.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache.toml matches the routed grid, sensor at (275.0, 125.0)
   OPEN  goals        3 of 4 items passed, 0 s
           fail placed_cells: 32576 (at most 30000) [open: ...]
   SIGNOFF OPEN gather_cache (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   FAIL top placed cells: 32576 (at most 30000), sign-off run in build/signoff/gather_cache
   failed: targets-check

Both levels' final DEFs are byte-identical to those of run 058 and of the
build folder that made it (md5 96b8b162 for the bank, 2e501e4c for the top),
so the partial sign-off of run 058 and this whole run judged the same
layout.

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Drop feed points against the routed grid
     - pass (282 VDD, 180 VSS and 6 VDD_SENSOR points)
   * - Hand-off views, written and read back (``make views``)
     - 31 of 31 pass, no shape of either GDS past its outline
   * - Floorplan and scan check on the routed layouts, with the pin table
     - 26 of 26 pass
   * - Scan shift through every chain
     - 18 of 18 pass
   * - Four-state reset check
     - 162 pass
   * - Flat timing across both levels, by interface
     - 184 of 184 pass (46 in each mode and corner)
   * - Targets check
     - 21 of 22 pass; the top's cells as placed missed

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run 048 (fresh clone of 380e9ea), release 1.1 is this run.
Power is the workload run at TT. The top's total includes the eight banks;
its leakage and clock power are the top's own cells. Cell counts by class
are read from the final DEF of each level, with the SRAMs' own clock buffers
among the clock cells.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Bank 1.0
     - Bank 1.1
     - Top 1.0
     - Top 1.1
   * - Synthesized cells left after repair
     - 18,683
     - 18,774
     - 18,386
     - 18,235
   * - Repair buffers
     - 679
     - 401
     - 9,516
     - 9,382
   * - Port buffers
     - 633
     - 634
     - 811
     - 1,242
   * - Clock cells
     - 242
     - 250
     - 1,231
     - 1,277
   * - Hold buffers and delay cells
     - 2,132
     - 575
     - 10,570
     - 2,440
   * - Cells as placed (sign-off)
     - 22,369
     - 20,634
     - 40,514
     - 32,576
   * - Whole block as placed
     -
     -
     - 219,466
     - 197,648
   * - Cell area (um2)
     - 3,363.8
     - 3,217.0
     - 5,736.8
     - 5,088.4
   * - ``power_mw``
     - 26.82
     - 26.86
     - 226.22
     - 226.47
   * - ``leakage_power_mw``
     - 0.778
     - 0.778
     - 0.057
     - 0.058
   * - ``clock_power_mw``
     - 1.37
     - 1.43
     - 2.53
     - 2.69
   * - Setup slack, SS (ps)
     - +39.4
     - +53.0
     - +31.2
     - +67.7
   * - Hold slack, FF (ps)
     - +12.4
     - +6.2
     - +17.8
     - +8.3
   * - Skew SS / FF (ps, targets check)
     - 32.2 / 20.0
     - 14.3 / 10.5
     - 44.0 / 23.5
     - 61.3 / 37.8
   * - Insertion delay SS / FF (ps)
     - 206.2 / 109.8
     - 224.1 / 118.3
     - 604.1 / 335.8
     - 654.0 / 354.7
   * - Static drop, VDD / VSS
     - 0.475% / 0.494%
     - 0.475% / 0.494%
     - 0.727% / 0.784%
     - 0.727% / 0.875%

The cell area fell by 4% in the bank and 11% at the top, and the workload's
power stayed within 0.2% of release 1.0's. The SRAMs take 22.2 of the
bank's 26.9 mW, and the banks take 215.7 of the top's 226.5 mW. The top's
clock power rose with its insertion delay. Flat timing gives +54.8 ps of
setup at SS and +6.2 ps of hold at FF, both inside a bank, as in run 056.
The top's skew at SS passes by 1.2 ps, set by ``scan_lockup_9_6``.

Against run 056, the first clean run of release 1.1 (3e6fcd3), the bank is
the same layout. The top's skew (190.7 and 110.9 ps there) is mended by run
058's lockup fix, and the feed-point comparison, which failed there, passes
with the points that run 057 wrote again. The top's VSS drop is 0.875%
against 0.907% in run 056, with those points.

The partition's ports by direction
----------------------------------

A timer session of our own read the bank's sign-off netlist, its SS and FF
parasitics and its functional constraints from this run, and took the worst
path from every input and to every output, the clock and scan pins aside.
These are the bank-alone rows of the budgets table in the integration notes,
which until now kept run 044's figures from release 1.0's bank.

.. code-block:: text

   SS max into   +53.0  read_valid -> u_credits.reserved[2]$_SDFF_PP0_/D
   SS max out of +166.0 u_lookup.parity_armed$_SDFFE_PP0P_/QN -> parity_armed
   SS min into   +29.2  lookup_index[30] -> u_fifo.g_entry[0].stored[30]$_DFF_P_/D
   SS min out of +141.2 u_record_path.read_data[137]$_DFF_P_/QN -> read_data[137]
   FF max into   +383.8 read_valid -> u_credits.reserved[3]$_SDFF_PP0_/D
   FF max out of +360.4 u_lookup.parity_armed$_SDFFE_PP0P_/QN -> parity_armed
   FF min into   +10.2  lookup_index[30] -> u_fifo.g_entry[0].stored[30]$_DFF_P_/D
   FF min out of +60.5  u_record_path.read_data[133]$_DFF_P_/QN -> read_data[133]

The session is not a committed script. Its setup slack into the bank equals
the sign-off's worst setup slack (+53.0 ps).

What stays open
---------------

The top's cells as placed, 32,576 against the goal of 30,000, are open in
``signoff/pending`` with their cause and attempts (runs 053, 055 and 060).
Release 1.1 is therefore not signed off, and release 1.0 stays the
signed-off state.

Not checked
-----------

- The top's mutant survivors were not tried for equivalence: the sign-off's
  prover was stopped by memory (``yosys exited with -9``), as in earlier
  runs. The seven survivors of release 1.0 are unchanged and unproved.
- The hand-off views were read back at the slow corner alone, and no LVS
  was run on the hand-off GDS.
- The experiments of run 060 ran beside this run in their own build
  folders, and did not touch its clone.

Excerpts of both sign-off logs are in ``059_bank_signoff_excerpts.txt`` and
``059_top_signoff_excerpts.txt``.
