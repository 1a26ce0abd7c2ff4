# Top scan insertion, placement of the spine logic and placed timing
source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] .. lane scan.tcl]
source [file join [file dirname [info script]] converter.tcl]
load_stage $::env(RESULTS)/2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops
swap_scan_flops scan_en

# Converter clusters
# The 144 converter registers stand at the south ends of the two outer channels, beside their
# pins, so that a converter port sees only its pin-to-register wire. A gap of four sites after
# each register leaves room for the port buffers and hold cells. Each channel's reset register
# stands in its cluster.
set converter [concat [converter_reset_registers] [converter_registers]]
place_converter_clusters $converter 1.08 4

# Global placement
# The lanes are fixed, so the top's own cells settle in the spine and channels between them.
# Their uniform spread would be under 10% of the free area, so a fixed density of 0.60 keeps
# them gathered at the lane pins they serve instead of spread over the margins.
global_placement -timing_driven -density 0.60
foreach pair $converter {
  [lindex $pair 0] setPlacementStatus PLACED
}
save_stage 3_1_global_place

# Scan chains
# One chain for each clock, on the two scan port pairs that no lane uses.
lassign [free_scan_ports] scan_inputs scan_outputs
if {[llength $scan_inputs] != 2} {
  error "place: expected two free scan inputs, found $scan_inputs"
}
stitch_scan_chains clk [lrange $scan_inputs 0 0] [lrange $scan_outputs 0 0]
stitch_scan_chains hclk [lrange $scan_inputs 1 1] [lrange $scan_outputs 1 1]

# Electrical repair
# buffer_ports skips inputs under case analysis, and the resizer leaves their nets alone, so the
# functional SDC's hold on scan_en and scan_in would leave those ports driving long bare wires
# to the lanes and flops. The case is lifted for this step and the SDC read again after it.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
estimate_parasitics -placement
buffer_ports
# Wires over 100 um get repeaters (about 1,300 buffers in the trial of run top-route-g).
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 100
read_sdc $::env(SDC_FILE)

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
write_stage_figures 3_place

save_stage 3_place
