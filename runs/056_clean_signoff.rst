Run 056: clean run of make signoff, release 1.1
===============================================

``make signoff`` ran once on a fresh clone of commit 3e6fcd3, with an empty
build folder and the locked limits beside the clone, from 07:22 to 08:51
(5,337 s). The bank passed its sign-off, and the top's only open check is
its release 1.1 goal on cells as placed, which ``signoff/pending`` lists.
Every check of the specification passed at both levels. The make target
ended with exit code 2, because two of the project's own steps failed: the
comparison of the top's drop feed points with the routed grid, and three
items of the targets check.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache.toml does not match the routed grid for VDD, VSS; run make bump-sources and commit the result
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN gather_cache (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   failed: bump-sources-check targets-check

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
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
     - 19 of 22 pass; top cells as placed, top skew at SS and FF missed
   * - Drop feed points against the routed grid
     - failed, see below

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run 048 (fresh clone of 380e9ea), release 1.1 is this run.
Power is the workload run at TT. The top's total includes the eight banks;
its leakage and clock power are the top's own cells.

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
     - 18,058
   * - Repair buffers
     - 679
     - 401
     - 9,516
     - 9,588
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
     - 2,599
   * - Cells as placed (sign-off)
     - 22,369
     - 20,634
     - 40,514
     - 32,764
   * - Whole block as placed
     -
     -
     - 219,466
     - 197,836
   * - Cell area (um2)
     - 3,363.8
     - 3,217.0
     - 5,736.8
     - 5,087.4
   * - ``power_mw``
     - 26.82
     - 26.86
     - 226.22
     - 226.55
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
     - +54.2
   * - Hold slack, FF (ps)
     - +12.4
     - +6.2
     - +17.8
     - +7.8
   * - Skew SS / FF (ps, targets check)
     - 32.2 / 20.0
     - 14.3 / 10.5
     - 44.0 / 23.5
     - 190.7 / 110.9
   * - Insertion delay SS / FF (ps)
     - 206.2 / 109.8
     - 224.1 / 118.3
     - 604.1 / 335.8
     - 658.8 / 357.8
   * - Static drop, VDD / VSS
     - 0.475% / 0.494%
     - 0.475% / 0.494%
     - 0.727% / 0.784%
     - 0.727% / 0.907%

Cell counts by class are read from the final DEF of each level, with the
SRAMs' own clock buffers among the clock cells. The cell area fell by 4%
in the bank and 11% at the top, but the workload's power did not move by
more than 0.2%. The SRAMs take 22.2 of the bank's 26.9 mW, and the banks
take 215.7 of the top's 226.6 mW. The top's own power was not split by
cell class, so what the removed buffers saved was not measured. The top's
clock power rose with its insertion delay.

What failed
-----------

The top's cells as placed, 32,764 against the goal of 30,000, are open in
``signoff/pending`` with their cause (runs 053 and 055).

The top's skew is 190.7 ps at SS against the project's 62.5 ps. The three
core-clock lockup latches that follow a bank chain (``scan_lockup_0_0``,
``scan_lockup_1_3``, ``scan_lockup_9_6``) reach 489.7 to 491.0 ps at SS,
against a mean of 658.8 ps. The scan reorder of run 051 moves each lockup
latch's clock pin onto the clock net of the element before it, and for
these three that is a bank's clock pin net, which the tree serves about
170 ps ahead of the top's registers to make up for the bank's own
insertion delay. The latches' own tree leaf should be kept there.
Sign-off's slack and clocks checks pass with them, and release 1.0 did
not have this miss.

The feed-point check failed because the generator of the feed points reads
the DEF with the floorplan check's reader, which run 052 changed to read
special wires flush with their end points, as the DEF writer gives them.
The M9 straps at the die's north edge then end 0.8 um shorter, and their
last feed points (y = 281.0 um, 15 on VDD and 12 on VSS) no longer lie
under a whole pad. The grid itself is the one of release 1.0. The commit
after this run writes the feed points again (``make bump-sources``), and a
drop run of the top on this run's layout with them is run 057.

Not checked
-----------

- The bank alone was not timed again by direction of its ports; the
  budgets table keeps run 044's rows for it.
- The hand-off views were read back at the slow corner alone, as in
  release 1.0, and no LVS was run on the hand-off GDS.
- The seven mutant survivors of release 1.0 are unchanged and unproved.
