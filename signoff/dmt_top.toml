include = ["signoff/dmt_top.limits.toml", "signoff/dmt_top.bumps.toml"]
design = "designs/dmt_top.json"

# Build folders of the top and of the lane whose views it uses; a trial build in a folder of its
# own is judged with -D top=FOLDER -D lane=FOLDER.
[vars]
top = "build/dmt_top"
lane = "build/dmt_lane"

[files]
synth = "build/dmt_top/synth/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# hresetn is released on an hclk edge as AHB requires, and it clears the AHB unit's address-phase flag
# directly, so it takes the AHB-Lite budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

# scan_out in functional mode carries the last flop of a chain, which nothing outside captures. It gets
# 10% of the core period outside and keeps its hold check; its setup check is false in that mode, since
# Interface (section "Top-level ports") times scan_out by the shift clocks only.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[mode]]
name = "func"
sdc = ["constraints/dmt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_top.shift.sdc"]

# the hardened lane, placed eight times
[[macro]]
name = "dmt_lane"
lef = "$lane/dmt_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/dmt_lane_slow.lib", typical = "$lane/dmt_lane_typical.lib", fast = "$lane/dmt_lane_fast.lib" }

# kit macros inside the lane, simulated by our own models because the kit's have other ports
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
reason = "the top's flops become scan flops and are stitched into its two chains after placement"

# resets
# host_running samples the pin itself to gate m_axis_tvalid from the second edge of a reset. It can
# go metastable only at an edge where rst_n changes: at assertion either value is allowed for that
# edge, and at release the distributor's own reset still holds its valid low for three edges.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["host_running"]
modes = ["func"]
reason = "outside pin sampled by one flop that gates m_axis_tvalid; a metastable value lasts only while the gated valid is either free or held low by the distributor's reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, taken by the two-flop core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer's second stage takes scan data through its mux, and the raw reset still reaches only the first stage"

# hresetn clears the AHB unit's address-phase flag without the fabric reset synchronizer, so that a
# transfer in the first hclk cycle after release is captured. AHB releases HRESETn on an hclk edge,
# and the port is timed against hclk with the AHB-Lite budget, so the flag sees a synchronous reset.
[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "released on an hclk edge as AHB requires and timed against hclk; clears the address-phase flag directly so that a transfer in the first cycle after release is captured"

# fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_fabric.request", "u_ahb_regs.solver_enable"]
reason = "request toggle of the configuration handshake and the solver enable level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_fabric.request_lane", "u_cdc.u_fabric.request_write", "u_cdc.u_fabric.request_addr", "u_cdc.u_fabric.request_wdata"]
reason = "held while the request is high and taken in the core only after the synchronized request"

# core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_core.answer", "u_cdc.u_core.core_ready", "u_tap_solver.busy", "g_lane[*].u_lane.lane_irq"]
reason = "answer of the handshake, core-ready, solver busy and the lane interrupt levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_core.answer_rdata", "u_tap_solver.lane"]
reason = "read data held while the answer is high, and the solver's lane held while busy is high, each taken after its synchronized qualifier"

# The bumps feed the M9 mesh at 25.6 um, VDD and VSS alternating, which keeps the top's static
# drop within its 1.75% share at the lanes' estimated power, as the plan derives. Their feed points
# are in signoff/dmt_top.bumps.toml, written by make top-bumps from the grid.
[power]
mode = "func"
workload = "test=workload"

# structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "an AHB-Lite slave with no burst, protection or locked behaviour of its own reads none of these signals"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave starts a transfer on NONSEQ or SEQ and ignores IDLE and BUSY, which htrans[1] alone tells apart, so synthesis removes htrans[0] (rtl/top_ahb_regs.sv, address_phase)"

# Committed views (views/README.rst): each equals the one just built
[[rebuilt]]
committed = "views/dmt_top/dmt_top.lef"
built = "$top/dmt_top.lef"

[[rebuilt]]
committed = "views/dmt_top/dmt_top_*.lib"
built = "$top/dmt_top_*.lib"

[[rebuilt]]
committed = "views/dmt_lane/dmt_lane.lef"
built = "$lane/dmt_lane.lef"

[[rebuilt]]
committed = "views/dmt_lane/dmt_lane_*.lib"
built = "$lane/dmt_lane_*.lib"

[[rebuilt]]
committed = "views/dmt_lane/dmt_lane_*_clock.txt"
built = "$lane/dmt_lane_*_clock.txt"
