Run 047: the first clean run of make signoff
============================================

``make signoff`` ran once on a fresh clone of commit 80b108c, with an empty
build folder, from 23:02 to 00:26 (5,040 s). It rebuilt both levels from
their sources, ran the sign-off command on each, compared the top's drop
feed points with the routed grid, wrote and read back the hand-off views,
and ran the floorplan, scan, reset, flat timing and targets checks. The
clone had no locked limits beside it, so sign-off's lock check did not
compare anything (N/A). ``signoff lock`` in the project passes.

The bank passed. The top failed on nine checks, and the targets check failed
on the top's drop, which the failed ir check did not give:

.. code-block:: text

   SIGNOFF PASS cache_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  parasitics   0 of 3 items passed, 722 s
           fail SS: 108 of 43725 loaded nets have no or partial parasitics (unrouted or open?): axi_clk_delay_10_a, ...
   ERROR rtl          0 of 1 items passed, 29 s
           error run: yosys exited with 1: layout/final.v:90180: ERROR: Cannot add cell `\axi_clk_delay_10_a'
           because a signal with the same name was already created at layout/final.v:19586.7-19586.25!
   FAIL  record       17 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
           fail cell_area_um2: 5736.8, recorded as 5858.3 (within 117)
   SIGNOFF FAIL gather_cache (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, record; not applicable: lock, frozen, antenna, rebuilt, faults

Causes
------

Both causes came from the clock tree change of run 041.

- The balancing chains of inverter pairs named each net after the inverter
  that drives it (``axi_clk_delay_10_a`` was a cell and a net). A Verilog
  reader refuses a cell whose name a wire already has, so every check that
  reads the final netlist into the synthesis tool stopped (gatesim, equiv,
  rtl, structure, crossings, power, ir). The parasitics file maps nets and
  cells through one table of names, and the parasitics check found those 108
  nets without their parasitics. Run 041 had run the clocks and slack checks
  alone, which read neither, so it did not show this. Commit a809f2e names
  the nets ``_middle`` and ``_out``. The rebuilt top has the same geometry
  (its DEF with the old net names restored is byte-identical to run 047's),
  and sign-off's parasitics check alone passes 3 of 3 on it.
- The record check compares the main figures with ``runs/signoff.csv``
  within 2%. The pairs replaced the buffer chains and hold repair changed,
  so the top's cell area fell from 5,858.3 to 5,736.8 um², 2.1% lower. The
  figures of the placement and power checks were recorded again on the
  rebuilt layout (``--record``) and committed.

What passed
-----------

Everything else. The top's slack, clocks, electrical, routing, LVS, DRC,
grid, mutants, coverage, bench, levels and goals checks passed, with +31.2 ps
of setup at SS and +17.8 ps of hold at FF, port-register skew 24.3 ps, no
DRC marker beyond a stock block's, and the outline within its goal of
158,310 um². The own checks that ran after the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views, read back (``make views``)
     - 31 of 31 pass
   * - Floorplan and scan check on the routed layouts
     - 24 of 24 pass, 0 of 2,240,328 shapes on M1 to M5 in the keep-out
   * - Scan shift through every chain
     - 18 of 18 pass
   * - Four-state reset check
     - 162 pass
   * - Flat timing across both levels
     - 64 of 64 pass
   * - Targets check
     - 11 of 17 pass. Clock skew 32.2 / 20.0 ps (bank, SS / FF) and
       44.0 / 23.5 ps (top), SLVT 0%. The six misses are the top's drop
       and the summed drop, missing because the top's ir check failed

Flat timing with the interface items of commit 258037e, run afterwards on
this run's netlists and parasitics, passed 184 of 184 items. Its figures
are the budgets' slacks in the integration notes.

Excerpts of both reports are in ``047_bank_signoff_excerpts.txt`` and
``047_top_signoff_excerpts.txt``. Run 048 repeats the clean run on the
fixed commit.
