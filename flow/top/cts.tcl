# Top clock trees and the timing repair after them
source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] converter.tcl]
set_thread_count $::env(TOP_THREADS)
load_stage $::env(RESULTS)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# Clock wire estimate
# The top's clock routes on M6 and M7, the trunk with double spacing. Extracted, the trunk of run
# top-route-l gave 14.1 ohm and 0.124 fF a micron, where the shared set-up's M5 estimate (19.4 ohm,
# 0.169 fF) nearly doubles every wire's delay. Balanced on that estimate, the groups came out 40 ps
# ahead of the lanes once extracted.
set_wire_rc -clock -resistance 0.0141 -capacitance 0.124
set reports $::env(RESULTS)/reports

# Scan enable and scan inputs
# The functional SDC holds scan_en and scan_in at 0, and the resizer leaves a net under case
# analysis alone, so the case is lifted for one electrical repair of the scan nets, and the SDC
# is read again after it. The margins cover extracted slews, which came out up to 1.5 times the
# placement estimate on the long buffered wires across the lanes.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin 40 -cap_margin 20
read_sdc $::env(SDC_FILE)

# Core clock trunk
# clk is distributed by design: a trunk from the north pin to the spine's centre, a balanced tree
# to the four column points and from each the clock pins of its two lanes. Every buffer of the
# trees and of their balance is LVT, as for every clock tree of the design.
set other_thresholds [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use $other_thresholds
lassign [build_clock_trunk clk $::env(CTS_ROOT_BUF)] columns column_nets half_nets trunk_nets

# Register groups
# The converter groups take the 144 converter registers, the two channel reset registers and the
# core reset stages that feed those (converter_reset_sources in flow/top/converter.tcl).
set reset_sources [converter_reset_sources]
puts "cts: reset stages in the converter groups: [lmap pair $reset_sources {[lindex $pair 0] getName}]"
set converter [lmap pair [concat [converter_reset_registers] $reset_sources [converter_registers]] \
  {[lindex $pair 0] getName}]
set group_buffer BUFx4_ASAP7_75t_L
lassign [hang_clock_groups clk $columns $column_nets $half_nets $converter $group_buffer] \
  tap_nets group_info membership

# Local trees
# The tree builder works only below the group taps and on hclk, which keeps its west pin and
# its own tree. Given no list of nets it would buffer the trunk again.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [concat $tap_nets hclk] -sink_clustering_enable -repair_clock_nets -apply_ndr none
# Registers that the builder left on branch nets go to the nearest leaf buffer of that branch
# (flow/top/clock_figures.tcl).
puts "cts: [move_branch_registers clknet_*] registers moved from branch nets to leaf buffers"

# Group balance
# Delay stages of 40 um each, and the size of each group's root buffer, bring every group's mean
# arrival at SS to the lanes' register arrival (clk pin plus the view's insertion).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set trim_buffers [lmap size {2 3 4 5 6f 8 10 12} {string cat BUFx $size _ASAP7_75t_L}]
set stages [balance_clock_groups clk $group_info $membership $group_buffer 40.0 $trim_buffers]
puts "cts: stages and root buffer by group: $stages"
puts "cts: [rule_group_nets clk] tap, root and stage nets take the trunk's double spacing"
unset_dont_use $other_thresholds
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement

# Port budgets from the tree
# The SDC is read again with the tree built and balanced, so that every port delay counts from
# the mean register arrival at each corner.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_cts_setup_before_repair.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_cts_hold_before_repair.rpt
write_stage_figures 4_cts_before_repair
write_lane_clock_figures 4_cts_before_repair clk
write_converter_clock_figures 4_cts_before_repair clk

# Timing repair
# Setup first, then hold at both corners. The hold margin is the plan's for this stage, and it
# covers the 4 to 6 ps by which flat timing of the top and lanes reads hold worse than the views.
source [file join [file dirname [info script]] .. margins.tcl]
set hold_margin $stage_margin(dmt_top,cts,hold)
repair_timing -setup -setup_margin $stage_margin(dmt_top,cts,setup) -skip_last_gasp -verbose
# The long delay cells stay out of this repair, as in the lane. In trial top-route-o it put two
# HB4 cells (240 ps at SS) behind the stream distributor's grant register, whose output feeds the
# receive slices, and those missed setup by 57.5 ps at SS once extracted.
# The ports' paths may take them (repair_top_hold in flow/top/converter.tcl).
repair_top_hold $hold_margin 30
puts "cts: [keep_converter_delay_cells] cells kept on the converter paths"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/4_cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/4_cts_hold_slow.rpt
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells -filter "ref_name == dmt_lane" *]] \
  -group_path_count 10 > $reports/4_cts_lanes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_stage_figures 4_cts
write_clock_figures 4_cts clk
write_clock_figures 4_cts hclk
write_lane_clock_figures 4_cts clk
write_converter_clock_figures 4_cts clk

save_stage 4_cts
