Run 057: drop feed points written again on the layout of run 056
================================================================

Run 056 failed ``make bump-sources-check``: the committed feed points of the
top's drop analysis held 15 VDD and 12 VSS points that the generator no
longer writes, all at y = 281.0 um, under the bump pads that overhang the
die's north edge. The generator reads the routed DEF with the floorplan
check's reader, and run 052 changed that reader to take special wires flush
with their end points, as the DEF writer gives them. The north ends of the
M9 straps then read 0.8 um shorter, and those points no longer lie on a
strap wholly under a pad. The grid is the same as in release 1.0.

``make bump-sources`` wrote the points again (282 on VDD, 180 on VSS, 6 on
``VDD_SENSOR``), and the top's drop check ran alone on run 056's layout
with them (``signoff run signoff/gather_cache.toml --only ir``):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 804 s
   drop/VDD          0.72714 % (at most 1.5), 5.09 mV at u_bank0 (102.357, 229.884)
   drop/VDD_SENSOR   0.40729 % (at most 1.5), 2.85 mV at u_sensor (281.48, 148.218)
   drop/VSS          0.90786 % (at most 1.5), 6.36 mV at clkbuf_8_4_0_clk (280.152, 135)

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 048 (release 1.0)
     - Run 056, old points
     - Run 057, points written again
   * - VDD
     - 0.727%
     - 0.727%
     - 0.727%
   * - VSS
     - 0.784%
     - 0.907%
     - 0.908%
   * - VDD_SENSOR
     - 0.407%
     - 0.407%
     - 0.407%

The points at the edge carry almost nothing, so the drop is the same. The
VSS drop rose from release 1.0 because its worst point moved to a clock
buffer beside the sensor (``clkbuf_8_4_0_clk``); summed with the bank's
0.494% it is 1.40%, within 2%. The feed-point check itself was not run
again in a whole ``make signoff``.
