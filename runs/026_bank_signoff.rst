Runs 025 and 026: whole sign-off of the bank
============================================

Both runs checked the bank layout of run 024, in which the VDD and VSS pin
stubs on M1 and M2 were removed after run 010. Run 025 failed one check for
a reason outside the layout: the top's reset synchronizer was changed while
it ran, and the bank's testbench, which simulates the top's RTL around the
bank netlist, could not build on the final netlist any more (``gatesim``,
``final/build``). Run 026 repeated it on the finished RTL and passed.

Run 030 repeats it again on the same layout once the top ties each bank
chain to its own scan ports, since the bank's testbench holds the top's RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 026
     - Limit
   * - Verdict
     - fail (mutants, record)
     - SIGNOFF PASS
     -
   * - Setup slack, func, SS
     - +39.4 ps
     - +39.4 ps
     - 0
   * - Hold slack, FF
     - +12.4 ps
     - +12.4 ps
     - 0
   * - Static IR drop
     - 0.494 %
     - 0.494 %
     - 0.5 %
   * - Mutants, all and control
     - 46.7 % (14 of 30)
     - 90 % and 90 %
     - 85 % and 70 %
   * - Coverage, lines and branches
     - 100 % and 100 %
     - 100 % and 100 %
     - 90 %
   * - Power (workload, SRAM power as assumed)
     - 26.8 mW
     - 26.8 mW
     -

The layout figures did not move, since runs 010 and 024 differ only in the
supply pin stubs. The mutants pass on the testbench cases that were added
after run 011. Five mutants survive, three of all kinds and two of control,
in the orphan scan, the pointer queue and the miss table's filling match;
they are listed in the excerpts of this run, and each still needs a
test that kills it or a reason why it can't be killed.

Not judged here: flat timing across both levels, which the project's own
script covers, and the SRAMs, whose views are typical only, so the figures
through them are estimates.
