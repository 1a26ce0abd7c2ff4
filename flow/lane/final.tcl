# Lane extraction, signed-off timing view and hand-off netlist, DEF and SDC
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/6_final.odb {slow typical fast}
set reports $::env(RESULTS)/reports

# Layout files
# The DEF is written before extraction, which drops the router's patches from the database.
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Extraction
# The kit has one rule set, so the three corners share one extraction and differ by Liberty.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
  write_spef $::env(RESULTS)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS)/6_final_$corner.spef
}

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS)/6_final.sdc

# Reports
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/6_final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/6_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
write_stage_figures 6_final
write_clock_figures 6_final clk
