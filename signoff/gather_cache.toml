include = "signoff/gather_cache.limits.toml"
design = "designs/gather_cache.json"

# The register clock is divided from the core clock, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/gather_cache/1_synth.v"
def = "build/gather_cache/final.def"
gds = "build/gather_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gather_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_cache_shift.sdc"]

# Test ports. In functional operation the chains carry nothing and nothing
# samples the scan outputs; in shift the tester changes every input 2 ns after
# the clock and samples every output 2 ns before the next.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Feed points at the assumed bumps, 50 um apart from the die's corner, VDD and VSS in a
# checkerboard: three points on the strap of the bump's net under each 16 um pad. The
# grid script gives the site nearest the die centre to VDD_SENSOR. The points hold for
# the outline of 562.68 x 281.34 um.
[power]
sources.VDD = [["M9", 21.0, 19.0], ["M9", 21.0, 25.0], ["M9", 21.0, 31.0], ["M9", 21.0, 119.0], ["M9", 21.0, 125.0], ["M9", 21.0, 131.0], ["M9", 21.0, 219.0], ["M9", 21.0, 225.0], ["M9", 21.0, 231.0], ["M9", 71.0, 69.0], ["M9", 71.0, 75.0], ["M9", 71.0, 81.0], ["M9", 71.0, 169.0], ["M9", 71.0, 175.0], ["M9", 71.0, 181.0], ["M9", 71.0, 269.0], ["M9", 71.0, 275.0], ["M9", 71.0, 281.0], ["M9", 121.0, 19.0], ["M9", 121.0, 25.0], ["M9", 121.0, 31.0], ["M9", 121.0, 119.0], ["M9", 121.0, 125.0], ["M9", 121.0, 131.0], ["M9", 121.0, 219.0], ["M9", 121.0, 225.0], ["M9", 121.0, 231.0], ["M9", 171.0, 69.0], ["M9", 171.0, 75.0], ["M9", 171.0, 81.0], ["M9", 171.0, 169.0], ["M9", 171.0, 175.0], ["M9", 171.0, 181.0], ["M9", 171.0, 269.0], ["M9", 171.0, 275.0], ["M9", 171.0, 281.0], ["M9", 221.0, 19.0], ["M9", 221.0, 25.0], ["M9", 221.0, 31.0], ["M9", 221.0, 119.0], ["M9", 221.0, 125.0], ["M9", 221.0, 131.0], ["M9", 221.0, 219.0], ["M9", 221.0, 225.0], ["M9", 221.0, 231.0], ["M9", 271.0, 69.0], ["M9", 271.0, 75.0], ["M9", 271.0, 81.0], ["M9", 271.0, 169.0], ["M9", 271.0, 175.0], ["M9", 271.0, 181.0], ["M9", 271.0, 269.0], ["M9", 271.0, 275.0], ["M9", 271.0, 281.0], ["M9", 321.0, 19.0], ["M9", 321.0, 25.0], ["M9", 321.0, 31.0], ["M9", 321.0, 119.0], ["M9", 321.0, 125.0], ["M9", 321.0, 131.0], ["M9", 321.0, 219.0], ["M9", 321.0, 225.0], ["M9", 321.0, 231.0], ["M9", 371.0, 69.0], ["M9", 371.0, 75.0], ["M9", 371.0, 81.0], ["M9", 371.0, 169.0], ["M9", 371.0, 175.0], ["M9", 371.0, 181.0], ["M9", 371.0, 269.0], ["M9", 371.0, 275.0], ["M9", 371.0, 281.0], ["M9", 421.0, 19.0], ["M9", 421.0, 25.0], ["M9", 421.0, 31.0], ["M9", 421.0, 119.0], ["M9", 421.0, 125.0], ["M9", 421.0, 131.0], ["M9", 421.0, 219.0], ["M9", 421.0, 225.0], ["M9", 421.0, 231.0], ["M9", 471.0, 69.0], ["M9", 471.0, 75.0], ["M9", 471.0, 81.0], ["M9", 471.0, 169.0], ["M9", 471.0, 175.0], ["M9", 471.0, 181.0], ["M9", 471.0, 269.0], ["M9", 471.0, 275.0], ["M9", 471.0, 281.0], ["M9", 521.0, 19.0], ["M9", 521.0, 25.0], ["M9", 521.0, 31.0], ["M9", 521.0, 119.0], ["M9", 521.0, 125.0], ["M9", 521.0, 131.0], ["M9", 521.0, 219.0], ["M9", 521.0, 225.0], ["M9", 521.0, 231.0]]
sources.VSS = [["M9", 29.0, 69.0], ["M9", 29.0, 75.0], ["M9", 29.0, 81.0], ["M9", 29.0, 169.0], ["M9", 29.0, 175.0], ["M9", 29.0, 181.0], ["M9", 29.0, 269.0], ["M9", 29.0, 275.0], ["M9", 29.0, 281.0], ["M9", 79.0, 19.0], ["M9", 79.0, 25.0], ["M9", 79.0, 31.0], ["M9", 79.0, 119.0], ["M9", 79.0, 125.0], ["M9", 79.0, 131.0], ["M9", 79.0, 219.0], ["M9", 79.0, 225.0], ["M9", 79.0, 231.0], ["M9", 129.0, 69.0], ["M9", 129.0, 75.0], ["M9", 129.0, 81.0], ["M9", 129.0, 169.0], ["M9", 129.0, 175.0], ["M9", 129.0, 181.0], ["M9", 129.0, 269.0], ["M9", 129.0, 275.0], ["M9", 129.0, 281.0], ["M9", 179.0, 19.0], ["M9", 179.0, 25.0], ["M9", 179.0, 31.0], ["M9", 179.0, 119.0], ["M9", 179.0, 125.0], ["M9", 179.0, 131.0], ["M9", 179.0, 219.0], ["M9", 179.0, 225.0], ["M9", 179.0, 231.0], ["M9", 229.0, 69.0], ["M9", 229.0, 75.0], ["M9", 229.0, 81.0], ["M9", 229.0, 169.0], ["M9", 229.0, 175.0], ["M9", 229.0, 181.0], ["M9", 229.0, 269.0], ["M9", 229.0, 275.0], ["M9", 229.0, 281.0], ["M9", 279.0, 19.0], ["M9", 279.0, 25.0], ["M9", 279.0, 31.0], ["M9", 279.0, 219.0], ["M9", 279.0, 225.0], ["M9", 279.0, 231.0], ["M9", 329.0, 69.0], ["M9", 329.0, 75.0], ["M9", 329.0, 81.0], ["M9", 329.0, 169.0], ["M9", 329.0, 175.0], ["M9", 329.0, 181.0], ["M9", 329.0, 269.0], ["M9", 329.0, 275.0], ["M9", 329.0, 281.0], ["M9", 379.0, 19.0], ["M9", 379.0, 25.0], ["M9", 379.0, 31.0], ["M9", 379.0, 119.0], ["M9", 379.0, 125.0], ["M9", 379.0, 131.0], ["M9", 379.0, 219.0], ["M9", 379.0, 225.0], ["M9", 379.0, 231.0], ["M9", 429.0, 69.0], ["M9", 429.0, 75.0], ["M9", 429.0, 81.0], ["M9", 429.0, 169.0], ["M9", 429.0, 175.0], ["M9", 429.0, 181.0], ["M9", 429.0, 269.0], ["M9", 429.0, 275.0], ["M9", 429.0, 281.0], ["M9", 479.0, 19.0], ["M9", 479.0, 25.0], ["M9", 479.0, 31.0], ["M9", 479.0, 119.0], ["M9", 479.0, 125.0], ["M9", 479.0, 131.0], ["M9", 479.0, 219.0], ["M9", 479.0, 225.0], ["M9", 479.0, 231.0], ["M9", 529.0, 69.0], ["M9", 529.0, 75.0], ["M9", 529.0, 81.0], ["M9", 529.0, 169.0], ["M9", 529.0, 175.0], ["M9", 529.0, 181.0], ["M9", 529.0, 269.0], ["M9", 529.0, 275.0], ["M9", 529.0, 281.0]]
sources.VDD_SENSOR = [["M9", 271.0, 119.0], ["M9", 271.0, 125.0], ["M9", 271.0, 131.0]]

# Hardened bank partition, from the bank's own flow
[[macro]]
name = "cache_bank"
lef = "build/cache_bank/views/cache_bank.lef"
gds = "build/cache_bank/final.gds"
lib = { slow = "build/cache_bank/views/cache_bank_slow.lib", typical = "build/cache_bank/views/cache_bank_typical.lib", fast = "build/cache_bank/views/cache_bank_fast.lib" }

# Thermal sensor, a black box with our own views
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor.sv"]

# SRAMs inside the banks
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.sensor_enable*"]
reason = "the sensor enable level, set in the register domain, enters the sensor domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.request*"]
reason = "handshake request of a sensor code, into the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.acknowledge*"]
reason = "handshake acknowledge, back into the sensor domain"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.code_hold*"]
reason = "the sensor code is held still from the request's rise until the acknowledge has come back, and is taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_reset.stage[1]"]
reason = "the sensor domain's reset release, seen in the register domain, which holds the AXI ready signals low until it arrives"

# In test mode the reset ports reach their domains directly, so the test
# modes come first with an entry of their own
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports reach their domains past the synchronizers, and the tester holds both resets still through shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each of their domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, each top chain from one chain of a bank"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "bits of write data and strobe that no register field holds, since the writable fields are bits 2 to 0 and bit 8"
