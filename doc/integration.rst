Integration of the vertex gather cache
======================================

The gather cache ``gather_cache`` is a hard block of 562.68 by 281.34 um in
ASAP7 that feeds one compute tile with the vertex records of mesh elements.
The accelerator places 16 of them, one per compute tile. Each block contains
eight ``cache_bank`` partitions and the thermal sensor ``u_sensor``, and runs
its core at 800 MHz. Its ports and registers are specified in *Interface of
the vertex gather cache*, and its design in *Plan of the vertex gather
cache*.

Placement
---------

The block must be placed R0, with its south edge towards the NoC, the mesh
streamer and the compute array. Those neighbours abut the south edge and fix
its pin order, which a mirrored block would reverse, and the block's power
mesh and its ``VDD_SENSOR`` strap are built for bump sites at fixed points
of its own outline (section Supplies). The block routes signals on M1 to M7
and its power mesh on M8 and M9, so no chip-level wire may cross it.

From west to east the south edge holds the fill, miss request, element input
and vertex output ports. Within a group the valid and ready come first, then
the buses, each in ascending bit order. The 1,139 pins lie on M7 at a pitch
of 0.448 um (final DEFs of runs 048, 056 and 059, as for every pin figure here).

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Group
     - Ports in order
     - Pins
   * - fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[287:0]``
     - 290
   * - miss request
     - ``miss_valid``, ``miss_ready``, ``miss_index[31:0]``
     - 34
   * - element input
     - ``element_valid``, ``element_ready``, ``element_index[255:0]``,
       ``element_mask[7:0]``, ``element_tag[15:0]``
     - 282
   * - vertex output
     - ``vertex_valid``, ``vertex_ready``, ``vertex_data[511:0]``,
       ``vertex_keep[1:0]``, ``vertex_last``, ``vertex_tag[15:0]``
     - 533

The west edge holds 137 pins on M4, from 117.948 um to 176.700 um above the
south edge: the AXI4-Lite port, ``s_axi_aclk``, ``s_axi_aresetn``,
``sensor_clk``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. The position of every south-edge
pin is in the table at the end of these notes.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Supply
     - Connection
   * - ``VDD``, ``VSS``
     - The accelerator's bump array onto the block's mesh on M8 and M9
   * - ``VDD_SENSOR``
     - A bump of its own, at core voltage, that feeds only the thermal
       sensor. It is not joined to ``VDD`` inside the block

The mesh assumes bump sites on a 50 um pitch, with the first site 25 um in
from the block's south-west corner in both directions, 16 um pads, and VDD
and VSS in a checkerboard with VDD at that first site. That gives 33 VDD and
32 VSS sites over the block. The site nearest the block's centre, 275 um
east and 125 um north of the south-west corner, is the sensor's, so the bump
map must put a ``VDD_SENSOR`` bump there in every one of the 16 blocks.

The power figures rest on assumed SRAM and sensor power (3.0 mW a data SRAM,
0.6 mW a tag SRAM, 0.4 mW for the sensor), so they are estimates. With them
the workload's power run gives 225.9 mW for the block at TT (run 064).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Port
     - Frequency
     - Delivery
   * - ``clk``
     - 800 MHz
     - Core clock
   * - ``s_axi_aclk``
     - 400 MHz
     - From the same divider as ``clk``, with its rising edges aligned with
       every other rising edge of ``clk`` at the block's ports
   * - ``sensor_clk``
     - 50 MHz
     - Any source, asynchronous to the others

Paths between ``clk`` and ``s_axi_aclk`` are timed as synchronous inside the
block, with 1.25 ns for the tightest of them. Any offset between the two
clocks at the ports comes off that time, so the chip must balance them to
each other at the block, as it would two branches of one tree. Inside the
block the register clock's tree is delayed to the core tree's mean arrival.
At SS the core clock reaches its registers at a mean of 584.5 ps after the
port, and the register clock at 597.3 ps (sign-off's clock arrival
figures, run 064; 654.0 and 711.5 ps in run 059).

Resets
------

Both resets are active low and may be asserted and released at any time.
Each passes a synchronizer in every domain that it feeds, so every clock
must run while its reset is asserted. ``sensor_clk`` must run while
``s_axi_aresetn`` is low and after its release until the AXI port has
opened. At other times it may stop, and no code is delivered while it is
stopped.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 cycles of ``clk`` (5 ns)
     - The core domain
   * - ``s_axi_aresetn``
     - 4 cycles of ``sensor_clk`` (80 ns)
     - The register and sensor domains
   * - Both
     - The longer of the two
     - Every domain

After ``rst_n`` is released the banks clear their tags for 64 cycles, and the
element and fill ports stay closed until then. An AXI access waits while the
core domain is in reset or clearing its tags, and also until the sensor
domain has left reset, up to about 68 ns after ``s_axi_aresetn`` rises. An
access accepted up to edge 5 of a core reset (edges counted as in *Interface
of the vertex gather cache*, section Resets) completes. A later one waits
until the core domain is ready again. Software must not touch the registers
of a block whose core is held in reset.

Scan
----

``scan_en`` and ``test_mode`` must be low in functional operation. The
design is full scan, with 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
Each chain holds one of the two chains of a bank (2,055 flops) and 422 or 423
of the top's flops, 2,477 or 2,478 in all. Where a chain passes from one
clock domain to another it does so through a lockup latch, seven in the
block. The chain lengths are those of the scan shift check in run 064. In
release 1.2 the ECO puts its 17 new flops into the chains that pass beside
them, so three chains grow: ``scan_in[0]`` to 2,479 flops, ``scan_in[2]`` to
2,490 and ``scan_in[3]`` to 2,481 (run 065). The tester's shift length is
set by the longest chain, 2,490 flops. The chains are stitched
by location after global placement and reordered along the clock tree's
leaves after the tree is built (run 051), with the same members, so the
lengths stay as counted.

In shift every clock port carries a 100 MHz shift clock, and the tester
changes the inputs 2 ns after the clock edge and samples the outputs 2 ns
before the next. With ``test_mode`` high the reset ports reach their
domains directly, and the tester holds them still through shift.

Registers
---------

Software reaches the block through the AXI4-Lite port on ``s_axi_aclk``. The
register map, with its addresses, fields and reset values, is in *Interface
of the vertex gather cache*, section Registers. The sensor's code is read in
``SENSOR_CODE``. From release 1.2, ``THERMAL`` at 0x14 sets the code at which
the block throttles its own element intake to one element every 16 cycles,
with no software in the loop, and ``STATUS`` bit 2 shows the throttle's
condition. The write data bits 7 to 3, 9 and 16 and ``s_axi_wstrb[2]``,
which release 1.1 left unread, are read from release 1.2 on. No port is
added or moved.

Budgets
-------

The figures in this section come from the clean sign-off run 064 of
release 1.1, unless a row names another run. In release 1.2 flat timing on
the changed top again passes all 184 items (run 068, +52.9 ps setup at SS
and +5.7 ps hold at FF), but the tables below were not rewritten from it. Its slacks come from flat
timing on the netlists and parasitics that the sign-off wrote, where all
184 items pass. Slacks are in ps at SS
and FF, with 5% OCV and 40 ps of setup and 10 ps of hold uncertainty.

Top ports
~~~~~~~~~

The chip may use the time in the column *Outside*, counted from the mean
clock arrival at the block's port registers, and each interface's figure
holds for its handshake in the other direction too. The budgets assume a
BUFx4 driving each input, a load of 5 fF on each output, and a minimum delay
of zero outside. The slacks come from flat timing, with the banks as
netlists, and cover the worst path from the interface's inputs or to its
outputs.

.. list-table:: Worst slack by interface, flat timing, run 064
   :header-rows: 1
   :widths: 20 10 14 14 14 14 14

   * - Interface, functional mode
     - Side
     - Outside
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - element input (``clk``)
     - in
     - 560
     - +127.3
     - +21.1
     - +359.9
     - +6.6
   * -
     - out
     - 560
     - +220.4
     - +238.9
     - +420.3
     - +117.7
   * - fill (``clk``)
     - in
     - 500
     - +298.2
     - +17.9
     - +489.8
     - +4.9
   * -
     - out
     - 500
     - +191.3
     - +214.6
     - +454.4
     - +107.6
   * - vertex output (``clk``)
     - in
     - 625
     - +48.4
     - +105.1
     - +276.0
     - +61.9
   * -
     - out
     - 625
     - +150.4
     - +100.6
     - +347.8
     - +33.6
   * - miss request (``clk``)
     - in
     - 500
     - +204.3
     - +28.7
     - +420.0
     - +23.2
   * -
     - out
     - 500
     - +251.9
     - +138.6
     - +472.7
     - +58.9
   * - AXI (``s_axi_aclk``, 2.5 ns)
     - in
     - 1,000
     - +693.0
     - +36.1
     - +1,102.4
     - +12.1
   * -
     - out
     - 1,000
     - +847.6
     - +131.6
     - +1,167.2
     - +54.0
   * - scan (``clk``)
     - in
     - 500
     - +161.2
     - +123.8
     - +410.3
     - +53.5
   * -
     - out
     - 100
     - +342.6
     - +123.0
     - +702.6
     - +49.3

In the shift mode every port has 2,000 ps outside on the 10 ns shift clock.
With ``test_mode`` high the worst input is ``s_axi_aresetn`` into the
register block, with +6,615.7 ps of setup at SS, and the worst output is
``rst_n`` to ``fill_ready``, with +4,826.9 ps. Hold is as in the functional
mode (run 064). The resets are bounded by a maximum delay of one period of
their domain's clock instead of a budget, and meet it with +456.4 ps for
``rst_n`` and +774.1 ps for ``s_axi_aresetn`` at SS (run 064).

Partition ports
~~~~~~~~~~~~~~~

Inside the block each bank is closed against budgets of its own, counted
from the mean clock arrival. Its inputs arrive 450 ps after the edge, and
its outputs must be at the pin 700 ps before the next edge. The first two
rows time the bank alone against these budgets, as its own sign-off does,
on the netlist, parasitics and constraints of the bank's sign-off in run
059, with the scan and clock pins left out. They were not timed again on
the bank of runs 062 and 064, whose output buffers keep their ``BUFx3``
size (run 061). Its own sign-off in run 064 gives +66.4 ps of setup at SS and +1.4 ps of
hold at FF over all its paths, the hold at a ``lookup_index`` input. The
other two rows come from flat timing in run 064, which takes the paths
across the boundary in full, through the functional bank pins (the scan
pins aside).

.. list-table:: Worst slack at the partition's ports, runs 059 and 064
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Direction
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Into the bank, bank alone
     - 450
     - +53.0
     - +29.2
     - +383.8
     - +10.2
   * - Out of the bank, bank alone
     - 700
     - +166.0
     - +141.2
     - +360.4
     - +60.5
   * - Top into the bank, flat
     -
     - +136.1
     - +107.8
     - +641.1
     - +46.5
   * - Bank into the top, flat
     -
     - +228.1
     - +124.8
     - +671.7
     - +46.0

Static drop
~~~~~~~~~~~

The specification allows 2% of the supply in static drop on each rail, the
sensor's rail included. The
block's top level takes 1.5% from the bumps to the partitions' pins and its
own cells, and a partition 0.5% inside, so the drop of the chip to the bumps
is not part of it. The sensor's rail has no partition below it, so its top
figure is its whole drop. The drops are at the workload's power, which rests
on assumed SRAM power.

.. list-table:: Static drop by rail and level, with the run of each figure
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Top, at most 1.5%
     - Bank, at most 0.5%
     - Summed, at most 2%
   * - ``VDD``
     - 0.727% (run 064)
     - 0.475% (run 064)
     - 1.20% (targets check, run 064)
   * - ``VSS``
     - 1.045% (run 064)
     - 0.494% (run 064)
     - 1.54% (targets check, run 064)
   * - ``VDD_SENSOR``
     - 0.407% (run 064)
     -
     - 0.41%

Both levels' figures come from their sign-off in run 064, whose feed points
match the routed grid. Each sum adds the two levels.

Sensor interface
~~~~~~~~~~~~~~~~

The sensor's views state that its code and valid appear 4 ns after the
rising edge of its 50 MHz clock, and that its enable needs 1 ns of setup.
The block closes its sensor interface against these views in flat timing,
so a change to the sensor must come with new views.

.. list-table:: Sensor interface, flat timing, run 064 (estimates)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Enable into the sensor
     - +18,604.3
     - +224.5
     - +18,790.0
     - +99.5
   * - Code and valid out of the sensor
     - +15,106.2
     - +4,051.8
     - +15,738.6
     - +3,663.0

Estimates
---------

These figures are estimates:

- Every path through an SRAM. The SRAMs have typical views only, which the
  timing derates by 10%.
- Every timing at the sensor, which rests on views written for this project
  and not on the analog team's characterization.
- The top's own sign-off timing where it passes through a bank, because it
  times the banks by their abstract. Flat timing, with the banks as
  netlists, replaces it and gives the figures above.
- Chip-level timing against the block's abstract in the hand-off, which
  stands in for the flat netlist and its parasitics.
- Power and static drop, which rest on the assumed SRAM and sensor power.

Hand-off
--------

``make views`` builds the hand-off of both levels from a clean checkout with
``FLOW_HOME`` set to the flow scripts' installation, which holds the ASAP7
platform. ``make signoff`` rebuilds every level to GDS, makes release 1.2's
ECO on the top and runs the sign-off. The files below are written under
``build/handoff/``. The top's files are those of release 1.2, the top
changed by the ECO. ``make signoff-1.1`` signs off release 1.1's own top and
hands it off into ``build/handoff_1.1/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - File
   * - Top GDS, with the eight banks in place. The sensor, a black box,
       and the SRAMs, which have no layout in the kit, are empty cells
     - ``gather_cache/gather_cache.gds``
   * - Top abstract, with signals on M1 to M7, power on M8 and M9, and the
       ``VDD_SENSOR`` pin
     - ``gather_cache/gather_cache.lef``
   * - Top timing views at the slow, typical and fast corners
     - ``gather_cache/gather_cache_slow.lib``,
       ``gather_cache/gather_cache_typical.lib``,
       ``gather_cache/gather_cache_fast.lib``
   * - Top netlist
     - ``gather_cache/gather_cache.v``
   * - Top parasitics, one file for each corner that sign-off extracts
       (SS, TT and FF)
     - ``gather_cache/gather_cache_<corner>.spef``
   * - Top constraints, functional and shift modes
     - ``gather_cache/gather_cache_func.sdc``,
       ``gather_cache/gather_cache_shift.sdc``
   * - Partition GDS, the SRAMs as empty cells
     - ``cache_bank/cache_bank.gds``
   * - Partition abstract, with signals on M5 and power on M6
     - ``cache_bank/cache_bank.lef``
   * - Partition timing views at the three corners
     - ``cache_bank/cache_bank_slow.lib``,
       ``cache_bank/cache_bank_typical.lib``,
       ``cache_bank/cache_bank_fast.lib``
   * - Partition netlist
     - ``cache_bank/cache_bank.v``
   * - Partition parasitics, SS, TT and FF
     - ``cache_bank/cache_bank_<corner>.spef``
   * - Partition constraints, functional and shift modes
     - ``cache_bank/cache_bank_func.sdc``, ``cache_bank/cache_bank_shift.sdc``
   * - Sensor abstract
     - ``thermal_sensor/thermal_sensor.lef``
   * - Sensor timing views at SS, TT and FF
     - ``thermal_sensor/thermal_sensor_ss.lib``,
       ``thermal_sensor/thermal_sensor_tt.lib``,
       ``thermal_sensor/thermal_sensor_ff.lib``
   * - Sensor model for simulation
     - ``thermal_sensor/thermal_sensor.sv``
   * - South-edge pin order, from the final DEF
     - The table below, kept in this folder beside these notes

No shape of either level's GDS lies past its outline, and neither do the
pins and obstructions of its abstract, so a neighbour may abut the block and
a channel may be routed right up to a bank. ``make views`` checks it when it
reads the hand-off back. For this the bank's rows end one row (0.27 um) short
of its north edge, inside the same 108.81 by 101.52 um outline (run 052).

South-edge pins
~~~~~~~~~~~~~~~

The table was written from the final DEF of an earlier build, and every pin
in it lies at the same position in the final DEFs of runs 048, 056 and 059.

.. csv-table:: South-edge pins of ``gather_cache``, west to east, from the final DEF
   :file: south_edge_pins.csv
   :header-rows: 2
