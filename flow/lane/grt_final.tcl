# Lane global route, last repairs on the final guides, reports and database
# A session of its own on the database that grt.tcl saves, with its guides. Sourced at the end of
# grt.tcl, the first estimate_parasitics below stopped that session with EST-0104 (inconsistent
# parasitics state) in run lane-route-f; run lane-route-e had already run this part on its own.
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/5_1_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)
# Port budgets from the tree, as in grt.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] grt_layers.tcl]

# Last electrical and setup repair
# The incremental route after the hold repairs reroutes every net whose cells moved, and it can
# take a long detour. In run lane-route-e one 29-pin multiplier net was routed with 52 fF of wire
# for a 34 x 20 um box, with slews of 966 ps and setup at -272 ps, after the setup repair had
# reached -7 ps. Both repairs therefore run once more on the final guides.
# The electrical repair judges placement wires, because on the guides the router stops on a
# repaired net beside the banks' pin channels (GRT-0183, see grt.tcl), and its nets are routed
# before the setup repair reads the guides. The ECO rounds repair the slews that extraction
# then finds.
global_route -start_incremental
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] .. margins.tcl]
repair_timing -setup -setup_margin $stage_margin(dmt_lane,grt,setup) -skip_last_gasp -repair_tns 0 -max_iterations 50 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(RESULTS)/reports/5_1_grt_congestion_final.rpt
check_placement -verbose

# Full route on the repaired placement
# The incremental route above reroutes only the nets of moved cells, and in run lane-route-y it
# ended with overflow that it could not clear (GRT-0116) after 896 threshold swaps and 8 um of
# legalizer moves. Routing every net again cleared it (0 overflow, under 5 minutes on 8 threads),
# and this route stops on any overflow that remains.
global_route -congestion_report_file $::env(RESULTS)/reports/5_1_grt_congestion_full.rpt

# Setup repair on the full route
# The full route makes detours of its own that the repair above did not see: in run lane-route-y
# it routed the multipliers' operand nets with up to 4.5 times their span, and setup fell from
# -4.6 to -102.6 ps at SS. The repair runs once more on its guides, and the nets that it changes
# are rerouted incrementally; overflow that remains is left to the detailed router.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $stage_margin(dmt_lane,grt,setup) -skip_last_gasp -repair_tns 0 -max_iterations 50 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(RESULTS)/reports/5_1_grt_congestion_after_full.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_clock_skew -setup > $::env(RESULTS)/reports/5_1_grt_skew.rpt
report_clock_skew -hold >> $::env(RESULTS)/reports/5_1_grt_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $::env(RESULTS)/reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $::env(RESULTS)/reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS)/reports/5_1_grt_electrical.rpt
write_stage_figures 5_1_grt
write_clock_figures 5_1_grt clk

save_stage 5_1_grt
