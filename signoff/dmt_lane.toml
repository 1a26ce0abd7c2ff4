include = "signoff/dmt_lane.limits.toml"
design = "designs/dmt_lane.json"

[files]
synth = "build/dmt_lane/synth/1_2_yosys.v"
odb = "build/dmt_lane/6_final.odb"
gds = "build/dmt_lane/6_final.gds"

# Port budgets of the lane, derived from the top's in the specification. Converters get the top's 650 ps
# plus 120 ps for its buffered wire, and signals between top and lane registers leave the top 600 ps.
[[timing.port]]
name = ["adc_data", "adc_valid", "dac_data", "dac_valid"]
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["rst_n", "tx_*", "rx_*", "cfg_*", "tap_*", "lane_irq", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# the top's 3.0 ns shift budget plus 1.0 ns for its channel wire
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/dmt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_lane.shift.sdc"]

# kit macros, simulated by our own models because the kit's have other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into the four chains after placement"

[power]
mode = "func"
workload = "test=workload"

# structure
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are whole words, so the two byte-address bits are not decoded"
