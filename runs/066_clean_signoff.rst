Run 066: clean run of make signoff, release 1.2 at f1b4413
==========================================================

``make signoff`` ran once on a fresh clone of commit f1b4413, with an empty
build folder and the locked limits beside the clone, from 05:04 to 06:44
(5,945 s). It built both levels from their sources, made release 1.2's ECO
on release 1.1's rebuilt top, signed off the bank and the changed top, and
ran every own check on the changed layout. Both sign-offs passed, every own
check passed, and the make target ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache_eco.toml matches the routed grid, sensor at (275.0, 125.0)
   PASS  frozen       5 of 5 items passed, 272 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gather_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS top placed cells: 29772 (at most 30000), sign-off run in build/signoff/gather_cache_eco
   PASS design placed cells: 195004 with 8 banks (at most 198000)
   22 passed, 0 failed
   exit 0 after 5945 s

The final DEFs are byte-identical to those of run 065: the bank af7e4be1
and release 1.1's top d8107f92, as in run 064, and the changed top
cff183cf. The changed top's sign-off and record therefore match run 065's,
now with ``levels`` passing beside the bank's own run.

Own checks on the changed layout in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Drop feed points of the changed top against its routed grid
     - pass
   * - Hand-off views, the changed top among them, written and read back
     - 31 of 31 pass, no shape of either GDS past its outline
   * - Floorplan and scan check, with the pin table
     - 26 of 26 pass, 422 to 435 of the top's flops a chain
   * - Scan shift through every chain
     - 18 of 18 pass, the longest chain 2,490 flops
   * - Four-state reset check, with the changed RTL and netlist
     - 162 pass
   * - Flat timing across both levels, by interface
     - 184 of 184 pass, +52.9 ps setup at SS and +5.7 ps hold at FF
   * - Targets check
     - 22 of 22 pass

Releases 1.1 and 1.2
--------------------

Release 1.1 is run 064 on 43438d5, release 1.2 this run. The bank is the
same in both.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.1
     - Release 1.2
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``frozen`` added)
   * - Setup at SS
     - +51.3 ps
     - +53.9 ps
   * - Hold at FF
     - +7.3 ps
     - +6.8 ps
   * - Flat timing, setup SS and hold FF
     - +48.4 ps, +4.9 ps
     - +52.9 ps, +5.7 ps
   * - Cells as placed, top and whole block
     - 29,610 and 194,842
     - 29,772 and 195,004
   * - Hold buffers at the top
     - 1,546
     - 1,577
   * - Cell area
     - 4,869.3 um2
     - 4,887.9 um2
   * - Cells added, moved, removed, resized by the ECO
     -
     - 162 (goal at most 176), 0, 0, 0
   * - Throttled intake (goal 16.0 to 16.2)
     -
     - 16.000 cycles an element
   * - Spread-hit intake, hit latency, uniform intake
     - 4.000, 11, 4.485
     - 4.000, 11, 4.485
   * - Workload power at TT, the block
     - 225.93 mW
     - 225.96 mW
   * - Drop, top VDD and VSS; summed VDD and VSS
     - 0.727%, 1.045%; 1.202%, 1.539%
     - the same
   * - Skew SS and FF; insertion delay SS and FF
     - 40.2, 32.0 ps; 584.5, 327.3 ps
     - 40.1, 32.0 ps; 584.6, 327.3 ps
   * - Longest scan chain
     - 2,478 flops
     - 2,490 flops
   * - Mutants, all and control; coverage
     - 28 of 30, 19 of 20; 100%, 100%
     - 28 of 30, 19 of 20; 100%, 100%

Not run in this run: ``make signoff-1.1``, which signs off release 1.1's own
top. Its layout is the same as run 064's (d8107f92).

CI trial: ``.ci/run`` on a fresh clone of f1b4413 with an empty ``HOME``
passed 11 of 11 checks in 1,197 s, the changed testbench with its coverage
(``eco-function``, 53 s) among them.
