# Bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned 22,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 44000

[limits]
# The 2% static drop is shared between the levels: 0.5% inside the partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Functional: core clock at 800 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# Assumed SRAM power
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x28 = 0.6

# Outline at RTL freeze: the partition's rectangle at 54% starting utilization (108.81 x 101.52 um)
[[goal]]
figure = "die_area_um2"
max = 11050
