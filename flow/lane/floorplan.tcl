# Lane outline, rows, tracks and pins
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design dmt_lane
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Cell and macro area
# Flops count at the area of their scan twins, because the swap comes after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]

# Outline
# The outline keeps the plan's 140 x 100 um aspect. Its width snaps to 0.432 um (sites, M3 and M5
# tracks) and its height to 2.16 um (rows and M4 tracks), so that mirrored copies stay on the
# grid. The core stands 0.432 um in from the sides and two rows in from the top and bottom,
# because supply vias on a rail at the die edge would stick out of the die.
set utilization 0.54
set aspect [expr {100.0 / 140.0}]
set margin_x 0.432
set margin_y 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set width [snap_up [expr {$core_width + 2 * $margin_x}] 0.432]
set height [snap_up [expr {$core_width * $aspect + 2 * $margin_y}] 2.16]
set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts [format "floorplan: outline %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin_x) * ($height - 2 * $margin_y))}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal M2-M5 -clock M4-M5
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

# Bank row width check
# The eight banks and their pin channels must fit along the back edge.
set bank [[ord::get_db] findMaster fakeregfile_64x64]
set bank_row [expr {8 * ([um [$bank getWidth]] + 4.0)}]
if {$bank_row > $width} {
  error [format "floorplan: the bank row needs %.1f um, the outline is %.1f um wide" $bank_row $width]
}

# Pin edge
# Every pin is on the south edge, which faces the spine in R0. From the west corner come the
# converters, then the host streams, then the clock, reset and scan pins around the middle,
# then configuration and the tap bus. Pins are on M5 tracks, spread evenly within each group.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridPatternX 0]
set m5_origin [um [lindex $m5_tracks 0]]
set m5_pitch [um [lindex $m5_tracks 2]]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_pin_row {pins first last} {
  global m5_origin m5_pitch
  set count [llength $pins]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set x [expr {$first + $index * $step}]
    set x [expr {$m5_origin + round(($x - $m5_origin) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set converters [ports_matching {dac_data* dac_valid adc_data* adc_valid}]
set host [ports_matching {tx_* rx_*}]
set middle [ports_matching {scan_in* rst_n clk scan_en scan_out*}]
set configuration [ports_matching {cfg_* lane_irq}]
set taps [ports_matching {tap_*}]

set placed [concat $converters $host $middle $configuration $taps]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] belongs to no pin group"
  }
}

# Group spans
# The middle group is centred so that clk sits at the middle of the edge. The halves either
# side are shared out by pin count, with a micron between groups.
set middle_pitch [expr {8 * $m5_pitch}]
set clock_index [lsearch -exact $middle clk]
set middle_first [expr {$width / 2 - $clock_index * $middle_pitch}]
set middle_last [expr {$middle_first + ([llength $middle] - 1) * $middle_pitch}]
set west_first 1.0
set west_last [expr {$middle_first - 2.0}]
set east_first [expr {$middle_last + 2.0}]
set east_last [expr {$width - 1.0}]

set west_split [expr {$west_first + ($west_last - $west_first) * [llength $converters] \
  / ([llength $converters] + [llength $host])}]
set east_split [expr {$east_first + ($east_last - $east_first) * [llength $configuration] \
  / ([llength $configuration] + [llength $taps])}]

place_pin_row $converters $west_first [expr {$west_split - 0.5}]
place_pin_row $host [expr {$west_split + 0.5}] $west_last
place_pin_row $middle $middle_first $middle_last
place_pin_row $configuration $east_first [expr {$east_split - 0.5}]
place_pin_row $taps [expr {$east_split + 0.5}] $east_last

save_stage 2_1_floorplan
