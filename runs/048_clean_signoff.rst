Run 048: clean run of make signoff, release 1.0
===============================================

``make signoff`` ran once on a fresh clone of commit 380e9ea, with an empty
build folder and the locked limits beside the clone, from 00:35 to 02:06
(5,433 s). It repeats run 047 after the two fixes that run 047 asked for:
the clock delay chains' nets named apart from their cells (a809f2e), and
the top's cell area recorded again after the clock tree change (380e9ea).
Every step passed, and the make target ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache.toml matches the routed grid, sensor at (275.0, 125.0)
   SIGNOFF PASS gather_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views, written and read back (``make views``)
     - 31 of 31 pass, the files listed below
   * - Floorplan and scan check on the routed layouts, with the pin table
     - 24 of 24 pass
   * - Scan shift through every chain
     - 18 of 18 pass
   * - Four-state reset check
     - 162 pass
   * - Flat timing across both levels, by interface
     - 184 of 184 pass (46 in each mode and corner)
   * - Targets check
     - 17 of 17 pass

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Setup slack, SS
     - +39.4 ps
     - +31.2 ps (``vertex_ready`` to the output register)
   * - Hold slack, FF
     - +12.4 ps
     - +17.8 ps
   * - Flat timing, worst setup / hold
     -
     - +55.5 ps at SS / +12.5 ps at FF (inside a bank)
   * - Clock skew SS / FF (targets check)
     - 32.2 / 20.0 ps
     - 44.0 / 23.5 ps
   * - Insertion delay of ``core_clk`` SS / FF
     - 206.2 / 109.8 ps
     - 604.1 / 335.8 ps
   * - Static drop VDD / VSS / VDD_SENSOR
     - 0.475 / 0.494 % / -
     - 0.727 / 0.784 / 0.407 %; summed 1.202 / 1.279 / 0.407 %
   * - Workload power at TT
     - 26.8 mW
     - 226.2 mW for the block (estimate, SRAMs as assumed)
   * - Cells as placed (logic and clock)
     - 22,369
     - 40,514; 219,466 in the whole design
   * - Die area (goal)
     - 11,046 um² (11,050)
     - 158,304 um² (158,310)
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100 / 100 %
     - 100 / 100 %

The hand-off (``build/handoff/``) holds, for ``cache_bank`` and for
``gather_cache``, the GDS, the LEF abstract, the final netlist, Liberty and
SPEF at the slow, typical and fast corners, and the ``func`` and ``shift``
SDC, and for ``thermal_sensor`` its LEF, Liberty at SS, TT and FF and its
model. Every Liberty view of the two levels is marked as an estimate in its
header, since it times through the SRAMs' typical-only views.

Not judged or left open: seven mutant survivors have neither a killing case
nor an equivalence proof (``signoff/pending``, run 042 and 043's record);
the top's mutant check again could not try its survivors for equivalence
(the prover was killed at about 24 GB); only the slow corner of each view
was read back in the timer. The sign-off command's DRC ran on a sample of
windows (331 of 1,653 at the top), as it does on every run.

Excerpts of both reports are in ``048_bank_signoff_excerpts.txt`` and
``048_top_signoff_excerpts.txt``.
