# Lane scan insertion, placement and placed timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage $::env(RESULTS)/2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops
swap_scan_flops scan_en

# Global placement
# The target density stands ten points above the uniform spread, which leaves the placer room
# to pull critical paths together while the repair after it still finds space.
set uniform [gpl::get_global_placement_uniform_density]
global_placement -timing_driven -density [expr {min(0.90, $uniform + 0.10)}]
save_stage 3_1_global_place

# Scan chains
# Four chains on clk, stitched by location now that the flops have their places.
lassign [free_scan_ports] scan_inputs scan_outputs
stitch_scan_chains clk $scan_inputs $scan_outputs

# Electrical repair
# Case analysis holds scan_en at 0, which hides its net from repair_design, so the net is freed
# here and gets its buffer tree for the shift mode.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
# The legalizer takes a partial blockage for a full one and fails in the channels, so the
# channel blockages, which have done their work in global placement, are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring

# Setup repair
# Paths are repaired here on placement wires with ideal clocks, so that the clock tree stage
# starts near timing and its own repair is short. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
detailed_placement
check_placement -verbose

# Placed timing
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
write_stage_figures 3_place

save_stage 3_place
