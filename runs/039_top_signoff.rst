Runs 039 and 040: whole sign-off of the top on the new grid
===========================================================

Run 039 checked the layout of run 037 (commit 9f6ae6c), with the bank's
passing run 038 beside it. Every item of every check passed, including the
static drop of all three rails and the deck, but ``ir`` and ``drc`` failed
on their own pending rows: nothing failed under them any more, and the
command asks for a row with nothing under it to be removed. The rows were
removed, and run 040 repeated the whole sign-off on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 039
     - Limit
   * - Static drop VDD
     - 2.02 %
     - 0.727 % (5.09 mV at ``u_bank0``)
     - 1.5 %
   * - Static drop VSS
     - 4.55 %
     - 0.785 % (5.50 mV at ``u_bank5``)
     - 1.5 %
   * - Static drop VDD_SENSOR
     - 1.97 %
     - 0.407 % (2.85 mV at ``u_sensor``)
     - 1.5 %
   * - DRC markers beyond a stock block's
     - 694 of M6.W.2
     - 0
     - 0
   * - Setup slack, SS
     - +33.2 ps
     - +38.7 ps
     - 0
   * - Hold slack
     - +18.2 ps
     - +18.1 ps
     - 0
   * - Power (workload)
     - 226.3 mW
     - 226.4 mW
     -
   * - Mutants, all and control
     - passed
     - 28 of 30, 19 of 20
     - 85 %, 70 %

With the bank's own drop from run 038 (VDD 0.475 %, VSS 0.494 %), the two
levels together drop 1.20 % on VDD and 1.28 % on VSS, against 2 %.

In both runs the mutants check passed, but its attempt to prove the
surviving mutants equivalent ended when the machine ran out of memory (the prover
was killed), and its search for differences that no output uses timed out.
The survivors, two of the 30 and one of the 20 control mutants, are
``s_axi_wvalid`` held at 1 in the register block's write handshake, one bit
of a bank's orphan-scan mask held at 0, and a bank pointer queue's ``full``
held at 0. None of them has a new test yet.

Own scripts on run 039's parasitics and run 037's netlists:

- Flat timing across both levels: 64 of 64 items pass, +58.2 ps setup at
  SS and +12.5 ps hold at FF, with the sensor's interface timed against its
  own views.
- Scan shift through every chain: 18 of 18 pass.
- Four-state reset check: 162 pass.
- Targets check: 16 of 17 pass. The summed drop now passes. The top's
  clock skew (128.0 ps against the project's own 62.5 ps) is still missed,
  and has not been analysed. Sign-off's own port-register skew, which it
  bounds at 62.5 ps, is 23 ps.

Run 040
-------

Run 040 gave SIGNOFF PASS for the top: 29 checks passed, and the figures
are those of run 039 (same layout, same seeds). The levels check read the
bank's run 038, which passed. Excerpts are in
``040_top_signoff_excerpts.txt``.
