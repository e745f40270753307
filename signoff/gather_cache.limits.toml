# Top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own; the bar is twice that, since synthesis settings alone move the count by half
cells = 32000

[limits]
# The 2% static drop is shared between the levels: 1.5% from the bumps to the partitions' pins and the top's cells
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# Register clock, divided from the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.040]

# Every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Each interface's figure holds for its handshake in the other direction too
[[timing.port]]
name = "element_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "vertex_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Assumed sensor power
[power]
macro_mw.thermal_sensor = 0.4

# One 8-vertex element every 4 cycles with hits spread across banks (workload run, FIGURE cycles_per_element)
[[goal]]
figure = "bench_cycles_per_element"
max = 4.0

# Hit latency from element accepted to first record out (FIGURE hit_latency_cycles)
[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

# Outline at RTL freeze: the 2:1 rectangle that holds both bank rows, the spine and the port strip (562.68 x 281.34 um)
[[goal]]
figure = "die_area_um2"
max = 158310
