# Top global route, with timing repair on its parasitics
source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] converter.tcl]
set_thread_count $::env(TOP_THREADS)
set ::clock_tree_built 1
load_stage $::env(RESULTS)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(RESULTS)/reports

# Routing layers and capacity
# Top signals use M2 to M7 and cross the lanes on M6 and M7, the clock trunk and the nets between
# clock buffers M6 and M7. M8 and M9 carry the supply mesh only. The adjustments follow the congestion report of the first route.
source [file join [file dirname [info script]] grt_layers.tcl]

# Global route
# Without -allow_congestion the route stops on any overflow, so detailed routing never starts
# from a congested guide.
pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Timing repair on global-route parasitics
# The repairs are routed incrementally after the legalizer has made room for them. The hold
# margin is the plan's for this stage. The electrical repair runs with the scan case lifted, as
# after placement, and with margins because extracted slews on the long wires across the lanes
# came out up to 1.5 times this estimate.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin 40 -cap_margin 20
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. margins.tcl]
set hold_margin $stage_margin(dmt_top,grt,hold)
repair_timing -setup -setup_margin $stage_margin(dmt_top,grt,setup) -skip_last_gasp -verbose
# The long delay cells stay out of this repair, as in the lane. In trial top-route-o it put two
# HB4 cells (240 ps at SS) behind the stream distributor's grant register, whose output feeds the
# receive slices, and those missed setup by 57.5 ps at SS once extracted.
# The ports' paths may take them (repair_top_hold in flow/top/converter.tcl).
repair_top_hold $hold_margin 30

# Shift-mode hold
# The functional SDC holds scan_in at 0, so the paths from the scan inputs get no hold repair
# above, and a buffered scan input then missed hold in shift mode at sign-off. The shift SDC is
# read for one hold repair of the scan inputs alone, and the functional SDC again after it.
# Every other start point is left out of that repair, because with the shift period's setup
# slack it padded the converter inputs and cost them 100 ps of functional setup.
read_sdc [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
unset_case_analysis [get_ports {scan_in[*]}]
set other_inputs [get_ports -filter "direction == input && name !~ scan_in*" *]
set_false_path -hold -from [concat $other_inputs [all_registers]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
unset_path_exceptions -hold -from [concat $other_inputs [all_registers]]
read_sdc $::env(SDC_FILE)
puts "grt: [keep_converter_delay_cells] cells kept on the converter paths"
estimate_parasitics -global_routing

# Last electrical repair
# Setup repair removes buffers where that gains slack, and nothing after it repaired slew: in
# pass h it left a dac_data net of 243 um along the spine between two repeaters, whose far end
# came out at 417 ps against the 320 ps limit at sign-off (run make-signoff-h). The electrical
# repair therefore runs once more after the timing repairs, with the same margins.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin 40 -cap_margin 20
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
check_placement -verbose

# Antennas
# The kit has no antenna rules today, so this finds nothing unless a later kit adds them.
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_antennas.rpt
}

# Reports
estimate_parasitics -global_routing
report_clock_skew -setup > $reports/5_1_grt_skew.rpt
report_clock_skew -hold >> $reports/5_1_grt_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/5_1_grt_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/5_1_grt_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
write_stage_figures 5_1_grt
write_clock_figures 5_1_grt clk
write_lane_clock_figures 5_1_grt clk
write_converter_clock_figures 5_1_grt clk

save_stage 5_1_grt
