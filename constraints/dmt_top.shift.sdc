# dmt_top scan shift mode (ps, fF)

# shift clocks, both at 100 MHz and still asynchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# core ports, with the eight lanes' chains and the top's core chain on scan bits 0 to 32
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 33} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {adc_data[*] adc_valid[*] s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid
    m_axis_tready} $core_scan_in]]
set core_outputs [get_ports [concat {dac_data[*] dac_valid[*] s_axis_tready m_axis_tdata[*] m_axis_tid[*] m_axis_tlast
    m_axis_tvalid} $core_scan_out]]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# fabric ports, with the top's fabric chain on scan bit 33
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*]
    hready scan_in[33]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[33]}]
set_input_delay {*}$fabric_clock -max 3000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# core reset
# rst_n is asynchronous and reaches only its two-flop synchronizer, so it is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# Shift paths never cross, and the functional crossings keep the bounds of functional mode because they are the same wires.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The crossing has no hold relation because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Held read data and the acknowledge keep the functional bound of one fabric period.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to [get_clocks hclk]
# The crossing has no hold relation because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
