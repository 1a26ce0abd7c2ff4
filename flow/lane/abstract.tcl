# Lane views for the top: abstract LEF and a timing model of one corner
#   ABSTRACT_CORNER is slow, typical or fast. Each corner gets a session of its own, because with both
#   loaded the fast model takes the slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(ABSTRACT_CORNER)

# Ideal clock and inputs
# Before the tree the clock is one unbuffered net, whose wire and driving cell would put
# nanoseconds into every arc. The SDC is read here without its driving cells and the clock wire
# is taken as ideal, so the arcs are the registers' own and the top supplies the drivers.
# Figures at the top then leave out the lane's insertion delay until views of a built tree
# replace these.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
load_stage $::env(RESULTS)/3_place.odb [list $corner]
set_wire_rc -clock -resistance 0.0 -capacitance 0.0
estimate_parasitics -placement

write_timing_model -library_name dmt_lane_$corner -cell_name dmt_lane $::env(RESULTS)/dmt_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/dmt_lane.lef
}
