include = "signoff/cache_bank.limits.toml"
design = "designs/cache_bank.json"

[files]
synth = "build/cache_bank/1_synth.v"
def = "build/cache_bank/final.def"
gds = "build/cache_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cache_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cache_bank_shift.sdc"]

# Port budgets of the partition, set by the top's floorplan: inputs come from the top's flops across
# the spine, outputs pass the top's crossbar and release logic
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The top's sensor, which the testbench brings along with the top. It has no instance here, but
# every macro named needs its views.
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Release 1.1 size target of the partition: cells as placed, hold and repair buffers included
[[goal]]
figure = "placed_cells"
max = 21000
