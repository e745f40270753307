Run 065: the thermal throttle as a functional ECO on release 1.1's top
======================================================================

Release 1.2 adds the thermal throttle of *Interface of the vertex gather
cache*, section Thermal throttle. The RTL and testbench change is
``eco/throttle.patch``. The layout change is ``make eco``, which adds the
throttle to release 1.1's routed and filled top (run 064's layout, DEFs
af7e4be1 and d8107f92, rebuilt unchanged) and fills it again. This record
covers the builds of the ECO stage in this session and the first sign-off
runs of the changed top. The clean run of the release commit is a record
of its own.

What the ECO added
------------------

The patched top synthesizes to 17,707 cells and release 1.1's RTL to
17,619, so the synthesized size of the change is 88 cells and the goal on
cells added is 176. The change written on release 1.1's own signals
(``eco/throttle_eco.sv``) synthesizes to 113 cells built for area. The ECO
stage's log:

.. code-block:: text

   eco: 33366 start cells without fill
   eco: 17 registers named after the changed RTL's synthesis
   eco: 113 cells of the throttle logic, 8 input buffers
   eco: 214 nets routed again
   eco: 0 routing violations left
   eco: 162 cells added in all

After the incremental route and before the repair, the router's timer read
-13.2 ps of setup (the element ready flop), -75.4 ps of hold (the new
``THERMAL`` flops behind the AXI inputs) and 22 pins at or over their slew
or capacitance limits. Its first round of repair reached +51.1 ps of setup,
+8.7 ps of hold and no pin over a limit, and the second +9.2 ps of hold.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - Throttle logic, 17 scan flops among them
     - 113
   * - Input buffers of ``s_axi_wdata`` bits 7 to 3, 9 and 16 and ``s_axi_wstrb[2]``
     - 8
   * - Buffers of the design repair (slew and capacitance)
     - 3
   * - Buffers of the setup repair
     - 7
   * - Delay cells of the hold repair
     - 31
   * - All, as sign-off's ``[frozen]`` check counts them
     - 162

No start cell was removed, resized or moved (sign-off's figures
``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0), and
sign-off counts 273 nets routed again, the 214 of the new cells and the
nets of the repair.

The new flops hang on these leaves, each the nearest ungated leaf of its own
clock with no inversion: the ten ``thermal_limit`` flops on leaves 9, 10 and
12 of ``s_axi_aclk``, ``throttle_enable`` on leaf 3 and ``read_select[10]``
on leaf 6, the four ``gap`` flops on leaf 45 of ``clk`` and ``throttle`` on
leaf 80 (``reports/eco_clock_leaves.txt``). Each joined the chain of a flop
on the same clock beside it. Chain lengths in scan cells, a bank chain
counted as one, before and after (``reports/eco_chain_lengths.txt``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - After
   * - ``scan_in[0]``
     - 424
     - 425
   * - ``scan_in[2]``
     - 424
     - 436
   * - ``scan_in[3]``
     - 423
     - 427
   * - the other 13
     - 423 to 424
     - unchanged

So the longest chain grows by 12 flops, from 2,478 to 2,490 flops with its
bank chain. All eleven ``THERMAL`` flops and the new read select flop joined
``scan_in[2]``, the chain that passes the register block's read data and
sensor code flops at the west end of the spine. The four ``gap`` flops
joined ``scan_in[3]`` and ``throttle`` joined ``scan_in[0]``.

Timing of the changed paths
---------------------------

Slack in ps by the flow's extraction in the ECO stage, setup at SS and hold
at FF, before the change (release 1.1's layout) and after the repair:

.. list-table::
   :header-rows: 1

   * - Data pin
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``s_axi_rdata[0]`` to ``[9]``, ``[16]``
     - 667 to 916
     - 306 to 773
     - -12.5 to 28.2
     - 30.6 to 53.6
   * - ``s_axi_bresp[1]``
     - 922
     - 776
     - 13.6
     - 20.8
   * - ``s_axi_rresp[1]``
     - 1,055
     - 902
     - 31.3
     - 51.1
   * - ``element_ready_reg``
     - 228
     - 96
     - 16.6
     - 68.7
   * - ``thermal_limit``, ``throttle_enable``, ``read_select[10]``
     -
     - 571 to 736
     -
     - 13.6 to 27.5
   * - ``gap``, ``throttle``
     -
     - 124 to 339
     -
     - 56.9 to 68.3

The negative hold figures before the change are the flow's extraction on
release 1.1's layout, which sign-off passed at +7.3 ps (run 064). The ECO's
own merge gates add delay on those paths, so they pass its margin of 9 ps
without hold cells.

The repair was not held to the changed paths alone. The start cells were
set dont-touch, but not the start nets, so the hold repair could buffer a
start net. Of its 31 hold cells, 25 lie on the new flops' inputs and on
``s_axi_bresp[1]``. Six lie on start paths whose ends the ECO did not
rewire: four on fill entry data inputs of the fill distributor, and two on
scan links between start flops (``u_fill_distributor.bus_pending[6]`` and
``u_sequencer.g_table[11].stored[7]``). Whether those flops sit on the clock
leaves that gained the new flops' sinks was not checked. The fix is to set
every start net that no new cell joins dont-touch before the repair. It
changes the layout, so it needs a new sign-off, and it is not made in
release 1.2.

Sign-off of the changed top
---------------------------

A whole sign-off of the changed top on this build, at four threads, passed
29 checks. It failed only ``levels``, because no run of the bank had judged
this build's bank GDS yet, and it wrote the changed top's rows into
``runs/signoff.csv``. Its power check then counted the banks by their
Liberty alone (11.18 mW). After a sign-off of the bank on the same build,
the ``power`` and ``levels`` checks ran again with ``--record`` and renewed
the power figure: 225.96 mW for the block at TT on the workload run, the
eight banks counted with their own run (225.93 mW in run 064). The top's
drop in that run is 0.727% on VDD, 1.045% on VSS and 0.407% on
``VDD_SENSOR``, as in run 064.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  rtl          7 of 7 items passed, 435 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  drc          3 of 3 items passed, 4404 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=17707 ... cell_area_um2=4887.9 wire_length_um=9.9437e+05 ... setup_slack_ns=0.053857 hold_slack_ns=0.006789 timed_endpoints=33738 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 064)
     - Changed top (this run)
   * - Setup at SS
     - +51.3 ps
     - +53.9 ps, ``vertex_ready`` to the output register
   * - Hold at FF
     - +7.3 ps
     - +6.8 ps, at the fill inputs
   * - Cells as placed (goal 30,000)
     - 29,610
     - 29,772
   * - Cell area
     - 4,869.3 um2
     - 4,887.9 um2
   * - Cells added, moved, removed, resized
     -
     - 162 (at most 176), 0, 0, 0
   * - Throttled intake
     -
     - 16.000 cycles an element (16.0 to 16.2)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (no draw in the throttle logic)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100% (705), 100% (304)
   * - Skew at the port registers, SS
     - 
     - core 17.9 ps, register clock 24.8 ps, the latter at ``thermal_limit[8]``

Our own checks on the changed layout in this build: floorplan and scan 26
of 26, scan shift 18 of 18 (the longest chain 2,490 flops), four-state
reset 162, and ``make views`` on the changed top, every view read back.
Flat timing and the targets check were not run on this build. They run in
the clean run.

What failed on the way
----------------------

- The first build's search for registers by name matched nothing, because
  the database keeps a backslash before each bracket of a name. Fixed in
  ``register``.
- The merge before ``element_ready_reg`` was first placed at the mean of its
  pins, between the ready flop and the hold logic. The old next state then
  crossed the spine twice and the element path missed setup by 77 ps (and
  ``s_axi_rdata[8]`` by 20 ps) after a repair that could touch only new
  cells. A cell that drives a start flop's data pin is now placed beside
  that flop.
- With the change synthesized for a 1.25 ns clock (131 cells) and the
  repair padding hold with plain buffers, the ECO added 177 cells, one over
  the goal. The change is now synthesized for area (113 cells), and the ECO
  stage frees the kit's delay cells for its hold repair as release 1.1's
  ECO stage does (31 instead of 63 hold cells).
- The element path then met setup with 33 ps, against 124 ps in release
  1.1's layout by the finish stage's extraction. The ECO's setup repair now
  aims at 50 ps, release 1.1's worst slack at the top, which gave 96 ps.
- The first sign-off of the changed top (``--only`` the layout and timing
  checks) failed ``frozen``: five start cells near the ready flop had moved
  by up to 0.2 um, made room for by the repair's own legalization. The
  start cells now stay locked until the repair is done, and the stage fails
  if any moved or changed. The second build's ``frozen`` check passed.
- The release 1.1 testbench's ``registers`` run fails in the team
  simulator on release 1.1's RTL (it passes in Verilator, which sign-off
  uses): rapid ``CONTROL`` writes pulse the sensor enable, which can deliver
  a code and restart the ramp, and the check that codes rise by one then
  trips. The locked testbench is unchanged. In the patch the test lets the
  sensor stop and counts the codes from there, with the check unchanged.
- A full sign-off of the changed top at eight threads was stopped by the
  machine's memory (a mutant proof of 24 GB beside a 15 GB process). It runs
  at four threads, as ``make signoff`` does.

Not checked here: the mutants of the throttle logic are not in sign-off's
draw of 50. Mutated by hand in a copy, a 15- and a 17-edge gap, a late write
or sensor path, ``>`` for ``>=``, a lost ``SENSOR_VALID`` term, a lost
``THERMAL`` reset, a swapped strobe and ``THROTTLED`` showing only the
enable were all caught. Two were not: another reset value of the gap
counter, and a throttle not cleared by a core reset. No port shows either,
because ``element_ready`` rises only about 70 edges after a core reset, by
which time the counter has saturated and the throttle has sampled its
condition again.
