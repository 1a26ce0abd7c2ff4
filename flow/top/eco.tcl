# Top post-route ECO on extracted parasitics, with only the changed nets routed again
#   A round reads ECO_SOURCE.odb with its extracted ECO_SPEF and writes ECO_NAME.odb and
#   ECO_NAME.spef: round 1 from the routed top (5_route, 5_2_route.spef, 5_3_eco), round 2 from
#   round 1 (5_3_eco, 5_3_eco.spef, 5_4_eco) with its own setup margin (ECO_SETUP_MARGIN).
source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] converter.tcl]
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set ::eco_name [eco_setting ECO_NAME 5_3_eco]
set eco_source [eco_setting ECO_SOURCE 5_route]
set eco_spef [eco_setting ECO_SPEF 5_2_route.spef]
set_thread_count $::env(TOP_THREADS)
set ::clock_tree_built 1
load_stage $::env(RESULTS)/$eco_source.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set started [clock seconds]
file delete -force $reports/${::eco_name}_timing.txt

proc failing_endpoints {path_delay corner margin} {
  return [llength [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

# Setup at SS, hold at FF and SS and the electrical checks, printed and kept for the run record
proc write_eco_figures {label} {
  set figures [list \
    setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]] \
    setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]] \
    setup_failing_slow [failing_endpoints max slow 0] \
    hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]] \
    hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]] \
    hold_failing_fast [failing_endpoints min fast 0] \
    hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]] \
    slew_pins [sta::max_slew_violation_count] \
    capacitance_pins [sta::max_capacitance_violation_count] \
    minutes [expr {([clock seconds] - $::started) / 60}]]
  set file [open $::env(RESULTS)/reports/${::eco_name}_timing.txt a]
  foreach {key value} $figures {
    puts $file "${label}_$key $value"
    puts "eco: $label $key $value"
  }
  close $file
  report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS)/reports/${::eco_name}_electrical_$label.rpt
}

# Pins of a net by name, to find the nets whose connections the repairs change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Extracted parasitics
# The SPEF is written in a session of its own from 5_2_route.odb, which has the same wires without
# fill, because extraction drops the router's patches from the database that it runs on. The kit
# has one rule set, so both corners read the same file. A net that the repairs change is estimated
# from placement from then on, and every other net keeps its extracted parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/$eco_spef
}
est::set_parasitics_src placement

# The SDC is read again on the extracted clock tree. Its port budgets count from the mean register
# arrival, which load_stage computes before any parasitics are loaded. On pass i's top that read
# -98.0 ps setup at SS and -5.8 ps hold at FF, and read again here -74.3 and -26.0 ps, within 1 ps of
# sign-off (-73.8 and -27.0 ps).
read_sdc $::env(SDC_FILE)

# Every driver with a load must be in the SPEF. Drivers without one (unused AHB inputs, the tree's
# dummy loads) are left out of it by extraction.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    # The database keeps the escape of a divider in a name (clkbuf_0_u_tap_solver\/datapath_clk).
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: unannotated driver $name is not found in the database"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated [$net getName]
  }
}
if {[llength $unannotated]} {
  error "eco: [llength $unannotated] nets with loads are not in the SPEF, among them [lrange $unannotated 0 4]"
}
write_eco_figures before

# Design before the repairs
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# Incremental global route
# Fill comes out first, so that the legalizer has room. The router follows every net that the
# repairs create or change from here to -end_incremental, and keeps the other nets' guides.
remove_fillers
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

# Slew and capacitance
# The scan case is lifted for this repair and the SDC read again after it, as in global route.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)

# Setup and hold
# On pass i's top 201 endpoints were already under 20 ps of hold at FF. The hold margin also covers the placement estimate of a changed net, which on the
# lane's ECO came out 8 ps optimistic at FF against extraction. Buffer removal stays off, because
# it would take out the hold cells of global route.
# The setup margin covers the placement estimate of the nets that the repairs change: on trial
# top-route-q the repairs left +10.1 ps at SS by that estimate, and -12.1 ps once routed and
# extracted (the tap bus from u_tap_solver/low_tap[27] across the spine into lanes 4 and 0).
# Round 2 repairs what round 1 left on its extracted wires, and changes few nets, so its margin
# covers only those (ECO_SETUP_MARGIN, flow/top/stages.mk). In run top-route-u round 1's 614
# changed nets left its estimate 32.4 ps above extraction on one tap bus path into lane 0.
source [file join [file dirname [info script]] .. margins.tcl]
set setup_margin [eco_setting ECO_SETUP_MARGIN $stage_margin(dmt_top,route,setup)]
set hold_margin $stage_margin(dmt_top,route,hold)
puts "eco: $::eco_name from $eco_source, setup margin $setup_margin ps, hold margin $hold_margin ps"
# The adc inputs' hold cells first (trim_converter_hold in flow/top/converter.tcl), with a hold
# margin of 15 ps: their nets keep their extracted wires.
puts "eco: [trim_converter_hold $setup_margin 15] converter hold cells made shorter"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
# The kept converter cells are released for the hold repair, which otherwise finds no load to
# buffer on an adc port (RSZ-3009, flow/top/converter.tcl), and kept again after it.
puts "eco: [release_converter_delay_cells] kept cells released for the hold repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5 -verbose
puts "eco: [keep_converter_delay_cells] cells kept on the converter paths"
write_eco_figures repaired

# Legalization
# Cells that kept their master are locked, so that only new and resized cells move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    incr added
  } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed or one of its cells is new, resized or moved. Its
# wires go before the incremental global route writes its new guides.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] || [dict get $original $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $added cells added, $resized resized, [dict size $changed_cells] new, resized or moved,\
  [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${::eco_name}_congestion.rpt

# Detailed route
# The router routes the nets without wires and keeps the others in place. On the lane's ECO with
# wires kept, pin access found no access point on the SE pin of a scan flop whose net was not
# touched (DRT-1231), and the router stopped. That pin's net is then added to a list and the stage
# stops; make runs it again in a new session (flow/top/stages.mk), which removes the wires of every
# listed net before its first route. A second detailed_route in the session that stopped was seen
# on the lane to start with the stopped route's markers, which no iteration then removed
# (runs/lane_route_w.rst). The error reaches the script with its code only, so the router's output
# is captured for the pin's name.
set no_access_list $reports/${::eco_name}_no_access.txt
if {[file exists $no_access_list]} {
  set stream [open $no_access_list]
  set listed [split [string trim [read $stream]] \n]
  close $stream
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $no_access_list is not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $listed] nets listed for pins without access lose their wires ([join $listed {, }])"
}
proc route_changed_nets {drc_report no_access_list} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  # The router prints the name as the database holds it, escapes included, as in the lane.
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: the router stopped on $pin, whose instance is not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "eco: the router stopped on $pin, which has no net"
  }
  if {[file exists $no_access_list]} {
    set stream [open $no_access_list]
    set listed [split [string trim [read $stream]] \n]
    close $stream
    if {[$net getName] in $listed} {
      error "eco: the router stopped on $pin again, whose net [$net getName] was routed anew"
    }
  }
  set stream [open $no_access_list a]
  puts $stream [$net getName]
  close $stream
  puts "eco: no access point on $pin: [$net getName] is listed in $no_access_list"
  error "eco: the router stopped on a pin without access, the stage runs again"
}

# Signal nets named by the router's markers
proc marker_nets {drc_report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $drc_report]} {
    return {}
  }
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {![string match "srcs:*" [string trim $line]]} {
      continue
    }
    foreach token [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL"} {
        error "eco: the router's report names $token, which is not found"
      }
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

set drc_report $reports/${::eco_name}_drc.rpt
file delete -force $drc_report
route_changed_nets $drc_report $no_access_list

# Markers
# The nets that a marker names lose their wires and are routed again, twice at most. On the lane,
# such rounds around kept wires took 2 markers to 11 and then 64.
for {set round 1} {$round <= 2} {incr round} {
  set nets [marker_nets $drc_report]
  if {![llength $nets]} {
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: markers left, round $round, [llength $nets] nets routed again"
  route_changed_nets $drc_report $no_access_list
}

# Antennas
if {[check_antennas -report_file $reports/${::eco_name}_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  route_changed_nets $drc_report $no_access_list
  check_antennas -report_file $reports/${::eco_name}_antennas.rpt
}
write_router_figures $drc_report ${::eco_name}_route

# Fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect_with_kept
check_placement -verbose

# The stage fails on any router marker, after keeping the database for a look.
set stream [open $reports/${::eco_name}_route_figures.txt]
set markers [lindex [read $stream] end]
close $stream
if {$markers > 0} {
  write_db $::env(RESULTS)/${::eco_name}_failed.odb
  error "eco: the router left $markers markers, see $drc_report"
}
save_stage $::eco_name

# Figures on extracted parasitics
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$::eco_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/$::eco_name.spef
}
read_sdc $::env(SDC_FILE)
write_eco_figures routed
write_stage_figures $::eco_name
