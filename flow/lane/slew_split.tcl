# Lane slew repair on the extracted lane: repeaters on long wires
#
# The ECO rounds judge the nets that they change by the estimate, and on the lane of run
# lane-route-aa round 2's repair_design gave three bank nets one large buffer at the driver's end
# of a 75 to 112 um wire (a BUFx16f driving 41 fF of wire to one input), which its estimate passed
# and extraction read at up to 410 ps at SS against sign-off's 320 ps. A threshold swap of the
# driver can't mend such a pin, since the wire's resistance sets its slew. This stage takes every
# signal pin over SLEW_SPLIT_PS at any corner by the extraction of the clock-sink stage's lane
# whose driver's own slew is under half of the pin's, puts repeaters on the line from the driver
# to it at most SLEW_SPLIT_WIRE_UM apart, and routes the changed nets again with every other wire
# kept. Nets that it does not touch keep their wires and their extracted slew, so the threshold
# swaps that follow see the same lane apart from these nets.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slew.tcl]
set corners {slow typical fast}
set source $::env(SLEW_SPLIT_SOURCE)
set target $::env(SLEW_SPLIT_TARGET)
load_stage $::env(RESULTS)/$source.odb $corners
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/$source.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
remove_fillers
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

set limit $::env(SLEW_SPLIT_PS)
set wire_um $::env(SLEW_SPLIT_WIRE_UM)
# The limit is set in this session only: the stages after it read the SDC again.
set_max_transition $limit [current_design]

# Pins over the limit
# A pin is counted once, at its worst corner; clock nets are the tree's and the clock-sink stage's,
# and are left out. A pin whose driver's own slew is more than half of the pin's is left to the
# threshold swaps and the ECO's sizing: there the driver, not the wire, sets the slew.
set over [dict create]
foreach corner $corners {
  foreach name [slew_violators_in $reports/${target}_before_$corner.rpt $corner] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $over $name] || [lindex [dict get $over $name] 1] < $slew} {
      dict set over $name [list $pin $slew]
    }
  }
}
set wire_limited [dict create]
set stream [open $reports/$target.rpt w]
puts $stream "# pins over $limit ps by extraction at any corner, their slew and their driver's (flow/lane/slew_split.tcl)"
foreach name [lsort [dict keys $over]] {
  lassign [dict get $over $name] pin slew
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts $stream [format "%-64s %6.1f ps  driven by a port, left" $name $slew]
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if {$driver_slew > 0.5 * $slew || $pin eq $driver} {
    puts $stream [format "%-64s %6.1f ps  driver %s %.1f ps, left to the swaps" $name $slew [get_full_name $driver] $driver_slew]
    continue
  }
  puts $stream [format "%-64s %6.1f ps  driver %s %.1f ps, wire split" $name $slew [get_full_name $driver] $driver_slew]
  dict lappend wire_limited [get_full_name $driver] $name
}
close $stream
puts "slew_split: [dict size $over] pins over $limit ps, [llength [concat {*}[dict values $wire_limited]]] of them limited by their wire, on [dict size $wire_limited] nets"

# Repeaters
# Each wire-limited pin gets repeaters of SLEW_SPLIT_BUFFER on the straight line from its driver,
# evenly spaced so that no piece is longer than SLEW_SPLIT_WIRE_UM, each driving the pin's side
# of the net. The resizer's net repair, which picks buffers by the estimate, gave a 116 um
# write-data net three BUFx2 in a trial of this stage, one of them driving 29 fF of routed wire.
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set buffer $::env(SLEW_SPLIT_BUFFER)
set index 0
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The loads of one net that are over the limit share one chain, which ends at their centre.
dict for {driver_name names} $wire_limited {
  set driver [get_pins $driver_name]
  set loads [lmap name $names {get_pins $name}]
  lassign [pin_point $driver] x0 y0
  set x1 0
  set y1 0
  foreach load $loads {
    lassign [pin_point $load] x y
    set x1 [expr {$x1 + $x / [llength $loads]}]
    set y1 [expr {$y1 + $y / [llength $loads]}]
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(2, int(ceil(double($length) / [dbu $wire_um])))}]
  # From the loads back towards the driver, each repeater drives the one after it
  set targets $loads
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    # The resizer appends a number to the names given
    set repeater [insert_buffer -load_pins $targets -buffer_cell $buffer -location [list [um $x] [um $y]] \
      -buffer_name slew_split_buf_$index -net_name slew_split_net_$index]
    if {$repeater eq "" || $repeater eq "NULL"} {
      error "slew_split: no repeater inserted for [get_full_name [lindex $targets 0]]"
    }
    # Its input is the next repeater's load
    set targets [get_pins -of_objects $repeater -filter "direction == input"]
    incr index
  }
  puts "slew_split: [llength $loads] pins of $driver_name, [format %.1f [um $length]] um from it, get [expr {$pieces - 1}] $buffer"
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "slew_split: [llength $added] repeaters on [dict size $wire_limited] nets"

# Legalization with every other cell locked
set changed $added
set free [dict create]
foreach inst $changed {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep one site free on each side, as in the ECO rounds (flow/lane/eco.tcl),
# where a new cell abutting a kept one left M2 shorts that no router iteration removed.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the changed nets
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/${target}_congestion.rpt
set destroyed 0
dict for {name net} $touched {
  set net_wire [$net getWire]
  if {$net_wire ne "NULL"} {
    odb::dbWire_destroy $net_wire
    incr destroyed
  }
}
puts "slew_split: [dict size $touched] nets on new cells, $destroyed wires removed"
set drc_report $reports/${target}_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
write_router_figures $drc_report ${target}_route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stream [open $reports/${target}_route_figures.txt]
set markers [lindex [read $stream] end]
close $stream
if {$markers > 0} {
  write_db $::env(RESULTS)/${target}_failed.odb
  error "slew_split: the router left $markers markers, see $drc_report"
}
save_stage $target
