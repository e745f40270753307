Run 064: clean run of make signoff, release 1.1 at 43438d5
==========================================================

``make signoff`` ran once on a fresh clone of commit 43438d5, with an empty
build folder and the locked limits beside the clone, from 22:28 to 00:07
(5,943 s). The flow is that of 58b3e15 (run 063), and the commit after it
renewed the sign-off record from run 063's kept build and took the size
rows off the pending list. Both levels passed their sign-off, every own
check passed, and the make target ended with exit code 0. This is the
first clean run of release 1.1 that gives SIGNOFF PASS at both levels.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache.toml matches the routed grid, sensor at (275.0, 125.0)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gather_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS top placed cells: 29610 (at most 30000), sign-off run in build/signoff/gather_cache
   PASS design placed cells: 194842 with 8 banks (at most 198000)
   22 passed, 0 failed
   exit 0 after 5943 s

The bank's final DEF is byte-identical to run 062's (md5 af7e4be1), and the
top's to that of run 063's kept build (d8107f92). Only the top's ECO stage
differs from run 062, so its clock tree, skew, insertion delay and repair
buffers are those of run 062.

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
     - 184 of 184 pass, +48.4 ps setup at SS and +4.9 ps hold at FF
   * - Targets check
     - 22 of 22 pass

Releases 1.0 and 1.1
--------------------

Release 1.0 is run 048 on fe970c3, release 1.1 this run. Power is the
workload run at TT. The top's total includes the eight banks; its leakage
and clock power are the top's own cells. Cell counts by class are read from
the final DEF of each level, with the SRAMs' own clock buffers among the
clock cells.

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
     - 18,785
     - 18,386
     - 18,450
   * - Repair buffers
     - 679
     - 531
     - 9,516
     - 7,629
   * - Port buffers
     - 633
     - 634
     - 811
     - 1,242
   * - Clock cells
     - 242
     - 245
     - 1,231
     - 743
   * - Hold buffers and delay cells
     - 2,132
     - 459
     - 10,570
     - 1,546
   * - Cells as placed (sign-off)
     - 22,369
     - 20,654
     - 40,514
     - 29,610
   * - Whole block as placed
     -
     -
     - 219,466
     - 194,842
   * - Cell area (um2)
     - 3,363.8
     - 3,220.7
     - 5,736.8
     - 4,869.3
   * - ``power_mw``
     - 26.82
     - 26.85
     - 226.22
     - 225.93
   * - ``leakage_power_mw``
     - 0.778
     - 0.779
     - 0.057
     - 0.056
   * - ``clock_power_mw``
     - 1.37
     - 1.41
     - 2.53
     - 2.47
   * - Setup slack, SS (ps)
     - +39.4
     - +66.4
     - +31.2
     - +51.3
   * - Hold slack, FF (ps)
     - +12.4
     - +1.4
     - +17.8
     - +7.3
   * - Skew SS / FF (ps, targets check)
     - 32.2 / 20.0
     - 21.1 / 13.0
     - 44.0 / 23.5
     - 40.2 / 32.0
   * - Insertion delay SS / FF (ps)
     - 206.2 / 109.8
     - 218.7 / 115.0
     - 604.1 / 335.8
     - 584.5 / 327.3
   * - Static drop, VDD / VSS
     - 0.475% / 0.494%
     - 0.475% / 0.494%
     - 0.727% / 0.784%
     - 0.727% / 1.045%

Against run 062 the top lost 1,066 hold cells and 45 um2 of cell area, and
its hold slack at FF fell from +10.8 to +7.3 ps, at ``fill_data[284]`` into
a fill entry. Flat timing gives +4.9 ps of hold on the same path, where run
062 gave +10.8 ps. The bank's hold slack at FF is still +1.4 ps, at
``lookup_index[0]`` into the lookup FIFO against the input budget's 0 ps;
flat timing, on the top's real paths into the bank, gives +46.5 ps of hold
into the bank at FF.

Not checked
-----------

- The top's mutant survivors were not tried for equivalence: the sign-off's
  prover was again stopped by memory (``yosys exited with -9``).
- The hand-off views were read back at the slow corner alone, and no LVS
  was run on the hand-off GDS.
- The bank-alone rows of the partition's port budgets were not timed again
  on this bank; the integration notes keep run 059's and say so.

CI (``.ci/run``) ran on a fresh clone of 43438d5 with an empty HOME after
this run and passed 10 of 10 in 1,104 s (18.4 minutes).

Excerpts of both sign-off logs are in ``064_bank_signoff_excerpts.txt`` and
``064_top_signoff_excerpts.txt``.
