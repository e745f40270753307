Run 045: CI on a clean clone
============================

``.ci/run`` ran once on a fresh clone of commit 45e78d2, with build/ empty,
an empty HOME and CI set, as the landing CI runs it. Every check passed, in
1,134 s (18.9 minutes) from start to end, against the specification's aim of
20 minutes. Other work was running on the machine at the same time (a whole
sign-off of the bank and a testbench mutant run), so the figure is on the
slow side.

The checks now run in two lanes side by side. The simulation lane runs the
function checks of both levels and then the top's mutants at eight threads.
The layout lane runs the bank through global placement, its equivalence
proof, the top through placement, the early sign-off of both levels and the
floorplan check, at four threads. The layout lane ends after about 5
minutes, so the mutant run sets the time.

.. list-table::
   :header-rows: 1

   * - Lane
     - Check
     - Time
   * - simulation
     - top function (lock, design, bench, coverage)
     - 61 s
   * - simulation
     - bank function (lock, design, bench)
     - 36 s
   * - simulation
     - top mutants
     - 1,037 s
   * - layout
     - bank through global placement
     - 11 s
   * - layout
     - bank equivalence
     - 11 s
   * - layout
     - bank views and top through placement
     - 78 s
   * - layout
     - bank early sign-off
     - 52 s
   * - layout
     - top early sign-off
     - 114 s
   * - layout
     - floorplan check, bank and top
     - 4 s and 5 s

We keep the mutant run at the top. Its draw covers every module of both
levels, and every bank copy is tested in it, while a draw at the bank would
leave out the dispatch, sequencer, crossbar and register block. Before
commit 5f56a4c the checks ran one after another and took 25 to 27 minutes.

The mutant check again tried to prove its three survivors equivalent, and
the prover was killed (exit -9) after it had grown to about 24 GB. The check
passed without that proof (28 of 30 and 19 of 20 caught), since the bars
allow for the survivors.

The trial was repeated on commit 52303de, the release's content, with
nothing else running on the machine: 10 of 10 checks passed in 987 s
(16.5 minutes).
