# Top views for chip integration: abstract LEF, a timing model of one corner, and the final SDC
# Each corner is written in a session of its own (VIEW_CORNER slow, typical or fast), because
# with several loaded the fast model takes the slow clock-to-output.
source [file join [file dirname [info script]] .. lane common.tcl]
set corner $::env(VIEW_CORNER)

# The SDC leaves out its driving cells in a session that writes views, because the timing model
# would count the clock port's driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
load_stage $::env(RESULTS)/6_final.odb [list $corner]

# The kit has one extraction rule set, so the slow corner's SPEF serves every corner, and the SDC
# is read again on those wires so that the port budgets follow the built trees.
read_spef $::env(RESULTS)/6_final_slow.spef
read_sdc $::env(SDC_FILE)

write_timing_model -library_name dmt_top_$corner -cell_name dmt_top $::env(RESULTS)/dmt_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/dmt_top.lef

  # final SDC with the port drive of the committed constraints
  unset ::writing_views
  read_sdc $::env(SDC_FILE)
  write_sdc $::env(RESULTS)/6_final.sdc
}
