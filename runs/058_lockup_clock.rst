Run 058: lockup latches behind a bank chain on their own clock leaf
==================================================================

Run 056 missed the top's skew target: 190.7 ps at SS and 110.9 ps at FF,
against the project's 62.5 ps and release 1.0's 44.0 and 23.5 ps. The
earliest sinks were three core-clock lockup latches:

.. code-block:: text

   sink  core_clk  scan_lockup_0_0/CLK  0.489748
   sink  core_clk  scan_lockup_1_3/CLK  0.489758
   sink  core_clk  scan_lockup_9_6/CLK  0.491042

Each follows a bank chain in its top chain. The scan reorder of run 051
moves every lockup latch's clock pin onto the clock net of the element
before it, and for these three that element is a bank, whose clock pin net
the tree serves about 170 ps ahead of the top's registers to make up for
the bank's own insertion delay. A latch behind a bank chain now keeps its
own leaf and place (flow/scripts/scan_reorder.tcl). The rest of the
reorder is unchanged, and the bank, which holds no partition, rebuilt the
same.

We rebuilt the top from the clock tree stage on and ran a partial sign-off
of it (placement, size, routing, slack, constraints, exceptions and
clocks), then flat timing and the targets check on that run with run 056's
bank and run 057's drop:

.. code-block:: text

   sink  core_clk  scan_lockup_0_0/CLK  0.659294
   sink  core_clk  scan_lockup_1_3/CLK  0.659309
   sink  core_clk  scan_lockup_9_6/CLK  0.679946
   PASS top clock skew SS: 61.3 ps (at most 62.5 ps), core_clk from u_event_counters.inject_parity[0]$_DFF_P_/CLK at 618.7 ps to scan_lockup_9_6/CLK at 679.9 ps; insertion delay of core_clk 654.0 ps
   PASS top clock skew FF: 37.8 ps (at most 62.5 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 056
     - Run 058
   * - Top skew SS / FF
     - 190.7 / 110.9 ps
     - 61.3 / 37.8 ps
   * - Top insertion delay SS / FF
     - 658.8 / 357.8 ps
     - 654.0 / 354.7 ps
   * - Top setup SS / hold FF (sign-off's slack check)
     - +54.2 / +7.8 ps
     - +67.7 / +8.3 ps
   * - Top hold buffers
     - 2,599
     - 2,440
   * - Top cells as placed
     - 32,764
     - 32,576
   * - Whole block as placed
     - 197,836
     - 197,648
   * - Flat timing
     - 184 of 184
     - 184 of 184
   * - Targets check
     - 19 of 22
     - 21 of 22 (top cells as placed missed)

Flat timing first failed its parasitics item on this layout: three full
adders' carry outputs (``_29836_/CON`` and two more) are on no net, and the
item counted them as drivers without parasitics. A pin on no net drives
nothing, and the item now skips it; a net with loads and no parasitics
still fails it.

The skew at SS passes with 1.2 ps to spare, set by ``scan_lockup_9_6``,
which the tree still serves 26 ps after the mean.

Not run: a whole ``make signoff`` on this commit. Run 058 did not run the
function, equivalence, DRC, LVS, power, drop or electrical checks, and the
scan shift, reset and view checks, on the rebuilt top. Its figures were
recorded into runs/signoff.csv for the top's next whole run.
