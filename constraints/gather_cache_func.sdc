# Top level, functional mode (ps, fF)

# Clocks. The register clock comes from the same divider as the core clock,
# with its rising edges on every other core edge, so the two are timed together.
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports s_axi_aclk]
create_clock -name sensor_clk -period 20000 [get_ports sensor_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test ports
# Functional operation keeps the reset synchronizers in place
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets scan_en_free and leaves the enable open, so that repair sees the shift
# paths too
if {![info exists ::scan_en_free]} {
  # Scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the banks have typical views only, so they get twice the
# derate where the banks are timed flat. Timed by their own views, they are absent.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]
proc port_budget {edge budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# Element input
port_budget $core_edge 560 [get_ports {element_valid element_index[*] element_mask[*] element_tag[*]}] \
  [get_ports element_ready]

# Fill
port_budget $core_edge 500 [get_ports {fill_valid fill_data[*]}] [get_ports fill_ready]

# Miss request
port_budget $core_edge 500 [get_ports miss_ready] [get_ports {miss_valid miss_index[*]}]

# Vertex output
port_budget $core_edge 625 [get_ports vertex_ready] \
  [get_ports {vertex_valid vertex_data[*] vertex_keep[*] vertex_tag[*] vertex_last}]

# Registers
port_budget $axi_edge 1000 \
  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}] \
  [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# Scan chains and their enable. Nothing samples the scan outputs in
# functional operation, so they get most of the cycle.
port_budget $core_edge 500 [get_ports {scan_in[*] scan_en}] {}
port_budget $core_edge 100 {} [get_ports {scan_out[*]}]

# Resets. Each port also gets its domain's edge, so that its paths count as
# clocked. The maximum delays below bound them.
port_budget $core_edge 0 [get_ports rst_n] {}
port_budget $axi_edge 1000 [get_ports s_axi_aresetn] {}
# The core reset is asserted asynchronously and taken in only by the core reset synchronizer, so
# it is bounded by one core clock period instead of a port budget
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# The core reset synchronizer covers hold
set_false_path -hold -from [get_ports rst_n]
# The register reset is asserted asynchronously and taken in only by the register and sensor reset
# synchronizers, so it is bounded by one register clock period
set_max_delay -ignore_clock_latency 2500 -from [get_ports s_axi_aresetn]
# The register and sensor reset synchronizers cover hold
set_false_path -hold -from [get_ports s_axi_aresetn]

# Sensor domain
# The sensor clock is asynchronous to the register clock. The request and the sensor reset's
# release cross through two-flop synchronizers, and the code is held still by the handshake until
# it has been taken, so these paths are bounded by one register clock period
set_max_delay -ignore_clock_latency 2500 -from [get_clocks sensor_clk] -to [get_clocks axi_clk]
# The enable and the acknowledge enter the sensor domain through two-flop synchronizers
set_max_delay -ignore_clock_latency 2500 -from [get_clocks axi_clk] -to [get_clocks sensor_clk]
# The layout flow (scan_en_free) keeps the hold checks across the sensor boundary, so that its
# repair also covers the shift mode, where one tester clock drives every clock port
if {![info exists ::scan_en_free]} {
  # Hold across the asynchronous boundary is covered by the synchronizers and the handshake
  set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks axi_clk]
  # Hold across the asynchronous boundary is covered by the synchronizers
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks sensor_clk]
}
