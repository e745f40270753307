Runs 027 to 031: the top's timing, grid and scan fixes
======================================================

Run 023 left the top with setup misses from ``rst_n`` and ``vertex_ready``,
hold misses at the register clock and in shift, a VDD drop of 3.23 %, and
configuration faults in the structure, crossing and equivalence checks.
These runs took them one by one. Every layout here was built from the
committed flow in about five minutes, so each fix was judged on a routed
database and the sign-off command's own checks.

Causes and fixes
----------------

The ``rst_n`` paths were not a constraint fault, as run 023's record
guessed. Synthesis built the reset synchronizer's test-mode mux as an
OA222 with a consensus term, ``(!rst_n | stage[4])``, which keeps a timing
arc from the port through the gate with ``test_mode`` held low. The port
then reached every reset load and the port valid and ready gates inside one
cycle, from the port's input delay at the tree's 0.6 ns latency. The test
path is now an AND of the synchronized reset with the port (``rst_n`` or
not ``test_mode``), which has no such term. In the placed top, ``rst_n``
ends at the reset synchronizer's first stage and at the AND's input.

The ``vertex_ready`` path had 8 repair buffers between the port and the
spine and five gates of control logic before the output register's enable
tree. The crossbar now works out each move for a stalled and a drained port
from registers alone, and ``vertex_ready`` picks between them. The flow's
repair against crosstalk, which buffered about 15,000 nets into and over the
banks in run 021, is off at the top, since no limit of the specification
asks for it.

The hold misses at the register clock appeared only on extracted
parasitics. The top now has an ECO stage after routing that repairs setup
and hold on extracted parasitics and routes what changed. The shift-mode
hold miss at the sensor request's synchronizer lay on a path that the
functional constraints had as a false hold path, so the flow never repaired
it; the layout flow now keeps those hold checks.

The M5 band that keeps the spine's straps off the bank pin rows is laid at
the north banks alone. At the south banks it had cut the feed of the spine's
lowest row, where every one of run 023's worst drop pins lay.

Thirty AXI write data and strobe bits that no register field holds are
listed under ``[[allow]]``. The crossing entries name the synthesized
``stage[1]`` of the sensor reset synchronizer. The banks' scan inputs had a
driver in the stitched layout that the RTL did not have. The RTL now ties
bank b's chains to ``scan_in[2b+1:2b]``, and the stitcher keeps that
connection and puts the bank chain first in its top chain (run 031).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 027 (flow)
     - Run 028 (sign-off)
     - Run 031 (flow)
   * - Setup slack, func, SS
     - -371 ps
     - +32.7 ps
     - +39.9 ps
     - +47.6 ps
   * - Hold slack, worst corner
     - -25.4 ps (SS)
     - +17.8 ps
     - +16.8 ps (FF)
     - +18.5 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Global route overflow before repair
     - 169
     -
     -
     - 173

Flow figures come from the flow's own extraction after the ECO stage; run
028 is the sign-off command's ``slack``, ``clocks``, ``structure``,
``crossings`` and ``electrical`` on run 027's layout, all of which passed
but crossings, whose two entries were then mended. Its worst setup path is
still ``vertex_ready`` into ``u_crossbar.out_data[176]``, at +39.9 ps. The
clock check passed with a port register skew of 19.2 ps, but the top's own
register skew is 121 ps, above the 62.5 ps that the project's targets check
asks.

Run 029, the whole sign-off of run 027's layout, was stopped after its first
checks: ``equiv`` and ``rtl`` could not start, because ``[[inserted]]`` takes
only ports of the final netlist and not the banks' scan pins, which led to
the scan change above. Its ``crossings`` passed once the lockup entry was
added, and ``gatesim`` passed all 24 items.
