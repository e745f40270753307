Runs 034 to 037: the top's power grid
=====================================

Run 032 failed the top's drop (VDD 2.02 %, VSS 4.55 %, VDD_SENSOR 1.97 %
against 1.5 %) and 694 M6.W.2 markers. We took run 032's layout and the
solver script that sign-off had written for each rail, added straps to the
database in a script of our own, and ran the solver again (about four
minutes a rail). That showed where the drop sat before any layout was
rebuilt.

Causes
------

Each bump fed a single 1.6 um M9 strap. At 0.4 ohm a square, about 10 mA
from one bump spread along 0.25 ohm/um of M9 before it reached enough M8,
and the banks, which draw 214 mW of the top's 226 mW, sat furthest from the
bumps. Three M9 straps a net in each mesh pitch, with feed points on every
strap under the pad, brought VDD to 1.17 %. Adding the same straps on M8
brought VDD to 0.71 %. VSS was worse than VDD everywhere by about a third,
because the sensor's bump takes the VSS site nearest the die centre, the
most loaded part of the die.

At the sensor, both rails landed at the west end of their 10 um M6 pins,
while the solver draws the sensor's current at the pin's middle, so 4.7 um
of 0.288 um M6 carried the whole current (about 7 mV). The ground also came
up 10.7 um on a single 0.544 um M7 strap from the M8 strap below it,
because the VDD_SENSOR landing had cut the nearer one. Together these made
the 31.9 mV at the sensor's ground pin.

The M6.W.2 markers were the M6 pads of the via stacks from the M5 straps
to M8. pdngen fills the whole 1.6 um crossing with cuts, so the pads were
1.536 um tall against 0.64 um.

Fixes
-----

- Two more VDD/VSS pairs in every mesh pitch, on M9 and on M8, laid by
  script after pdngen. On M8 they join only M9 and the banks' M7 straps, so
  the spine gets no new stacks. Run 034 had doubled the pdngen straps on M8
  instead, which doubles the stacks through M6 and M7 as well. Its 382 router
  violations were not examined, and this grid does not repeat that change.
- The M5-to-M8 stacks keep to seven cut rows, which gives 0.522 um pads.
- VDD_SENSOR comes down on two M9 straps over the pin's middle. Both sensor
  rails drop onto the pin's middle through three 0.544 um M7 straps, and
  the ground rises only 1.6 um to the M8 fill strap that passes over it.
- The feed points are generated from the routed DEF by
  ``scripts/bump_sources.py``: three on every strap of the bump's net that
  lies wholly under its pad.

Runs
----

Run 035 left 32 router violations. Twenty-eight were 0.999 um gaps between
M8 straps, where 1 um is needed, from rounding the 16.667 um pitch. The
other four were 0.032 um gaps between the sensor's M7 straps, where 0.072 um
is needed at that width. The fill straps now keep 1.02 um gaps and the M7
straps 0.096 um. Run 036 routed clean, but the feed-point script found only
one strap under each pad. pdngen had kept a single strap of the second M9
stripe set, so the M9 fill straps are now laid by the same script as those
on M8. Run 037 routed clean.

.. list-table:: Drop from the solver at each rail, own runs on the layouts named
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - VDD_SENSOR
   * - Run 032 (sign-off)
     - 2.02 %
     - 4.55 %
     - 1.97 %
   * - Run 032 with M9 fill straps added
     - 1.17 %
     - 3.30 %
     - not run
   * - Run 032 with M9 and M8 fill straps added
     - 0.71 %
     - solver crashed
     - not run
   * - Run 037
     - 0.73 %
     - 0.78 %
     - 0.41 %

The rows between run 032 and run 037 use run 032's instance powers and our
own straps on the routed database, so they only rank the ideas. The solver
crashed on VSS of the third layout in both tries, and we did not find why.
Sign-off's own figures for run 037's layout are in run 039.

.. list-table:: Flow figures of the top
   :header-rows: 1

   * - Figure
     - Run 031
     - Run 037
   * - Setup slack, SS, after the ECO stage
     - +48 ps
     - +55 ps
   * - Hold slack
     - +18 ps
     - +18 ps
   * - Global route overflow
     - 173
     - 105
   * - Router violations
     - 0
     - 0
