Run 050: where the hold and repair buffers come from
====================================================

The layouts of clean sign-off run 048 (release 1.0, commit fe970c3) carry
10,570 hold buffers and 9,516 repair buffers at the top, and 2,132 hold
buffers and 679 repair buffers in the bank. We sorted them by the paths and
signals that they serve with ``make buffer-classes`` (commit 19191aa), which
was run with ``CLASSES_FROM`` on those layouts and ``CLASSES_SIGNOFF`` on run
048's sign-off folder. No flow stage was run, and no layout was changed.

Method
------

One router session per level reads the final database at the fast corner
with the flow's constraints (scan enable free, the layout exceptions,
propagated clocks) and traces every hold buffer up its chain of hold
buffers to the driver and down to its load pins. A load on a gate is
followed to the endpoint of the worst hold path through it. The session
then takes the hold buffers out (each buffer's loads go back onto its input
net, 2,132 and 10,570 removed, the instance count checked), estimates the
parasitics from the placement and times the worst hold path into every
endpoint. We did this by reconnecting the nets ourselves instead of with
``remove_buffers``, which strips every buffer when its list matches
nothing. The class of an endpoint comes from both ends of that path, and a
buffer takes the class of its endpoints. The same paths were reported in
full with the derate and again with the derate set to 1.0, which splits the
hold requirement into skew and on-chip variation. Three more sessions per
level time the same endpoints on the stage databases as the flow estimates
them, and the table script compares these with sign-off's slack at FF
(the worse of the ``func`` and ``shift`` modes in ``sta.tsv``).

Hold buffers by class
---------------------

Endpoint slack at FF before repair, placement estimate. Below margin means
under the flow's 15 ps ``hold_margin``.

.. list-table::
   :header-rows: 1

   * - Level, class
     - Buffers
     - Endpoints
     - Below 0 / below margin
     - Worst / median slack
   * - Bank, scan shift
     - 548
     - 512
     - 12 / 417
     - -21.7 / +12.0 ps
   * - Bank, functional
     - 7
     - 9
     - 0 / 5
     - +6.6 / +11.7 ps
   * - Bank, its input ports
     - 476
     - 347
     - 210 / 341
     - -20.6 / -3.7 ps
   * - Bank, SRAM inputs
     - 1,101
     - 333
     - 255 / 260
     - -34.1 / -16.5 ps
   * - Top, scan shift
     - 6,558
     - 4,531
     - 163 / 3,435
     - -46.4 / +11.0 ps
   * - Top, functional
     - 890
     - 526
     - 34 / 183
     - -49.7 / +16.6 ps
   * - Top, across the bank boundary
     - 76
     - 35
     - 0 / 0
     - +27.1 / +31.9 ps
   * - Top, its own ports (fill, element, register, vertex)
     - 2,829
     - 1,116
     - 380 / 463
     - -69.1 / +25.4 ps
   * - Top, endpoints of several classes
     - 217
     -
     -
     -

Scan shift makes up 62% of the top's hold buffers, and almost all of its
endpoints were positive before repair. Their slack sat between 0 and 15 ps,
so the margin asked for the buffers, not a violation. The top's boundary
paths are all bank 5's read data into the crossbar's skid registers. They
were repaired on earlier estimates and are above the margin on the final
netlist. No top register into a bank input pin needed a buffer.

Clock shares of the worst paths
-------------------------------

Launch and capture are the clock arrivals at FF with the derate. Skew is
capture minus launch with the derate at 1.0, less that session's
reconvergence credit. OCV is what the derate adds after the credit. The
requirement is the sum of skew, OCV, the 10 ps uncertainty and the library
hold time, and the repair aims 15 ps above it.

.. list-table::
   :header-rows: 1

   * - Path (slack before repair)
     - Launch / capture
     - Parting point
     - Credit
     - Skew
     - OCV
     - Hold time
   * - Bank, ``u_fill.write_record[130]`` to ``u_data.u_high/wd_in[2]`` (-34.1 ps)
     - 103.7 / 141.4 ps
     - ``clkbuf_0_clk/Y``
     - 3.8 ps
     - 24.6 ps
     - 9.2 ps
     - 50.0 ps
   * - Bank, ``u_fill.fill_ready`` to ``u_fill.event_fill_drop/SI`` (-5.2 ps)
     - 102.3 / 131.2 ps
     - ``clkbuf_0_clk/Y``
     - 3.8 ps
     - 16.4 ps
     - 8.7 ps
     - 7.6 ps
   * - Bank, ``lookup_index[25]`` to ``u_fifo.g_entry[5].stored[25]`` (-20.6 ps)
     - 103.6 / 133.4 ps
     - none (port)
     - 0
     - 18.1 ps
     - 11.8 ps
     - 1.3 ps
   * - Top, ``scan_lockup_2_6`` to ``u_fill_distributor.bus_data[184]/SI`` (-46.4 ps)
     - 10,333.9 / 10,415.8 ps
     - none (two clocks)
     - 0
     - 44.6 ps
     - 37.4 ps
     - 4.4 ps
   * - Top, ``u_sensor_interface.acknowledge`` to its synchronizer (-49.7 ps)
     - 327.3 / 413.4 ps
     - none (two clocks)
     - 0
     - 49.2 ps
     - 36.9 ps
     - 0.4 ps
   * - Top, ``s_axi_rready`` to ``u_register_block.s_axi_rvalid`` (-69.1 ps)
     - 327.0 / 415.1 ps
     - ``clkbuf_0_s_axi_aclk/Y``, no credit for a port
     - 0
     - 51.1 ps
     - 37.0 ps
     - 3.1 ps
   * - Top, ``u_bank5`` read data to ``u_crossbar.g_skid[3]`` (+27.1 ps)
     - 240.2 / 418.4 ps
     - ``clkbuf_2_0_0_clk/Y``
     - 17.2 ps
     - 143.1 ps
     - 17.9 ps
     - 1.2 ps

Medians over every endpoint of a class: top scan shift 4.6 ps skew, 9.5 ps
OCV after a 35.9 ps credit, 40.1 ps of data path; bank scan shift 6.5 ps
skew and 8.6 ps OCV after 3.8 ps; bank SRAM inputs 19.0 ps skew, 9.0 ps OCV
and the SRAMs' 50.0 ps hold time. The bank's launch of the boundary path is
its clock pin, so that skew holds the bank's own insertion delay.

Scan links by clock leaf
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Links on one leaf (worst / median, below margin)
     - Links across leaves (worst / median, below margin)
   * - Bank
     - 2,078, 50.6% (+14.1 / +28.1 ps, 1)
     - 2,030, 49.4% (-5.2 / +19.5 ps, 418)
   * - Top
     - 1,614, 23.9% (+12.8 / +25.9 ps, 5)
     - 5,138, 75.9% (-46.4 / +11.8 ps, 3,430)

Flow estimates against sign-off
-------------------------------

Flow slack minus sign-off slack at FF on the hold endpoints. A positive
figure means that the flow saw more slack than sign-off.

.. list-table::
   :header-rows: 1

   * - Estimate, database
     - Bank worst / 99th pct / median / 1st pct
     - Top worst / 99th pct / median / 1st pct
   * - Placement, ``6_cts``
     - +15.0 / +4.9 / -4.5 / -24.5 ps
     - +38.5 / +3.0 / -13.5 / -56.9 ps
   * - Global route, ``7_route`` routed again
     - +10.4 / +8.8 / -0.6 / -10.0 ps
     - +29.4 / +6.1 / -6.7 / -41.5 ps
   * - Flow extraction, ``7_route`` (bank) and ``8_eco`` (top)
     - +19.5 / +8.6 / -8.8 / -33.7 ps
     - +109.6 / +20.1 / -1.9 / -53.2 ps
   * - Placement, final netlist
     - +17.8 / +7.0 / -1.5 / -10.1 ps
     - +56.8 / +31.2 / +0.3 / -36.6 ps

The bank compares 1,200 of its 1,203 endpoints, the top all 6,466.

Repair buffers of the top
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Buffers
     - Nets
     - Wire
     - Layers (5% and more)
   * - Fill bus
     - 3,124
     - 3,891
     - 231.4 mm
     - M7 21%, M4 19%, M5 19%, M2 18%, M6 13%, M3 11%
   * - Crossbar lanes and read data
     - 3,091
     - 4,913
     - 252.0 mm
     - M4 26%, M2 19%, M6 19%, M7 15%, M5 13%, M3 7%
   * - Read requests and status
     - 1,106
     - 1,903
     - 98.4 mm
     - M4 38%, M2 31%, M6 19%, M3 10%
   * - Lookups
     - 908
     - 1,321
     - 63.4 mm
     - M7 28%, M4 24%, M2 17%, M6 14%, M3 9%, M5 8%
   * - Scan enable and test
     - 494
     - 515
     - 20.9 mm
     - M3 27%, M2 24%, M4 22%, M6 19%, M7 5%
   * - Miss path
     - 314
     - 545
     - 29.3 mm
     - M4 29%, M6 25%, M2 18%, M5 15%, M7 7%, M3 7%
   * - Control
     - 275
     - 423
     - 19.7 mm
     - M4 35%, M6 30%, M2 19%, M3 5%, M5 5%
   * - Element input
     - 199
     - 369
     - 13.7 mm
     - M7 27%, M4 23%, M6 16%, M3 13%, M2 11%, M5 9%
   * - Other
     - 5
     - 9
     - 0.6 mm
     - M4 45%, M6 35%, M5 11%

All but 288 are ``rebuffer`` cells, and those are ``load_slew``. The logs
count 431 buffers from the slew and capacitance repair after placement (163
slew and 9 capacitance faults) and 10 after the clock tree, no fanout or
wire length repair, and from setup repair 2,628, 1,397 and 711 inserted
against 5,532, 1,731 and 992 removed at placement, clock tree and route.

Causes
------

The top's hold buffers come mostly from the margin on scan links. The
chains are stitched by location before the tree exists, so three links in
four cross clock leaves. On different leaves a link sees a few picoseconds
of skew and about 10 ps of variation after the credit for the long common
trunk, and with the 10 ps uncertainty and the library hold time its 40 ps
of data path lands under the 15 ps margin. Links on one leaf almost never
need a buffer. The worst scan links leave a lockup latch on the register or
sensor clock for a core register. These clocks share no tree with the core
clock in the flow's view, so both clock paths (0.33 and 0.41 ns, most of
it the inverter chain behind the port) are derated in full, 37 ps with no
credit. The top's own ports cost another 2,829
buffers. Their minimum input delay is zero at a register's clock pin, and
the timer gives no reconvergence credit for that reference, so the same
37 ps of variation counts in full. The worst functional paths are the
synchronizers between the register, core and sensor clocks, which the flow
times for hold and sign-off does not.

In the bank, the SRAMs' 50 ps hold time with about 20 ps of skew to their
clock buffer asks for 3.3 buffers an endpoint, and the input ports with a
zero minimum delay account for the rest of the violations.

The routing estimates sit close to sign-off in the median. The top's flow
extraction has a tail of 1% of endpoints at 20 ps or more above sign-off,
over the 15 ps margin, and the same holds for the placement estimate on the
final netlist (31.2 ps). Sign-off's hold slack is positive on every
endpoint, since the earlier stages had repaired them.

Checked and not checked
-----------------------

The script was seen to fail three times: with ``CLASSES_FROM`` set to a
missing folder the first session stopped with ``missing input
.../cache_bank/final.odb``, the table script stopped with ``'fast' is no
number`` on a copy of the bank's endpoint table with one slack replaced by a
word, and with ``missing input .../sta.tsv`` on a sign-off folder without
timing. Each ended with exit code 1.

Not measured here: slack before repair on extracted parasitics, since the
removed buffers' nets have no routes. The stage databases hold fewer hold
buffers than the final one, so those rows mix the estimate's error with the
later repair. The final-netlist row is the estimate alone. The route stage's
global routes are not saved, so that row comes from a new global route of
``7_route``. With the derate at 1.0 the timer still keeps an early and late
spread on the register clock's inverter chain (48 ps at FF), which counts
as skew on paths without credit. The top's largest extraction gaps (up to
+109.6 ps, ``u_event_counters.clear_copy[1]``, a register to core clock
crossing) were not explained. The 217 buffers whose endpoints fall in
several classes were not split. Repair buffers were sorted by the names of
the registers, ports and bank pins at their ends, and the bank's 679 were
not sorted.
