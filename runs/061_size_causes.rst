Run 061: the top's cells as placed, by cause
============================================

Run 059 placed 32,576 cells at the top against release 1.1's goal of
30,000. We sorted its repair buffers once more, this time by the cone of
logic that they sit in and by the step that made them, and looked at the
clock tree and at the drivers that the top's nets start from. Every build
below is a full top build at four threads, counted from its final DEF less
the macros, taps and fill, with the flow's own slacks after the ECO stage.
Builds of commit 38adad3 and its variants also rebuilt the bank.

Where the cells are
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cone or net (run 059's layout)
     - Cells
     - Made by
   * - Logic fed by ``vertex_ready``, up to the output register and its
       skid flops
     - 3,619 (2,144 after synthesis)
     - setup repair: 1,994 rebuilt gates, 798 buffers
   * - Fill bus, buffers and inverters behind the 288 bus registers
     - 2,318
     - setup repair 1,401, slew repair 622, synthesis 271, hold 24
   * - Banks' read data, buffers between the bank pins and the first gate
     - 2,414 (931 at banks 0 and 1)
     - setup repair 1,418, slew repair 996
   * - Core clock tree
     - 1,134 buffers, 931 of them leaves, for 6,663 sinks
     - tree builder

Before its setup repair the placement missed by 514 ps at 1,131 endpoints.
512 of them are the output register's data bits behind ``vertex_ready``,
whose select net the slew repair had buffered as a chain of six buffers.

Two causes were new. First, every one of the bank's 305 output pins was
driven by ``HB1xp67``, the kit's smallest delay cell, with a limit of
23 fF in the bank's timing view. The place stage leaves them as ``BUFx2``.
The clock tree stage's setup repair then sizes every cell for area
(``Resized 2317 instances: 446 up, 437 down``), and the bank's own 5 fF
port load lets it take the output buffers down. The top must then buffer
each bank output at its pin, whatever the wire behind it. Second, the
clock tree's leaves aim at a 37.5 ps slew and a 20 um span. At the top's
placement density of 0.18 a 20 um cluster held about seven registers, and
the fanout of the 931 leaves peaked at eight of the 24 allowed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 11 11 11 11 10

   * - Build
     - Cells as placed
     - Hold buffers
     - Clock buffers
     - Setup (ps)
     - Hold (ps)
   * - 18c0ee5 (run 059's layout)
     - 32,576
     - 2,440
     - 1,175
     - +64.9
     - +9.2
   * - Clock gating inferred by synthesis, the top only (synthesis alone)
     - 17,837 synthesized (17,581)
     -
     -
     -
     -
   * - A: clock clusters of 40 um
     - 31,773
     - 2,458
     - 804
     - +1.9
     - +10.6
   * - B: A, and a 60 ps clock-pin slew limit in the layout constraints
     - 33,357
     - 3,234
     - 853
     - +61.4
     - +10.0
   * - D, E: A at placement densities of 0.25 and 0.30
     - 31,740, 31,642
     - 2,852, 2,243
     - 638, 743
     - +53.4, +13.6
     - +8.7, +9.3
   * - G: the fill bus registers in a region between the middle bank
       columns
     - stopped: the ECO's extraction found 25 shorts
     -
     -
     - -60.1 (route)
     -
   * - H: A, and the crossbar's registers in a region between the east
       columns
     - stopped at placement, -452 ps after its repair
     -
     -
     -
     -
   * - K1: the bank's output buffers kept at the size that buffer_ports
       gives them (``BUFx3``)
     - 31,886
     - 3,341
     - 1,197
     - +22.7
     - +11.3
   * - K2: K1 and A
     - 30,625
     - 2,653
     - 664
     - +58.1
     - +8.8
   * - K3: K2, and each lockup latch on the tree net whose falling edge
       meets the registers (38adad3, kept)
     - 30,676
     - 2,612
     - 661
     - +48.5
     - +11.6
   * - K4: K3 with the bank's output buffers set to ``BUFx2``
     - 31,387
     - 2,649
     - 833
     - +53.6
     - +8.9
   * - K5: K4 with 20 um clock clusters
     - 30,739
     - 2,288
     - 1,159
     - +43.7
     - +9.5
   * - K7: K3 with the bank's output buffers set to ``BUFx4``
     - 31,571
     - 2,903
     - 768
     - +1.6
     - +10.4

Synthesis gated 250 register bits with 44 clock gates. The output
register, which holds most of the enable multiplexers, kept them, because
its enable comes from ``vertex_ready`` late in the cycle, and the
synthesized count rose. B let the leaves aim at 46 ps, not the 60 ps asked,
and the hold repair added about 800 buffers. D and E moved the count by
about as much as two draws of one setting do. G and H tested whether the
fill bus and the crossbar gain from registers placed nearer the middle of
their loads. Both lengthened the wires into those registers more than they
shortened the ones out of them, and both crowded the spine's middle.
Probes of the placement's setup repair (no gate copies, no rebuilt logic,
no pin swaps, or sizing and buffering alone) either changed nothing or left
the placement 74 to 237 ps short.

A build in which the bank's tree stage happened to leave its output
buffers at ``BUFx2`` gave 29,016 cells at the top. That is how the bank's
output drivers were found. It was not kept, because its bank rested on a
chance of the sizing, and K1 to K7 make that choice explicitly.

A met setup at sign-off by only 0.6 ps, and its skew at SS was 66.9 ps
against the project's 62.5 ps, set by the lockup latch
``scan_lockup_9_6``. That latch opens on the clock's fall, which reached it
25 ps after the latest register, because the tree's buffers pass a fall a
few ps a stage later than a rise. In K3 each of the three core-clock lockup
latches moved to a net of the tree about 40 ps earlier, and a partial
sign-off of K3 (slack and clocks) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 486 s
   PASS  clocks       16 of 16 items passed, 967 s
   figures: period_ns=1.25 setup_slack_ns=0.051752 hold_slack_ns=0.010823
   PASS top clock skew SS: 40.2 ps (at most 62.5 ps), sensor_clk from u_sensor_reset.stage[0]$_DFF_P_/CLK at 628.6 ps to scan_lockup_1_4/CLK at 668.8 ps
   PASS top clock skew FF: 32.0 ps (at most 62.5 ps)

K3 is kept (commit 38adad3) because each of its three changes follows
from a cause above and it is the first build of them together. K2, K4, K5
and K7 differ from it in one setting each. Their counts, from 30,625 to
31,571, show the spread between builds that differ a little, about 1,000
cells, so one build of a setting says little about a few hundred cells.
The bank's output buffers stay the ``BUFx3`` that buffer_ports inserts,
which is the simplest of the three choices, and not the one that gave the
fewest cells.

Cause left
----------

K3 misses the goal by 676 cells. What remains is the fill bus, the read
data, the output register's select net and about 1,350 hold buffers that
the ECO stage adds on extracted parasitics. In K5, 722 hold buffers sat
before the registers of the element and fill inputs, whose input budgets
start at 0 ps. Fewer long nets need the RTL
change that runs 055 and 060 name, and the RTL is frozen.

Not done
--------

- Only K3 was signed off in part, and only for slack and clocks. A and K3
  were checked for skew; the other builds were not.
- The fill and crossbar regions were tried once each, at one size.
- The ECO stage's hold margin was not set again for K3's layout.
