# Extraction of the routed lane for the post-route ECO, in a session that saves no database
source [file join [file dirname [info script]] common.tcl]
# EXTRACT_STAGE is the routed database: 5_2_route, or 5_3_eco for the second ECO round.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
load_stage $::env(RESULTS)/$stage.odb {slow}
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$stage.spef
