# Lane detailed route and fill
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/5_1_grt.odb
set reports $::env(RESULTS)/reports

# The router takes its layers from set_routing_layers; its own layer flags are refused (DRT-0509).
set_routing_layers -signal M2-M5 -clock M4-M5

# Detailed route
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas
# A repair reroutes the nets that it touched, so the check runs again after it.
if {[check_antennas -report_file $reports/5_2_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/5_2_route_antennas.rpt
}
write_router_figures $reports/5_2_route_drc.rpt 5_2_route

save_stage 5_2_route
