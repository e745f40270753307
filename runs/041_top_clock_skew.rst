Run 041: the top's clock skew
=============================

The targets check read 128.0 ps of skew at the top in run 040, against the
project's own bar of 62.5 ps, while sign-off's port-register skew was 23 ps.
We rebuilt run 037's layout from 9f6ae6c (the grid stage gave the same
3_pdn.def) and ran sign-off's clocks check alone on it, then read the
register arrivals that its timer writes for every clock, mode and corner.

Cause
-----

The spread was never in the core clock's tree. The 128.0 ps was the register
clock at SS, and the sensor clock was close behind at 114.0 ps. In both, the
latest sink was a scan lockup latch (``scan_lockup_0_1`` on ``axi_clk``,
``scan_lockup_0_2`` and two more on ``sensor_clk``). A lockup latch is
transparent while its clock is low, so its active edge is the fall, and the
timer placed that fall 128 ps after the register clock's rise at the
registers:

.. code-block:: text

   scan_lockup_0_1/CLK       active=fall
     rise min 0.619 ns  max 0.697 ns
     fall min 0.747 ns  max 0.837 ns      midway 0.792 ns
   u_register_block.s_axi_rvalid/CLK   active=rise
     rise min 0.625 ns  max 0.705 ns      midway 0.665 ns

Both small trees are delayed to the core clock's mean arrival by a chain at
their port, 17 BUFx4 for the register clock and 14 for the sensor clock. At
the slow corner the buffer passes a fall about 6 ps later than a rise
(36.5 ps against 29.9 ps early, per stage, in the clock path report), and
the chain added those up. At FF the difference is small (17.9 ps of spread),
which is why the figure only failed at SS.

Fix
---

The balancing loop of the clock tree stage (flow/scripts/cts.tcl) now
inserts pairs of INVx2 instead of single buffers. Each edge crosses a pair
as one rise and one fall, so both edges get the same delay. The loop still
stops when the gap to the core clock's mean is under half a step. It added
31 pairs for the register clock and 25 for the sensor clock. The bank has no
balanced clocks, and its layout came out byte-identical.

Results
-------

Spread of the register arrivals of each clock (latest minus earliest sink,
midway between early and late) in sign-off's clocks check, functional mode:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Before (run 037 layout)
     - After (run 041)
   * - ``core_clk`` SS
     - 43.1 ps
     - 44.0 ps
   * - ``axi_clk`` SS
     - 128.0 ps (``scan_lockup_0_1`` at 791.9 ps)
     - 11.7 ps
   * - ``sensor_clk`` SS
     - 114.0 ps (``scan_lockup_0_2`` at 752.3 ps)
     - 18.6 ps
   * - ``core_clk`` FF
     - 19.7 ps
     - 23.5 ps
   * - ``axi_clk`` FF
     - 17.9 ps
     - 1.5 ps
   * - ``sensor_clk`` FF
     - 19.9 ps
     - 6.6 ps
   * - Mean arrival SS, core / register / sensor clock
     - 602.5 / 666.2 / 658.9 ps
     - 604.1 / 629.2 / 604.3 ps
   * - Mean arrival FF, core / register / sensor clock
     - 336.4 / 345.2 / 341.4 ps
     - 335.8 / 321.5 / 314.1 ps

sign-off's figure ``clock_skew_ns`` went from 0.128 to 0.044, and the
port-register skew of ``core_clk`` is 24.3 ps at SS. The widest spread left
is the core clock's at SS. Its earliest sink is ``u_core_reset.stage[2]`` at
the west end of the spine (579.5 ps), and its latest ``u_dispatch.credits[12]``
in the middle of the spine (623.5 ps). At FF the latest is an element input
register in the south port strip.

The register clock's tree now reaches its registers 25 ps after the core
clock's at SS and 14 ps before it at FF. The loop balances on placement
estimates, and routing moved the chain's delay. The timing of the paths
between the two clocks was checked in sign-off's slack check on this layout.

Not done here: the whole sign-off of this layout. It is part of the clean
run of ``make signoff``.
