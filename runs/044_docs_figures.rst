Run 044: cell counts and port slacks of the build at b06b242
============================================================

Both levels were built from commit b06b242 with ``make bank-finish bank-views
top-finish``. The layouts came out as those of the sign-off runs: the cell
area is 3,363.8 um² for the bank (run 038) and 5,858.3 um² for the top (run
040), and the top's global route ends with 105 tracks of overflow and no
router violation, as in run 037. The figures below give the specification's
budgets the slack that was measured against them, since no run had split
it by interface before.

What was run
------------

- The sign-off command's parasitics check alone on each level
  (``--only parasitics``), which writes the final netlist and extracts SS,
  TT and FF parasitics. Both passed, 3 of 3 items each. The run is no
  sign-off.
- ``make flat-timing`` on those two folders: 64 of 64 items pass.
- Timer sessions of our own on the same netlists, parasitics, libraries and
  constraints as flat timing, which searched the worst path from and to
  each interface's ports (``find_timing_paths -from`` and ``-to``) in both
  modes at SS and FF. The bank was also timed alone against its own
  constraints, as in its sign-off.
- A count of the cells by kind in each level's final DEF, and of the
  sinks of the top's hold buffers in its final netlist.

Excerpts of the flat timing::

  PASS  setup func SS: 58.19 ps, vertex_ready to u_crossbar.out_data[161]$_DFFE_PP_
  PASS  hold func FF: 12.47 ps, u_bank4/u_fill.write_record[114]$_DFF_P_ to u_bank4/u_miss_table.order[2][2]$_DFFE_PP_
  PASS  setup func SS, into the sensor: 18526.92 ps, u_sensor_interface.sensor_enable_out$_DFF_P_ to u_sensor
  PASS  hold func FF, into the sensor: 126.97 ps, u_sensor_interface.sensor_enable_out$_DFF_P_ to u_sensor
  PASS  setup func SS, out of the sensor: 15113.55 ps, u_sensor to u_sensor_interface.code_hold[1]$_DFFE_PP_
  64 passed, 0 failed

Flat timing's own boundary items take their worst path through any bank
pin, and in functional mode that path runs from ``scan_in`` into a bank's
scan input (+157.9 ps at SS). The table below also gives the worst path
through the functional bank pins alone, which is what the partition's
budgets are for.

Port slacks
-----------

Top ports, functional mode, in ps. An input row is the worst path from the
interface's inputs, an output row the worst path to its outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - element input
     - in
     - 560
     - +75.7
     - +68.6
     - +332.4
     - +26.3
   * -
     - out
     - 560
     - +199.4
     - +259.1
     - +407.0
     - +118.4
   * - fill
     - in
     - 500
     - +285.3
     - +47.2
     - +474.7
     - +13.0
   * -
     - out
     - 500
     - +298.3
     - +214.0
     - +479.0
     - +111.7
   * - vertex output
     - in
     - 625
     - +58.2
     - +115.5
     - +271.4
     - +68.7
   * -
     - out
     - 625
     - +143.3
     - +100.1
     - +332.1
     - +50.6
   * - miss request
     - in
     - 500
     - +240.5
     - +67.6
     - +452.3
     - +30.8
   * -
     - out
     - 500
     - +234.8
     - +153.1
     - +447.0
     - +74.3
   * - AXI
     - in
     - 1,000
     - +731.3
     - +58.1
     - +1,109.2
     - +20.1
   * -
     - out
     - 1,000
     - +1,214.8
     - +113.8
     - +1,349.2
     - +48.3
   * - scan
     - in
     - 500
     - +157.9
     - +156.1
     - +410.2
     - +78.4
   * -
     - out
     - 100
     - +365.7
     - +109.6
     - +704.0
     - +51.3

In shift mode every port has 2,000 ps outside on the 10 ns clock. The
worst input is +7,231.3 ps at SS (AXI) and the worst output +4,906.8 ps
(``rst_n`` to ``miss_valid``, with ``test_mode`` high). Hold in shift is the
same as in functional mode for every interface, because both modes give
the ports a minimum delay of zero on the same clock trees.

Bank ports and the boundary, functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Bank alone, from its inputs
     - 450
     - +39.5
     - +50.3
     - +379.7
     - +17.9
   * - Bank alone, to its outputs
     - 700
     - +169.2
     - +87.0
     - +353.4
     - +40.2
   * - Flat, top into the functional bank pins
     -
     - +164.9
     - +157.4
     - +618.9
     - +79.5
   * - Flat, functional bank pins into the top
     -
     - +127.5
     - +118.6
     - +607.8
     - +39.3

The sensor's interface in flat timing, in ps: the enable into the sensor
has +18,526.9 setup and +297.5 hold at SS, and +127.0 hold at FF. The code
and valid out of the sensor have +15,113.6 setup and +4,049.8 hold at SS,
and +3,659.2 hold at FF. Both rest on the sensor's own views, so they are
estimates.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Cells
     - Bank
     - Top
   * - Synthesized
     - 18,774
     - 17,979
   * - Synthesized cells left after repair, with remapped gates
     - 18,689
     - 18,691
   * - Repair buffers
     - 679
     - 9,607
   * - Port buffers
     - 633
     - 811
   * - Clock tree buffers
     - 236
     - 1,119
   * - Hold buffers
     - 2,132
     - 10,160
   * - As placed
     - 22,369
     - 40,388
   * - Taps, fill
     - 1,390, 136,574
     - 3,747, 1,241,627

The whole design holds 8 × 22,369 + 40,388 = 219,340 cells as placed. The
scan chains of the build are those of run 015: each bank chain holds 2,055
flops, and each of the 16 top chains one bank chain and 422 or 423 of the
top's flops, with seven lockup latches in the top. Of
the top's 10,160 hold buffers, 6,184 sit on chains that end only at scan
inputs, and about 2,300 at data inputs of flops.

Not run
-------

No whole sign-off ran on this build, and neither the static drop, power,
DRC nor LVS was checked again. The drop figures in the documents are those
of runs 038 and 039. Paths through the SRAMs rest on their typical-only
views, and the sensor's on its own views, so those slacks are estimates.
Why the top needs 10,160 hold buffers has not been analysed beyond the
count of their sinks.
