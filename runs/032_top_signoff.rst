Run 032: whole sign-off of the top
==================================

This run checked the layout of run 031 (commit 3697a5b) with the bank's
passing run 030 beside it. Timing, clocks, equivalence, the register-by-
register check, crossings, LVS, routing, power and the levels check all
passed; 27 checks passed and two failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 032
     - Limit
   * - Setup slack, SS
     - -371 ps
     - +33.2 ps
     - 0
   * - Hold slack
     - -25.4 ps
     - +18.2 ps
     - 0
   * - Static drop VDD, VSS, VDD_SENSOR
     - 3.23 %, not run, not run
     - 2.02 %, 4.55 %, 1.97 %
     - 1.5 %
   * - DRC markers beyond a stock block's
     - not run
     - 694 of M6.W.2
     - 0
   * - Power (workload)
     - 
     - 226 mW
     -

The drop now counts each bank at its own run's power (26.8 mW), which
run 023, with the bank's run failing, did not, so the drop rose although
the spine's lowest row is fed again. The mesh of three 1.6 um pairs a bump
pitch is too thin for M9's 0.4 ohm a square. VSS is worst at the sensor,
whose bump site takes the place of the nearest VSS bump, and both sensor
rails land at one end of their 10 um M6 pins, so the pin's own 0.288 um of
M6 carries the whole current for 4.7 um (about 7 mV of VDD_SENSOR's
13.8 mV).

The DRC markers are the M6 pads of the via stacks from the 0.216 um M5
straps to the 1.6 um M8 straps, 1.536 um tall against M6's 0.64 um.

A grid with six 1.8 um pairs a bump pitch, stacks of seven cut rows and
both sensor rails landed at their pins' middle was built once (run 034). Its
M6 pads came out 0.522 um tall, but detailed routing left 382 violations, so
it is not in the flow and had no sign-off run. Both misses stay open in the
pending list.
