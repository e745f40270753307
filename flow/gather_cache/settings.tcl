# Top level settings, by stage of the flow

# Layers: the top routes up to M7 and keeps M8 and M9 for its power mesh
set min_routing_layer M2
set max_routing_layer M7

# Constraints of the layout flow alone, read after the SDC. Sign-off holds scan_en constant in both
# modes, so no path starts at it there. The flow leaves it free so that repair sees the shift paths,
# and would otherwise time it into the banks' own enable trees (about 400 ps) within one core
# cycle. Four cycles stay well inside the 10 ns shift clock, and hold keeps the launching edge.
set layout_exceptions {
  set_multicycle_path -setup -end 4 -from [get_ports scan_en]
  set_multicycle_path -hold -end 3 -from [get_ports scan_en]
}

# Floorplan. The outline is built up from the bank's abstract, bottom to
# top: empty edge rows, the strip of port buffers, the south bank row, the
# spine, the north bank row and empty edge rows. It is twice as wide as it
# is high, and must hold four banks and three channels across.
set bank_master cache_bank
set sensor_instance u_sensor
set outline_aspect 2.0
set edge_rows 4
set port_strip_um 8.0
# About 1,440 wires cross the sensor's column, and a 70 um spine gives
# them two thirds of its derated tracks there
set spine_height_um 70.0
set bank_channel_um 10.0
set sensor_keepout_um 4.0
set sensor_blocked_layers {M1 M2 M3 M4 M5}
# The floorplan keeps rows a row off the banks and cuts them at the sensor's
# keep-out itself, so the taps need no halo
set macro_halo 0
set tap_distance 25

# Banks by column, west to east, north bank first. Banks b and b^1 are read
# in the same cycle by a beat of two consecutive indices, so they share a
# column and the two lanes of that beat come the same way into the spine.
set bank_columns {
  {u_bank0 u_bank1}
  {u_bank2 u_bank3}
  {u_bank4 u_bank5}
  {u_bank6 u_bank7}
}

# Ports: the south edge from west to east by interface, the rest on the
# west edge beside the spine's register end. The south ports are on M7, on
# which their signals cross the south bank row to the spine.
set south_port_groups {fill miss element vertex}
set south_pin_layer M7
set west_pin_layer M4
set west_port_patterns {
  s_axi_aclk s_axi_aresetn s_axi_* sensor_clk clk rst_n test_mode scan_en
  scan_in* scan_out*
}

# Grid: bumps on a 50 um pitch from the die's corner, 16 um pads
set bump_pitch_um 50.0
set bump_pad_um 16.0
set mesh_width_um 1.6
set bank_strap_width_um 0.544
set bank_strap_pitch_um 5.4

# Scan: one chain of a bank in each top chain. A bank chain counts with its
# length, as the bank's flow stitched it, so that the top chains come out even.
set scan_enable scan_en
set bank_chains [open build/cache_bank/reports/scan_chains.txt]
set bank_chain_lines [split [read $bank_chains] \n]
close $bank_chains
set bank_chain_cells [expr {[llength [lsearch -all -regexp $bank_chain_lines {^  \S}]] \
  - [llength [lsearch -all -regexp $bank_chain_lines {^  lockup }]]}]
set partition_chain_flops [expr {$bank_chain_cells / max(1, [llength [lsearch -all -regexp $bank_chain_lines {^chain }]])}]
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
  {scan_in[4] scan_out[4]}
  {scan_in[5] scan_out[5]}
  {scan_in[6] scan_out[6]}
  {scan_in[7] scan_out[7]}
  {scan_in[8] scan_out[8]}
  {scan_in[9] scan_out[9]}
  {scan_in[10] scan_out[10]}
  {scan_in[11] scan_out[11]}
  {scan_in[12] scan_out[12]}
  {scan_in[13] scan_out[13]}
  {scan_in[14] scan_out[14]}
  {scan_in[15] scan_out[15]}
}

# Placement. The top's cells take about a seventh of the spine. Below a density of about 0.2 they
# spread over its whole height; at 0.35 they crowded against the south banks' pin edge, and with
# them the wires that cross the sensor's column.
set place_density 0.18

# Clock tree, as in the bank. The banks' clock pins are sinks whose insertion delay comes from
# their timing views.
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_cluster_size 24
# At a density of 0.18 a 20 um cluster held about seven registers, so the tree had 931 leaves for
# 6,663 sinks. A 40 um span fills them better (run 061).
set cts_cluster_diameter 40
# The tree's buffers pass the falling edge later than the rising one, and the lockup latches open
# on the fall: each latch goes onto the tree net whose fall meets the registers (latch_taps.tcl)
set lockup_taps 1

# Core clock structure (clock.tcl): a trunk of our own from the west port to the middle of the
# spine and on to a tap in each bank column, with the builder making only the trees below the taps.
# It is off, because in run 053 it took more hold buffers and more skew than the stock tree. Name
# clock.tcl here to build it.
set clock_structure ""
set core_clock core_clk
set clock_trunk_buffer BUFx12_ASAP7_75t_R
set clock_trunk_pins {A Y}
set clock_trunk_step_um 110.0
set clock_trunk_clearance_um 2.0
set clock_gate_cells {^ICG}
set clock_gate_output GCLK

# The register clock is timed with the core clock, and in shift every clock is one tester clock,
# so the small trees of the register and sensor clocks are delayed to the core tree's mean
# arrival, which the banks' insertion delay makes about 0.6 ns at the slow corner. Left early,
# the sensor clock's handshake into the register domain missed hold by 0.32 ns in shift.
set balanced_clocks {axi_clk core_clk sensor_clk core_clk}
set clock_delay_inverter INVx2_ASAP7_75t_R
set clock_delay_pins {A Y}

# Timing repair after the tree, at the slow and fast corners. The last hold repair is made on
# extracted parasitics in the ECO stage, so the earlier ones only take out the bulk. On the
# endpoints of release 1.0's hold buffers, the placement estimate read hold a median 13.5 ps worse
# than sign-off and the global-route estimate 6.7 ps worse (run 050), and repairing to those
# estimates padded paths that were already met. These margins are below zero by about those medians.
set hold_margin_placed -10
set hold_margin_routed -5
# The kit's delay cells give hold repair about two and a half buffers' delay at the fast corner in
# one cell
set hold_cell_stages {cts route eco}
# No repair against crosstalk. It buffered most nets into and over the banks, about 15,000 of
# them, and no limit of the specification asks for it.
set noise_repair 0

# Routing: a quarter of each layer's tracks held back in global routing
set global_route_adjustment 0.25

# ECO on extracted parasitics: rounds of repair, each routed and extracted again. Hold cells go
# only to the ends below the margin, which is the worst spread between this stage's extraction and
# sign-off's, and 2 ps more (run 063). Sign-off reads the element and fill inputs up to 17 ps worse,
# 10 ps more than other ends, partly because it picks the register that their budgets count from
# for each corner alone, so this stage times them 10 ps earlier.
set eco_rounds 3
set hold_margin_extracted 9
set eco_hold_padding 0
set eco_hold_exceptions {
  set_input_delay {*}[at_mean_arrival core_clk] -min -10 \
    [get_ports {element_valid element_index[*] element_mask[*] element_tag[*] fill_valid fill_data[*]}]
}
