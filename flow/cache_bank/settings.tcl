# Bank partition settings, by stage of the flow

# Layers: the partition keeps to M1 to M6, and the top passes over it on M7
set min_routing_layer M2
set max_routing_layer M6

# Floorplan: the plan's 54% starting utilization at its 114 by 105 um shape
set core_utilization 0.54
set core_aspect [expr {105.0 / 114.0}]
set macro_halo 1.5
set tag_stack_gap 3.24
set tag_stack_spacing 0.48
set sram_pin_pitch 0.048

# Signal pins on M5 at the south edge. The rows start four rows inside, so that the grid's M5 straps
# end on a rail above the pins.
set pin_layer M5
set pin_track 0.048
set pin_offset 0.012
set pin_size {0.024 0.096}
set south_inset_rows 4

# The rows end a row short of the north edge. A last row at the edge put its cells' drawn shapes
# (22 nm), its rail's vias and the M5 straps' ends (23 nm) past the outline.
set north_inset_rows 1

# Grid: the SRAMs' straps at half the pitch of the rest, which halved the worst drop estimated
# at the tag SRAMs
set strap_pitch 2.16
set sram_strap_pitch 1.08

# Scan
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}

# Placement
set place_density 0.65

# Clock tree. Clock wires are estimated on M5, where the tree runs, because the platform's
# default clock wire is nearly three times as resistive.
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_cluster_size 24
set cts_cluster_diameter 20
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_R
# The SRAMs take their clock one level above the leaf buffer beside them, a buffer's delay before
# the registers. Their typical-only views ask about 50 ps of hold on every input, and registers
# clocked with them or earlier needed 1,101 hold buffers in release 1.0 (run 050). The bank's
# setup stayed above 40 ps (run 054).
set sram_clock_lead 1

# Timing repair after the tree, at the slow and fast corners. As at the top, the last hold repair
# is made in the ECO stage. The placement estimate read the bank's hold a median 4.5 ps worse than
# sign-off, and the global-route estimate 0.6 ps worse (run 050).
set hold_margin_placed -4
# With a global-route margin of 0 the routed bank's worst hold was +4.4 ps on global routes and
# +10.8 ps extracted (run 054), so the ECO stage makes the last repair
set hold_margin_routed -6
# The kit's delay cells give hold repair about two and a half buffers' delay at the fast corner in
# one cell
set hold_cell_stages {cts route eco}

# Routing: a quarter of each layer's tracks held back in global routing, as the platform does
set global_route_adjustment 0.25

# ECO on extracted parasitics, as at the top. Its hold margin also covers the 4 to 6 ps that flat
# timing with the top can take back from the partition's own hold.
set eco_rounds 3
set hold_margin_extracted 6

# Supply pins of the partition on M6 only, where the top joins them
set supply_pin_layer M6

# Output buffers keep the size that buffer_ports gives them. They drive the top's wires along the
# spine, which the partition's own 5 fF load does not show, and the clock tree stage's sizing for
# area had turned them into the kit's smallest delay cells (HB1xp67, 23 fF), so the top buffered
# every bank output at its pin (run 061).
set output_buffers_kept 1
