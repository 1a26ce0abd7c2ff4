# dmt_lane scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's register files and RAM have a typical view only, so they take 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# mode
# scan_en is 1 for the whole shift, which selects every flop's SI input and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
# A session that writes timing views sets ::writing_views, because write_timing_model counts the driver into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# every port
# The top's 3.0 ns shift budget plus 1.0 ns for its channel wire to the farthest lane.
set inputs [get_ports {rst_n adc_data[*] adc_valid tx_data[*] tx_last tx_valid rx_ready cfg_req cfg_write
    cfg_addr[*] cfg_wdata[*] tap_valid tap_write tap_addr[*] tap_wdata[*] scan_in[*]}]
set_input_delay {*}$shift_clock -max 4000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
# The tap bus comes from the tap solver's registers in shift as in functional mode: the same flops,
# clock tree and wire, so the minimum that flat timing of the top showed at FF (14.0 ps after each
# lane's mean register clock, less the 30 ps window between the levels, run lane-inputs-i) holds here
# too. With 0 here, its hold at FF missed by 13.4 ps in shift mode alone (run signoff-lane-k).
set_input_delay {*}$shift_clock -min 9 [get_ports {tap_valid tap_write tap_addr[*] tap_wdata[*]}]
set_output_delay {*}$shift_clock -max 4000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
