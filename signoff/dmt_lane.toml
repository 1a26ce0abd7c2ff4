include = "signoff/dmt_lane.limits.toml"
design = "designs/dmt_lane.json"

# The build folder is a variable so that a trial build is judged with -D lane=FOLDER.
[vars]
lane = "build/dmt_lane"

[files]
synth = "$lane/synth/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

# Port budgets of the lane, derived from the top's in the specification. Every functional port runs
# between a top flop and a lane flop (the converters through the top's registers at the die edge), and
# the top keeps 600 ps of the cycle.
[[timing.port]]
name = ["adc_data", "adc_valid", "dac_data", "dac_valid", "rst_n", "tx_*", "rx_*", "cfg_*", "tap_ready", "tap_rdata",
  "tap_pending", "lane_irq", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The tap bus inputs come from the tap solver's registers: flat timing of the top at FF put their
# earliest arrival 14.0 ps after each lane's mean register clock, from 39.5 ps or more of
# clock-to-output and wire, so their minimum is that path less the 30 ps window (run lane-inputs-i).
[[timing.port]]
name = ["tap_valid", "tap_write", "tap_addr", "tap_wdata"]
modes = ["func"]
input_ns = [0.009, 0.6]

# In shift mode the tap bus comes from the same solver registers over the same wire, so its minimum
# is the functional one.
[[timing.port]]
name = ["tap_valid", "tap_write", "tap_addr", "tap_wdata"]
modes = ["shift"]
input_ns = [0.009, 4.0]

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

# Registers of the RTL that synthesis removed
[[retimed]]
registers = [
  "u_banks.u_write.frame[3]",
  "u_banks.u_write.held_sample_entry[9]",
  "u_bin_unit.u_level.imag_stage1[78]",
  "u_bin_unit.u_level.imag_stage1[79]",
  "u_bin_unit.u_level.imag_stage1[80]",
  "u_bin_unit.u_level.imag_stage1[81]",
  "u_bin_unit.u_level.imag_stage2[0][0]",
  "u_bin_unit.u_level.imag_stage2[0][1]",
  "u_bin_unit.u_level.imag_stage2[0][2]",
  "u_bin_unit.u_level.imag_stage2[0][3]",
  "u_bin_unit.u_level.imag_stage2[0][4]",
  "u_bin_unit.u_level.imag_stage2[0][5]",
  "u_bin_unit.u_level.real_stage1[78]",
  "u_bin_unit.u_level.real_stage1[79]",
  "u_bin_unit.u_level.real_stage1[80]",
  "u_bin_unit.u_level.real_stage1[81]",
  "u_bin_unit.u_level.real_stage2[0][0]",
  "u_bin_unit.u_level.real_stage2[0][1]",
  "u_bin_unit.u_level.real_stage2[0][2]",
  "u_bin_unit.u_level.real_stage2[0][3]",
  "u_bin_unit.u_level.real_stage2[0][4]",
  "u_bin_unit.u_level.real_stage2[0][5]",
  "u_butterfly.g_equalize[0].u_equalizer.imag_stage1[99]",
  "u_butterfly.g_equalize[0].u_equalizer.real_stage1[99]",
  "u_butterfly.g_equalize[1].u_equalizer.imag_stage1[99]",
  "u_butterfly.g_equalize[1].u_equalizer.real_stage1[99]",
  "u_butterfly.g_gain[0].u_gain.imag_stage1[72]",
  "u_butterfly.g_gain[0].u_gain.imag_stage1[73]",
  "u_butterfly.g_gain[0].u_gain.imag_stage1[74]",
  "u_butterfly.g_gain[0].u_gain.real_stage1[72]",
  "u_butterfly.g_gain[0].u_gain.real_stage1[73]",
  "u_butterfly.g_gain[0].u_gain.real_stage1[74]",
  "u_butterfly.g_gain[1].u_gain.imag_stage1[72]",
  "u_butterfly.g_gain[1].u_gain.imag_stage1[73]",
  "u_butterfly.g_gain[1].u_gain.imag_stage1[74]",
  "u_butterfly.g_gain[1].u_gain.real_stage1[72]",
  "u_butterfly.g_gain[1].u_gain.real_stage1[73]",
  "u_butterfly.g_gain[1].u_gain.real_stage1[74]",
  "u_butterfly.g_gain[2].u_gain.imag_stage1[72]",
  "u_butterfly.g_gain[2].u_gain.imag_stage1[73]",
  "u_butterfly.g_gain[2].u_gain.imag_stage1[74]",
  "u_butterfly.g_gain[2].u_gain.real_stage1[72]",
  "u_butterfly.g_gain[2].u_gain.real_stage1[73]",
  "u_butterfly.g_gain[2].u_gain.real_stage1[74]",
  "u_butterfly.g_gain[3].u_gain.imag_stage1[72]",
  "u_butterfly.g_gain[3].u_gain.imag_stage1[73]",
  "u_butterfly.g_gain[3].u_gain.imag_stage1[74]",
  "u_butterfly.g_gain[3].u_gain.real_stage1[72]",
  "u_butterfly.g_gain[3].u_gain.real_stage1[73]",
  "u_butterfly.g_gain[3].u_gain.real_stage1[74]",
  "u_butterfly.g_multiplier[0].u_multiplier.imag_stage1[102]",
  "u_butterfly.g_multiplier[0].u_multiplier.real_stage1[102]",
  "u_butterfly.g_multiplier[1].u_multiplier.imag_stage1[102]",
  "u_butterfly.g_multiplier[1].u_multiplier.real_stage1[102]",
  "u_butterfly.g_multiplier[2].u_multiplier.imag_stage1[102]",
  "u_butterfly.g_multiplier[2].u_multiplier.real_stage1[102]",
]
reason = "Yosys removed these 56 register bits in synthesis, and the rtl check of run make-signoff-h found no partner for them in the final netlist; the sample path's frame bit 1 is a constant 1 (the receive side sets it) and is loaded into the two held frame registers, and the others are low bits of compressor rows in the level, gain, multiplier and equalizer pipelines. A combinational SAT check (diagnostic, not committed) found none of the compressor bits' inputs constant with the registers before them free, so their removal rests on what synthesis proved of the registers before them, which is not shown here. The 8 write_address bits that the check found different follow from the frame register; equiv against synthesis and gatesim on the final netlist pass."

# Committed views (views/README.rst): each equals the one just built
[[rebuilt]]
committed = "views/dmt_lane/dmt_lane.lef"
built = "$lane/dmt_lane.lef"

[[rebuilt]]
committed = "views/dmt_lane/dmt_lane_*.lib"
built = "$lane/dmt_lane_*.lib"

[[rebuilt]]
committed = "views/dmt_lane/dmt_lane_*_clock.txt"
built = "$lane/dmt_lane_*_clock.txt"
