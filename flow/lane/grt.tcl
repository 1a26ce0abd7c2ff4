# Lane global route, with timing repair on its parasitics
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(RESULTS)/reports

# Routing layers and capacity
# Lane signals stay on M2 to M5 and the clock on M4 and M5. With the platform's flat 0.25 the
# placed lane routed without overflow but loaded M2 to 45% and M3 to 38%, against 24% on M4
# and 6% on M5, which leaves the detailed router its hardest work at the pins. Less room on M2
# and M3 moves a fifth of the M2 wire up (M4 to 33%, M5 to 14%) for 4% more wire, still
# without overflow.
source [file join [file dirname [info script]] grt_layers.tcl]

# Scan enable tree
# Case analysis holds scan_en at 0, which hides its net from repair_design, so the net is freed
# here and gets its buffer tree for the shift mode. This runs on placement wires, because after
# global routing every repeater of a 14,620-pin net reroutes the net, which took over an hour.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Global route
# Without -allow_congestion the route stops on any overflow, so detailed routing never starts
# from a congested guide.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Port budgets from the tree
# The SDC is read a second time once wires are known, so that every port delay counts from
# the mean register arrival at each corner. The first reading had ideal clocks.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Electrical repair
# The repairs are routed incrementally after the legalizer has made room for them.
# The slew margin covers extraction: in pass i, 73 pins passed here and reached up to 378 ps
# against the 320 ps limit after routing, most of them on 100 um wires from a bank's read
# registers to the inverters beside the crossbars, and on the transmit buffer's 106-pin select.
# This repair judges placement wires, and its nets are rerouted once at the end of the
# incremental section. On global-route wires the router rerouted each repaired net inside its
# own box as the repair went, and in run lane-route-w it stopped on the first one (GRT-0183,
# heap underflow during 3D maze routing, a bank read register's net beside the pin channels),
# also with the incremental route started first. grt_final.tcl repairs again on the guides.
global_route -start_incremental
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

# Timing repair on global-route parasitics
# Setup repair is bounded more tightly than after the tree, since each move reroutes its nets,
# and hold keeps the tree stage's margin.
estimate_parasitics -global_routing
# The router follows every net that the repairs below create or remove only in incremental mode.
# Started after them, it kept the nets that the hold step had removed and crashed in
# detailed_placement (GRouteDbCbk::instItermsDirty).
global_route -start_incremental

source [file join [file dirname [info script]] .. margins.tcl]
set hold_margin $stage_margin(dmt_lane,grt,hold)
set setup_margin $stage_margin(dmt_lane,grt,setup)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 20 -max_iterations 100 -verbose
# The long delay cells stay out of this repair. It put an HB4 on the trunk of a tx_data input,
# where its weak output drove 24 loads at 145 ps slew, 160 ps at SS for about 40 ps at FF, and
# that word missed setup by 22 ps after the tree.
set long_delay_cells [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_dont_use $long_delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_use $long_delay_cells

# The shared-path hold step runs at the tree stage only. Here, inside the incremental route, the
# session of the clean build stopped without a message once it had begun.
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
check_placement -verbose

# Antennas
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_antennas.rpt
}

# The last repairs and the reports run in a session of their own (flow/lane/grt_final.tcl).
# Sourced here, its first estimate_parasitics stopped the session with EST-0104 (inconsistent
# parasitics state) after the incremental routes above, in the rebuild of run lane-route-f.
save_stage 5_1_1_grt
