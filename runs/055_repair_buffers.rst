Run 055: attempts at the top's setup and slew repair buffers
============================================================

After the hold work of run 054 the top still placed about 34,700 cells
against the release 1.1 target of 30,000. Its own synthesized logic, port
buffers and clock tree come to about 20,600, and the rest is hold buffers
(2,532) and about 11,600 buffers of the setup and slew repairs. Run 050
traced release 1.0's 9,516 repair buffers to the nets that carry them: the
fill bus 3,124, the crossbar 3,091, read requests and status 1,106, lookups
908, and smaller groups. Most are born in timing-driven global placement,
whose own repair added 12,593 buffers to release 1.0's top (36% more cell
area) before the placement stage's setup repair took 5,532 of them out
again.

The flow prices every signal wire at the platform's single signal value,
32 ohm/um, which is near M2 and M3. The spine's long nets run on M4 and M6
across it and on M5 and M7 to the banks, at 12 to 20 ohm/um, so the
estimate asks for repeaters that the routed wire would not need. The
attempts below followed from that and from the placement's own repair.

Attempts
--------

Each is a full top build at four threads. Counts are from the final DEF
less the macros, and slacks are the flow's own after the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Build
     - Repair buffers
     - Hold buffers
     - Cells as placed
     - Setup (ps)
     - Hold (ps)
   * - Release 1.0 (run 048's layouts)
     - 9,516
     - 10,570
     - 40,514
     - +47.1
     - +18.0
   * - A: every signal wire priced at M6's values, release 1.0 flow otherwise
     - 8,076
     - 12,446
     - 40,635
     - +69.3
     - +18.0
   * - B: global placement without timing, with run 054's first margins
     - 8,344
     - 15,129
     - 44,763
     - +13.9
     - +9.4
   * - C: the 3,056 nets with a pin on a bank kept to M4 to M7 and priced on
       those layers, on run 054's build 7
     - 10,810
     - 3,987
     - 35,089
     - +38.0
     - +11.0
   * - Run 054's build 7, for C
     -
     - 3,315
     - 34,735
     - +54.2
     - +8.5
   * - D: a price of 0.4 % of area for 1 % of period (1.2 by default) in
       placement and every repair, on run 054's build 11
     - 10,310
     - 2,777
     - 33,256
     - +7.7
     - +11.1
   * - E: global placement without timing, on run 054's build 11
     - 10,614
     - 2,482
     - 33,836
     - +5.9
     - +8.8
   * - Run 054's build 11 (d16b0e1), for D, E and F
     - 11,630
     - 2,532
     - 34,702
     - +41.9
     - +10.4
   * - F: timing-driven placement that keeps none of its own repair
       buffers, on build 11 (f63d0f9, kept)
     - 9,588
     - 2,599
     - 32,764
     - +44.8
     - +8.1

A cut the setup repair's buffers by about 1,700, but the estimate then read
the hold paths differently and the hold repair added 1,900 more. B left the
slew repair to a placement that had not been spread for timing, and both
kinds of buffer rose. C gave the spine's nets the layer range with the
router's per-net layer command (``tools/hooks/net_layers.tcl`` in the
working copy, not committed), and the estimates priced those nets by their
layers. It moved the placement and the tree, the route stage took 168 s against
about 35 s, its first global route reported a total congestion of 1,040,
and the cells as placed did not fall. D and E took 900 to 1,500 cells off,
but left the top 6 to 8 ps of setup in the flow's own timing, which has
read 16 ps above sign-off before (run 048), and the timing-driven
placement's own repair still added 38% of cell area in D. Neither was kept.

F is kept. Timing-driven placement runs two repair passes of its own, at
density overflows of 0.3 and 0.18, while the cells are still far from
their places, and by default keeps their buffers: 13,468 at the top in
build 11, 38% more cell area, of which the placement stage's setup repair
took out only 2,059. With ``-keep_resize_below_overflow 0`` the placer
still weights nets by timing but leaves the netlist alone, and the
placement stage repairs the settled design. In the bank, F took the repair
buffers from 709 to 401, and the bank's cells as placed from 20,880 to
20,634, with setup at +44.6 ps and hold at +6.5 ps. The whole block then
places 197,836 cells.

Cause left
----------

The repair buffers follow the spine's wires, which the floorplan fixes.
The fill bus reaches all eight banks from one register per bit, and each
crossbar lane collects 256 bits from eight banks along the spine. Fewer
buffers need fewer long wires, such as a fill register per bank column or
the crossbar's OR terms ordered west banks first, which the plan lists as
an RTL change that has not been made. The RTL is frozen, so the target
stays in signoff/pending with the best figure.

Not done
--------

- None of these builds was signed off.
- The repair buffers of run 054's build 8 were not sorted by net again.
- D's price was set by a working copy of the placement hook, which is not
  committed. Only one price was tried.
