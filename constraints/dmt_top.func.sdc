# dmt_top functional mode (ps, fF)

# core and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_en is 0 in functional mode, which selects every flop's D input and opens the clock gates by enable only
set_case_analysis 0 [get_ports scan_en]
# scan_in is held at 0 here because it reaches only SI pins that scan_en = 0 deselects, and the shift mode times it
set_case_analysis 0 [get_ports {scan_in[*]}]

# port drive and load
# A session that writes timing views sets ::writing_views, because write_timing_model counts the driver into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# converters, registered at the die edge
set converter_inputs [get_ports {adc_data[*] adc_valid[*]}]
set converter_outputs [get_ports {dac_data[*] dac_valid[*]}]
set_input_delay {*}$core_clock -max 650 $converter_inputs
set_input_delay {*}$core_clock -min 0 $converter_inputs
set_output_delay {*}$core_clock -max 650 $converter_outputs
set_output_delay {*}$core_clock -min 0 $converter_outputs

# host streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 450 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AHB-Lite and interrupt
# hresetn is released on an hclk edge as AHB requires, and it clears the address-phase flag directly, so it is timed here.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*]
    hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$fabric_clock -max 2000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 2000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# core reset
# rst_n is asynchronous and reaches only its two-flop synchronizer, so it is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# Held request data and the request toggle settle within one core period, ahead of the two synchronizer flops that qualify them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The crossing has no hold relation because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Held read data and the acknowledge settle within one fabric period, ahead of the two synchronizer flops that qualify them.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to [get_clocks hclk]
# The crossing has no hold relation because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan
# In functional mode scan_out carries the last flop of a chain, which nothing outside captures: the
# Interface (section "Top-level ports") times scan_out by the shift clocks only. Bits 0 to 32 end the
# lanes' chains and the top's core chain, bit 33 the top's fabric chain. Each keeps an output delay of 10% of
# its clock's period and its hold check, and its setup check is false, because a lane's chain ends at the
# lane's pin edge and reaches the die's west scan pins across up to three lanes' width of spine (setup
# -116.6 ps at SS from lane 7 in run signoff-top-l2). The shift mode times every chain to its pin.
set core_scan_out {}
for {set bit 0} {$bit < 33} {incr bit} {
    lappend core_scan_out "scan_out\[$bit\]"
}
set_output_delay {*}$core_clock -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric_clock -max 100 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[33]}]
# setup of scan_out in functional mode: not sampled outside (see above)
set_false_path -setup -to [get_ports {scan_out[*]}]
