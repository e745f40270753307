Run 062: clean run of make signoff, release 1.1 at a8fc39f
==========================================================

``make signoff`` ran once on a fresh clone of commit a8fc39f, with an empty
build folder and the locked limits beside the clone, from 17:28 to 19:09
(6,075 s). The flow is that of 38adad3 (run 061), and the commit after it
renewed the sign-off record. The bank passed its sign-off. The top's only
open check is again its release 1.1 goal on cells as placed, now 30,676
against 30,000, which ``signoff/pending`` lists. Every check of the
specification passed at both levels, and so did every own check except
that goal's item in the targets check. The make target ended with exit
code 2 for that item.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache.toml matches the routed grid, sensor at (275.0, 125.0)
   OPEN  goals        3 of 4 items passed, 0 s
           fail placed_cells: 30676 (at most 30000) [open: ...]
   SIGNOFF OPEN gather_cache (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   FAIL top placed cells: 30676 (at most 30000), sign-off run in build/signoff/gather_cache
   failed: targets-check

Both final DEFs are byte-identical to those of the build that made run
061's partial sign-off (md5 af7e4be1 for the bank, bee7d76b for the top).
A first start of this run on 38adad3 was stopped after two minutes, because
the committed sign-off record still held run 059's figures, and the top's
cell area, 3.4% lower, would have failed the record check. The record was
renewed from partial runs (2dfe707) and the run started again.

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
     - 184 of 184 pass, +47.8 ps setup at SS and +10.8 ps hold at FF
   * - Targets check
     - 21 of 22 pass; the top's cells as placed missed

Runs 059 and 062
----------------

Both are clean runs of release 1.1, run 059 on 18c0ee5 and this one on
a8fc39f. Release 1.0's figures are in ``runs/059_clean_signoff.rst``. Power
is the workload run at TT. The top's total includes the eight banks; its
leakage and clock power are the top's own cells. Cell counts by class are
read from the final DEF of each level, with the SRAMs' own clock buffers
among the clock cells.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Bank 059
     - Bank 062
     - Top 059
     - Top 062
   * - Synthesized cells left after repair
     - 18,774
     - 18,785
     - 18,235
     - 18,450
   * - Repair buffers
     - 401
     - 531
     - 9,382
     - 7,629
   * - Port buffers
     - 634
     - 634
     - 1,242
     - 1,242
   * - Clock cells
     - 250
     - 245
     - 1,277
     - 743
   * - Hold buffers and delay cells
     - 575
     - 459
     - 2,440
     - 2,612
   * - Cells as placed (sign-off)
     - 20,634
     - 20,654
     - 32,576
     - 30,676
   * - Whole block as placed
     -
     -
     - 197,648
     - 195,908
   * - Cell area (um2)
     - 3,217.0
     - 3,220.7
     - 5,088.4
     - 4,914.4
   * - ``power_mw``
     - 26.86
     - 26.85
     - 226.47
     - 225.94
   * - ``leakage_power_mw``
     - 0.778
     - 0.779
     - 0.058
     - 0.056
   * - ``clock_power_mw``
     - 1.43
     - 1.41
     - 2.69
     - 2.47
   * - Setup slack, SS (ps)
     - +53.0
     - +66.4
     - +67.7
     - +51.8
   * - Hold slack, FF (ps)
     - +6.2
     - +1.4
     - +8.3
     - +10.8
   * - Skew SS / FF (ps, targets check)
     - 14.3 / 10.5
     - 21.1 / 13.0
     - 61.3 / 37.8
     - 40.2 / 32.0
   * - Insertion delay SS / FF (ps)
     - 224.1 / 118.3
     - 218.7 / 115.0
     - 654.0 / 354.7
     - 584.5 / 327.3
   * - Static drop, VDD / VSS
     - 0.475% / 0.494%
     - 0.475% / 0.494%
     - 0.727% / 0.875%
     - 0.727% / 1.045%

The top lost 1,753 repair buffers and 534 clock cells, and gained 172 hold
buffers and 215 synthesized or remapped gates. Its clock power fell by 8%,
and its skew at SS now passes with 22 ps to spare. The bank's hold slack at
FF is +1.4 ps, at ``lookup_index[0]`` into the lookup FIFO, against the
input budget's 0 ps; flat timing, on the top's real paths into the bank,
gives +107.8 ps of hold there at SS. The top's VSS drop rose from 0.875% to
1.045% of its 1.5%, and the summed VSS drop is 1.539% of 2%.

What stays open
---------------

The top's cells as placed, 30,676 against the goal of 30,000, stay open in
``signoff/pending`` with their cause and attempts (runs 053, 055, 060 and
061). Release 1.1 is therefore still not signed off, and release 1.0 stays
the signed-off state.

Not checked
-----------

- The top's mutant survivors were not tried for equivalence: the sign-off's
  prover was again stopped by memory (``yosys exited with -9``).
- The hand-off views were read back at the slow corner alone, and no LVS
  was run on the hand-off GDS.
- The bank-alone rows of the partition's port budgets were not timed again
  on this bank; the integration notes keep run 059's and say so.

CI (``.ci/run``) ran on a fresh clone of a8fc39f with an empty HOME after
this run and passed 10 of 10 in 1,213 s (20.2 minutes).

Excerpts of both sign-off logs are in ``062_bank_signoff_excerpts.txt`` and
``062_top_signoff_excerpts.txt``.
