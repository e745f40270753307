RTL freeze
==========

The RTL is frozen at commit d636838, the last RTL change that the sign-off
runs asked for (the banks' scan inputs tied to scan ports, run 029). From
here on an RTL change needs a reason from a report, a review or a failing
test, and is recorded here with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - ``POINTER_QUEUE_DEPTH``
     - 96
     - run 001 sweep (32, 64 and 96)
   * - Bank cells, synthesized
     - 18,774 (logic cells 18,771)
     - sign-off size check, run 026
   * - Top cells, synthesized, banks as boxes
     - 17,988
     - synthesis of d636838
   * - Bank outline
     - 108.81 x 101.52 um, core 108.81 x 100.44 um
     - bank floorplan, 53.8 % starting utilization (2,725 um2 of cells, 3,160 um2 of SRAMs)
   * - Top outline
     - 562.68 x 281.34 um, spine 109.62 to 178.74 um
     - top floorplan, 2:1, four banks across with 10.3 um channels

RTL changes since the trial netlist, each with the report line that asked
for it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report
   * - d0c12da
     - Reset test path as an AND with the synchronized reset
     - run 023, ``output_setup/func/SS: -0.37104 ns``, ``rst_n`` to ``vertex_valid``
   * - d0c12da
     - ``vertex_ready`` chooses between stalled and drained moves at the
       output register's last gate
     - run 023, ``setup/func/SS``, ``vertex_ready`` into ``u_crossbar.out_data``, -149 ps
   * - d636838
     - Bank scan inputs tied to ``scan_in[2b+1:2b]``
     - run 023, ``fail macros: 16 of 2642 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0]``

The locked limits do not hold the outline yet. The figures above are the
ones that it would take.
