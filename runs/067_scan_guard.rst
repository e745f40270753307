Run 067: the ECO's scan guard, and the synchronizer rule of the scan check
===========================================================================

Release 1.2's ECO joins each new flop to a chain just behind a nearby chain
flop of its own clock. It must never take a synchronizer's first stage,
because the new flop's scan input would then hang on the node that may go
metastable. The guard skipped a candidate only when the next chain flop's
data pin sat on the candidate's own output net. Every flop here has only an
inverted output, so in each synchronizer the second stage's data pin hangs
behind an inverter, and the guard could never fire. The stitcher and the
reorder follow that inverter, so each first stage sits just before its
second stage in the chain, and a new flop placed next to one would have
been put between them.

We traced the candidate's output through buffers and inverters, as the
stitcher does (295d69d), and added a rule to the floorplan and scan check
that the output of every synchronizer first stage reaches nothing but its
second stage's data pin and that stage's scan input (89f9772). Then we
looked at which flop each new flop of release 1.2 follows.

The guard
---------

On release 1.1's routed top, an ad hoc script (not kept) ran the old and
the mended test on each first stage and the chain flop behind it:

.. list-table::
   :header-rows: 1

   * - First stage
     - Chain link on its output net
     - Old test
     - Mended test
   * - ``u_core_reset.stage[0]``, ``u_axi_reset.stage[0]``,
       ``u_sensor_reset.stage[0]``
     - to its second stage
     - 0
     - 1
   * - ``u_sensor_interface`` ``u_ready_sync``, ``u_enable_sync``,
       ``u_acknowledge_sync``, each ``stage1``
     - to its second stage
     - 0
     - 1
   * - ``u_sensor_interface.u_request_sync.stage1``
     - none, its link passes a hold buffer
     - never a candidate
     - never a candidate

So the old test would have let any of the six be taken. Of those, only
``u_core_reset.stage[0]`` (core clock) and ``u_axi_reset.stage[0]`` and
``u_ready_sync.stage1`` (register clock) are on a clock that a new flop
uses. The sensor-clock stages are never candidates.

Where the new flops went
------------------------

The ECO was built again on this machine from release 1.2's sources. Its
final DEF is byte-identical to that of runs 065 and 066 (cff183cf, and
9d68a6db before the fill), so its log is the log of the signed-off layout.
The log names the flop that each new flop was inserted behind. Several new
flops were inserted behind the same flop, each in front of the one before,
so the chain order differs from the order of insertion. The netlist,
traced from each new flop's scan input, agrees with the chain listing.

.. list-table::
   :header-rows: 1

   * - New flop
     - Chain
     - Inserted behind
     - Follows in the chain
   * - ``u_register_block.thermal_limit[0]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[1]``
   * - ``u_register_block.thermal_limit[1]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[2]``
   * - ``u_register_block.thermal_limit[2]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[3]``
   * - ``u_register_block.thermal_limit[3]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[4]``
   * - ``u_register_block.thermal_limit[4]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[5]``
   * - ``u_register_block.thermal_limit[5]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.thermal_limit[6]``
   * - ``u_register_block.thermal_limit[6]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[7]``
     - ``u_register_block.s_axi_rdata[7]``, through a hold buffer
   * - ``u_register_block.thermal_limit[7]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[6]``
     - the same
   * - ``u_register_block.thermal_limit[8]``
     - ``scan_in[2]``
     - ``u_register_block.inject_bank[0]``
     - the same
   * - ``u_register_block.thermal_limit[9]``
     - ``scan_in[2]``
     - ``u_sensor_interface.sensor_code[3]``
     - the same
   * - ``u_register_block.throttle_enable``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[29]``
     - the same
   * - ``u_register_block.read_select[10]``
     - ``scan_in[2]``
     - ``u_register_block.s_axi_rdata[17]``
     - the same
   * - ``u_dispatch.throttle``
     - ``scan_in[0]``
     - ``u_event_counters.inject_parity[1]``
     - the same
   * - ``u_dispatch.gap[3]``
     - ``scan_in[3]``
     - ``u_fill_distributor.bus_pending[2]``
     - the same
   * - ``u_dispatch.gap[2]``
     - ``scan_in[3]``
     - ``u_fill_distributor.bus_pending[2]``
     - ``u_dispatch.gap[3]``
   * - ``u_dispatch.gap[1]``
     - ``scan_in[3]``
     - ``u_fill_distributor.bus_pending[2]``
     - ``u_dispatch.gap[2]``
   * - ``u_dispatch.gap[0]``
     - ``scan_in[3]``
     - ``u_fill_distributor.bus_pending[2]``
     - ``u_dispatch.gap[1]``

No new flop follows a synchronizer stage of either kind, so release 1.2's
layout stays as signed off in run 066. With the mended guard the ECO stage
inserts every flop behind the same flop as before and writes the same DEF
(9d68a6db), so the later stages were not redone.

The new rule
------------

On release 1.2's changed top, and on release 1.1's top as placed (the form
that CI runs), the rule passes:

.. code-block:: text

   PASS top synchronizer first stages: 7 first stages, 7 planned, each reaching only its second stage's data and scan inputs
   27 passed, 0 failed

To see it fail, we took a copy of release 1.2's final netlist and moved
``u_register_block.throttle_enable`` in its chain to sit between the two
stages of ``u_request_sync``: its scan input on the first stage's output,
its output on the second stage's scan input, and its old neighbours joined.
Every chain still traced, and only the new rule failed:

.. code-block:: text

   PASS top scan chains traced: 16 of 16 run from scan_in to scan_out
   PASS top scan flops on a chain: 6781 scan flops, 0 on no chain, 0 on two; 422 to 435 a chain
   FAIL top synchronizer first stages: 7 first stages, 7 planned; u_sensor_interface.u_request_sync.stage1$_DFF_P_ also reaches u_register_block.throttle_enable$_DFFE_PP_/SI
   16 passed, 1 failed

Not checked
-----------

The rule judges the netlist's structure. It finds the synchronizers by the
register names of their two modules, and fails if it finds other than
seven. The mended guard was run only on the flops that release 1.2 adds,
so its failure when every candidate is refused was not seen. The clean run
of these commits is run 068.
