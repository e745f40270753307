Run 046: hand-off views and layout checks on the routed layouts
===============================================================

Run 046 built both levels with ``make bank-finish bank-views top-finish`` and
then ``make views``, which writes the hand-off of each level from its routed
database into ``build/handoff/`` and reads every view back once. The final
timing of the layout flow was 39 ps of setup and 14 ps of hold slack for the
bank and 55 ps and 18 ps for the top, both with no negative slack.

Floorplan check on the routed layouts
-------------------------------------

The floorplan check had only run on the placed designs. On the routed DEF
and netlist it lost every scan chain, because hold and repair buffers now
sit on the chain nets, and a chain net that also feeds a functional
inverter no longer has a single buffer to follow. The check now searches
through buffers and inverters for the next scan element. It also gives
signal wires their real width, adds the router's patches, places each via
with its metal shapes, and reads fill and pin shapes, so that the sensor's
keep-out counts every shape on M1 to M5.

.. list-table:: ``scripts/check_floorplan.py`` on the final DEF and netlist of both levels
   :header-rows: 1

   * - Script
     - Passed
     - Failed
     - Failing items
   * - Before (commit b06b242)
     - 19
     - 4
     - scan chains traced and scan flops on a chain, at both levels
   * - After (``make floorplan-check``)
     - 24
     - 0
     -

::

    PASS top sensor keep-out wiring: 0 of 2258897 wire, via, fill and pin shapes on M1 to M5 in the ring
    PASS top south edge pin table: 1139 rows in doc/south_edge_pins.csv, 1139 south-edge pins in the DEF
    PASS top scan chains traced: 16 of 16 run from scan_in to scan_out
    PASS top scan flops on a chain: 6764 scan flops, 0 on no chain, 0 on two; 422 to 423 a chain

Run 046 was built before the clock tree change of run 041. On that layout the
tracer stopped on chain 12 at a pair of CKINVDCx16 that hold repair had put
on its scan input, and 11 of 16 chains traced. Clock inverters now count
among the repeaters, and the check passes 24 of 24 on the layout of run 041.

The check was seen to fail on bad inputs: a copy of the top's DEF with one M3
wire moved into the ring, a copy with a VIA23 moved to 10 nm outside the
ring (its M2 enclosure reaches in), and a copy of the pin table with two rows
swapped. ``make bump-sources-check`` failed on a configuration with one
VDD_SENSOR point moved by 1 um, and on a DEF whose VDD_SENSOR pin had moved
to another bump site.

Hand-off
--------

.. list-table:: ``build/handoff/``
   :header-rows: 1

   * - Folder
     - Files
   * - ``cache_bank/``
     - ``cache_bank.gds``, ``.lef``, ``.v``, ``cache_bank_{slow,typical,fast}.lib``,
       ``cache_bank_{slow,typical,fast}.spef``, ``cache_bank_{func,shift}.sdc``
   * - ``gather_cache/``
     - the same set for ``gather_cache``
   * - ``thermal_sensor/``
     - ``thermal_sensor.lef``, ``thermal_sensor_{ss,tt,ff}.lib``, ``thermal_sensor.sv``

The six Liberty views of the two levels carry an estimate line at the top,
because the bank is timed through the SRAMs' typical-only models at every
corner and the top through the bank's views. The three SPEF files of a level
are the finish stage's one extraction, since ASAP7 has a single set of
extraction rules. The SDC files are written by the timer after it has read
the committed constraints at the slow corner. They hold the port budgets as
delays against one register's clock pin and source nothing, but they name
the slow corner's cell libraries in their driver lines.

The top's supply pins held the rails' 18 nm stubs on M1 and M2 at the
outline beside the mesh on M8 and M9. The abstract now keeps the supply pins
on their own layers alone, and the stubs stay in the layout.

Read-back
---------

``make views`` read each view back once, and all 31 items passed.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - Abstracts of the bank, the top and the sensor
     - the timer (read_lef)
     - bank 635 signal pins on M5, supply on M6, obstructions M1 to M6; top
       1,276 signal pins on M4 (137) and M7 (1,139), VDD and VSS on M8 and
       M9, VDD_SENSOR on M9, obstructions M1 to M9; sensor 13 pins on M6
   * - Liberty at three corners, each level and the sensor
     - the timer (read_liberty)
     - every cell's signal ports match its abstract by name and direction
   * - Netlist, slow SPEF and each mode's SDC of both levels
     - the timer (link, read_spef, read_sdc)
     - every query of the SDC matches, no loaded net lacks parasitics
       (196 and 244 drivers of unloaded nets have none)
   * - GDS of both levels
     - KLayout
     - one top cell each, 8 banks and the sensor in the top, 2 and 4 SRAMs
       in the bank
   * - Sensor model
     - Verilator (lint)
     - no warning

.. list-table:: Worst slack in the read-back, slow corner, hand-off views alone
   :header-rows: 1

   * - Level
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``cache_bank``
     - 37.1 ps
     - 44.6 ps
     - 8,787 ps
     - 44.6 ps
   * - ``gather_cache``
     - 43.6 ps
     - 37.0 ps
     - 4,418 ps
     - 37.0 ps

The read-back fails on a copy of the bank's hand-off with one pin taken out
of the LEF, on an SDC with a ``source`` line, and on a GDS read with a wrong
SRAM count.

Open
----

- The bank's GDS reaches 23 nm past its north edge on M5 (GDS layer 50),
  where the bank's supply straps end at y = 101.543 um against an outline of
  101.52 um. Cell shapes of the last row reach up to 22 nm past it on the
  lower layers. The abstract's obstructions cover both, so the top routes
  clear of them, but a chip-level tool that takes the outline as the edge
  would see an overlap.
- Only the slow SPEF and the slow corner were read back in the timer. The
  typical and fast SPEF files are copies of the same file, and the Liberty
  views were read back for their ports, not compared with flat timing.
- The SDC files were resolved at the slow corner alone. The reference pins
  that sign-off picks at the other corners may differ.
- The sensor's model was linted, not simulated, and no LVS was run on the
  hand-off GDS.
- A bank sign-off on this build passed (``build/signoff/cache_bank``). The
  top's sign-off on it was stopped before it finished, so run 046 does not
  sign off the top.
