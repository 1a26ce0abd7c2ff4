# Core clock distribution of the top: trunk, column points, group taps and their balance

# Buffer of the trunk or of a group tap, placed at a point and driving a new net named after it
# Verilog gives nets and instances one name space, so the net takes a suffix. With the buffer's own
# name, the gate simulation of run signoff-top-l could not read the top's netlist.
proc place_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set origin_x [expr {[dbu $x] - [$master getWidth] / 2}]
  set origin_y [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [um $x] [um $y]]
}

# Column points
# Each column's two lanes face each other across the spine with their clock pins at the middle
# of the pin edge, so a column point halfway between the two pins reaches both over equal wire.
proc clock_columns {clock} {
  set columns [dict create]
  foreach lane [instances_of dmt_lane] {
    lassign [iterm_xy [$lane findITerm $clock]] x y
    dict lappend columns [format %.3f $x] [list $lane $y]
  }
  if {[dict size $columns] != 4} {
    error "clock tree: expected four lane columns, found [dict size $columns]"
  }
  set found {}
  foreach x [lsort -real [dict keys $columns]] {
    set pair [dict get $columns $x]
    if {[llength $pair] != 2} {
      error "clock tree: column at $x um has [llength $pair] lanes"
    }
    set y [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
    lappend found [list $x $y [lmap entry $pair {lindex $entry 0}]]
  }
  return $found
}

# Trunk
# From the pin buffer the trunk runs down the middle channel to the root at the spine's centre,
# from there to the middle of each half of the spine through one repeater, and from each half to
# its two column points. Every segment from the root on is the same length and every buffer the
# same cell, so the eight lane pins see matched paths. Returns the column nets, west to east, and
# the two half nets.
proc build_clock_trunk {clock master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set pin_y [expr {[um [[$block getCoreArea] yMax]] - 2 * $row_height}]

  set columns [clock_columns $clock]
  set spine_y [lindex $columns 0 1]
  set root_x 0.0
  foreach column $columns {
    set root_x [expr {$root_x + [lindex $column 0] / 4.0}]
  }

  # Pin and root
  set pin_net [place_clock_buffer ${clock}_trunk_pin $master_name $pin_x $pin_y $port_net]
  set root_net [place_clock_buffer ${clock}_trunk_root $master_name $root_x $spine_y $pin_net]
  set trunk_nets [list $pin_net $root_net]

  # Halves and columns
  set column_nets {}
  set half_nets {}
  foreach half {0 1} {
    set first [lindex $columns [expr {2 * $half}]]
    set second [lindex $columns [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    set repeater_net [place_clock_buffer ${clock}_trunk_half${half}_repeater $master_name \
      [expr {($root_x + $half_x) / 2.0}] $spine_y $root_net]
    set half_net [place_clock_buffer ${clock}_trunk_half${half} $master_name $half_x $spine_y $repeater_net]
    lappend trunk_nets $repeater_net $half_net
    lappend half_nets $half_net
    foreach column [list $first $second] {
      set index [llength $column_nets]
      set column_net [place_clock_buffer ${clock}_trunk_column$index $master_name \
        [lindex $column 0] $spine_y $half_net]
      foreach lane [lindex $column 2] {
        set iterm [$lane findITerm $clock]
        $iterm disconnect
        $iterm connect $column_net
      }
      lappend trunk_nets $column_net
      lappend column_nets $column_net
      puts [format "clock tree: column %d at %.3f um drives %s" $index [lindex $column 0] \
        [join [lmap lane [lindex $column 2] {$lane getName}] " and "]]
    }
  }

  # Double spacing on the trunk, at the default width
  # The kit allows only the widths of each layer's width table (M4 and M5: 0.024, 0.12 um and up;
  # M6 and M7: 0.032, 0.16 um and up) and rectangles only. A double-width rule (0.048 and 0.064 um)
  # left the router of pass j at about 96 markers after ten passes, rectangle rules on M4 and M5
  # where the trunk drops to the lane pins and buffers (runs/top_route_j.rst). Spacing alone keeps
  # the trunk's coupling low and every wire at an allowed width.
  create_ndr -name ${clock}_trunk -spacing *2
  foreach net $trunk_nets {
    assign_ndr -ndr ${clock}_trunk -net [$net getName]
  }
  puts [format "clock tree: pin buffer at %.3f %.3f um, root at %.3f %.3f um" $pin_x $pin_y $root_x $spine_y]
  return [list $columns $column_nets $half_nets $trunk_nets]
}

# Sink groups
# Every register and clock gate left on the port's net joins one group: the converter registers
# of each outer channel, each clock gate with the registers behind it, and the remaining
# registers by their nearest column. Each group gets a tap buffer on its source net (a column
# net, or for a converter cluster its half net) and a root buffer at the group's centre, whose
# net is the group's tap net for the tree builder.
proc hang_clock_groups {clock columns column_nets half_nets converter_names tap_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set groups [dict create]
  set gates 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${clock}_trunk_pin [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    lassign [iterm_xy $iterm] x y
    if {[lsearch -exact $converter_names [$inst getName]] >= 0} {
      set half [expr {$x < [lindex $columns 1 0] + ([lindex $columns 2 0] - [lindex $columns 1 0]) / 2.0 ? 0 : 1}]
      dict lappend groups converter$half $iterm
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend groups gate[incr gates] $iterm
    } elseif {[$master isSequential]} {
      set best 0
      foreach index {1 2 3} {
        if {abs($x - [lindex $columns $index 0]) < abs($x - [lindex $columns $best 0])} {
          set best $index
        }
      }
      dict lappend groups column$best $iterm
    } else {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] on $clock is neither register nor clock gate"
    }
  }

  set tap_nets {}
  set group_info [dict create]
  set membership [dict create]
  foreach name [lsort -dictionary [dict keys $groups]] {
    set iterms [dict get $groups $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set inst [$iterm getInst]
      if {[string match gate* $name]} {
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$gated isInputSignal]} {
            dict set membership [[$gated getInst] getName] $name
          }
        }
      } else {
        dict set membership [$inst getName] $name
      }
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    if {[string match converter* $name]} {
      set source [lindex $half_nets [string index $name end]]
    } else {
      set nearest 0
      foreach index {1 2 3} {
        if {abs($centre_x - [lindex $columns $index 0]) < abs($centre_x - [lindex $columns $nearest 0])} {
          set nearest $index
        }
      }
      set source [lindex $column_nets $nearest]
    }
    lassign [iterm_xy [$source getFirstOutput]] source_x source_y
    set tap_net [place_clock_buffer ${clock}_tap_$name $tap_master $source_x $source_y $source]
    set root_net [place_clock_buffer ${clock}_group_$name $tap_master $centre_x $centre_y $tap_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend tap_nets [$root_net getName]
    if {[string match gate* $name]} {
      lappend tap_nets [[[[[lindex $iterms 0] getInst] findITerm GCLK] getNet] getName]
    }
    dict set group_info $name [list $root_net $centre_x $centre_y]
    puts [format "clock tree: group %s, %d sinks about %.1f %.1f um, from %s" $name [llength $iterms] \
      $centre_x $centre_y [$source getName]]
  }

  if {[llength [$port_net getITerms]] != 1} {
    error "clock tree: $clock still has [expr {[llength [$port_net getITerms]] - 1}] sinks beside the pin buffer"
  }
  return [list $tap_nets $group_info $membership]
}

# Mean register arrival of each group, and the lanes' mean register arrival (clock pin plus the
# view's insertion), at each corner
proc clock_group_arrivals {clock membership} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $membership $name]} {
      continue
    }
    set group [dict get $membership $name]
    dict for {corner time} $corners {
      dict incr counts $group,$corner
      set sum [expr {[dict exists $sums $group,$corner] ? [dict get $sums $group,$corner] : 0.0}]
      dict set sums $group,$corner [expr {$sum + [sta::time_sta_ui $time]}]
    }
  }
  set arrivals [dict create]
  dict for {key sum} $sums {
    lassign [split $key ,] group corner
    dict set arrivals $group $corner [expr {$sum / [dict get $counts $key]}]
  }
  foreach corner [dict keys $means] {
    set sum 0.0
    set lanes [instances_of dmt_lane]
    foreach lane $lanes {
      set vertex [lindex [[sta::find_pin "[$lane getName]/$clock"] vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock_name $corner]
      set sum [expr {$sum + [sta::time_sta_ui $arrival] + [lane_insertion $corner]}]
    }
    dict set arrivals lanes $corner [expr {$sum / [llength $lanes]}]
  }
  return $arrivals
}

# Sum of a group's offsets from the lanes' registers at SS and at FF, in ps
# The group trees are built from buffers and the lanes' clock path carries more wire, so a group
# shrinks more than the lanes from SS to FF: in trial top-route-n, balanced at SS alone, the groups
# stood 31 ps before the lanes at FF. Balancing the sum puts the two corners' offsets equal and
# opposite, which halves the larger one.
#
# The tree stage times the groups on placement wires and the lanes by their views, and flat timing of
# the routed top differs from both in a way that the next build can expect: in run top-route-s,
# extraction put the top's registers 19.9 ps (SS) and 10.7 ps (FF) later against the lanes' clock
# pins than the tree stage had them, and flat timing put the lanes' registers 10.2 ps (SS) and
# 4.3 ps (FF) after the view's mean register insertion, which the view measures from an ideal clock
# edge. Each group's offset counts the difference of the two at each corner (clock_group_shift), so
# that the balance aims at the offsets of flat timing. The figures come from one run and are used on
# the next, whose trees differ in their delay stages: flat timing of that run measures what is left.
set ::clock_group_shift [dict create slow [expr {19.9 - 10.2}] fast [expr {10.7 - 4.3}]]
proc clock_group_offset {arrivals group} {
  return [expr {[dict get $arrivals $group slow] - [dict get $arrivals lanes slow] + [dict get $::clock_group_shift slow]
    + [dict get $arrivals $group fast] - [dict get $arrivals lanes fast] + [dict get $::clock_group_shift fast]}]
}

# The group's root buffer, or its last delay stage, or nothing for a group without stages
proc trim_cell {clock group part stages} {
  if {$part eq "root"} {
    return ${clock}_group_$group
  }
  return [lindex $stages end]
}

# Group balance
# A group's own tree is shorter than a lane's, so delay stages go between its root buffer and the
# tree until the sum of its offsets from the lanes' register arrival at SS and at FF is within half
# a stage of zero (clock_group_offset). Each
# stage drives the next one a fixed length away, alternately east and west of the group's centre,
# so that a stage carries wire as well as a buffer, as the lane tree does. Then the group's root
# buffer and last stage are sized, which trims the rest of the step. Returns the number of stages
# and the chosen sizes of each group.
proc balance_clock_groups {clock group_info membership stage_master stage_length trim_masters} {
  set stages [dict create]
  set gain [dict create]
  dict for {group info} $group_info {
    dict set stages $group {}
    dict set gain $group 65.0
  }

  # Early taps
  # A group whose own tree already ends later than the lanes' registers cannot be trimmed by
  # stages. Its tap buffer moves one level up the trunk, to the input net of the column buffer
  # that fed it, which takes that buffer's delay out of the group's path. In pass j the tap
  # solver's 1,472 registers behind one clock gate landed 27 ps late at SS this way.
  set block [ord::get_db_block]
  set arrivals [clock_group_arrivals $clock $membership]
  set moved 0
  dict for {group info} $group_info {
    set late [expr {[clock_group_offset $arrivals $group] / 2.0}]
    if {$late <= 10.0} {
      continue
    }
    set tap_input [[$block findInst ${clock}_tap_$group] findITerm A]
    set column_buffer ""
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set column_buffer [$iterm getInst]
      }
    }
    if {$column_buffer eq "" || ![string match ${clock}_trunk_* [$column_buffer getName]]} {
      puts [format "clock tree: group %s is %.1f ps late on the mean of SS and FF, but its tap hangs on no trunk buffer" $group $late]
      continue
    }
    set upper_net [[$column_buffer findITerm A] getNet]
    $tap_input disconnect
    $tap_input connect $upper_net
    incr moved
    puts [format "clock tree: group %s %.1f ps late on the mean of SS and FF, tap moved from %s to %s" $group $late \
      [$column_buffer getName] [$upper_net getName]]
  }
  if {$moved} {
    estimate_parasitics -placement
    set arrivals [clock_group_arrivals $clock $membership]
  }

  # Stages
  for {set round 1} {$round <= 12} {incr round} {
    set added {}
    dict for {group info} $group_info {
      lassign $info root_net centre_x centre_y
      set deficit [expr {-[clock_group_offset $arrivals $group]}]
      if {$deficit <= [dict get $gain $group] / 2.0} {
        continue
      }
      set index [llength [dict get $stages $group]]
      set side [expr {$index % 2 ? -0.5 : 0.5}]
      set name ${clock}_stage_${group}_$index
      insert_buffer -net [$root_net getName] -buffer_cell $stage_master \
        -location [list [expr {$centre_x + $side * $stage_length}] $centre_y] \
        -buffer_name $name -net_name $name
      # The new stage is the root net's only load, whatever suffix the resizer gave its name.
      set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1} {
        error "clock tree: [$root_net getName] has [llength $loads] loads after a stage was inserted"
      }
      dict lappend stages $group [[lindex $loads 0] getName]
      lappend added $group [expr {[dict get $arrivals $group slow] + [dict get $arrivals $group fast]}]
    }
    if {![llength $added]} {
      break
    }
    estimate_parasitics -placement
    set arrivals [clock_group_arrivals $clock $membership]
    foreach {group before} $added {
      dict set gain $group [expr {max(8.0, [dict get $arrivals $group slow] + [dict get $arrivals $group fast] - $before)}]
    }
  }

  # Trim
  # The root buffer, and then the last stage, are sized in turn to the LVT buffer that brings the
  # group nearest the lanes.
  set result [dict create]
  dict for {group info} $group_info {
    dict set result $group [list [llength [dict get $stages $group]]]
  }
  foreach part {root last} {
    set trials [dict create]
    foreach master $trim_masters {
      dict for {group info} $group_info {
        set cell [trim_cell $clock $group $part [dict get $stages $group]]
        if {$cell ne ""} {
          replace_cell [get_cells $cell] $master
        }
      }
      estimate_parasitics -placement
      set arrivals [clock_group_arrivals $clock $membership]
      dict for {group info} $group_info {
        dict set trials $group $master [expr {abs([clock_group_offset $arrivals $group])}]
      }
    }
    dict for {group info} $group_info {
      set cell [trim_cell $clock $group $part [dict get $stages $group]]
      if {$cell eq ""} {
        continue
      }
      set best [lindex $trim_masters 0]
      foreach master $trim_masters {
        if {[dict get $trials $group $master] < [dict get $trials $group $best]} {
          set best $master
        }
      }
      replace_cell [get_cells $cell] $best
      dict lappend result $group $best
    }
  }
  estimate_parasitics -placement
  set arrivals [clock_group_arrivals $clock $membership]
  dict for {group info} $group_info {
    puts [format "clock tree: group %s, stages and sizes %s, %.1f ps at SS and %.1f ps at FF against the lanes' %.1f and %.1f" \
      $group [dict get $result $group] [dict get $arrivals $group slow] [dict get $arrivals $group fast] \
      [dict get $arrivals lanes slow] [dict get $arrivals lanes fast]]
  }
  return $result
}

# Double spacing on the hand-built part of each group
# The tap, root and delay-stage nets of a group, with any repeater that the tree builder put on
# them, take the trunk's rule, down to the first buffer of the builder's own tree. The tree stage
# estimates clock wire at the trunk's extracted values (double spacing); in trial top-route-n these
# nets had the default spacing, about 0.2 fF a micron extracted against 0.124, and the converter
# groups' six stages came out 95 ps later at SS than the balance had them. Returns the nets ruled.
proc rule_group_nets {clock} {
  set block [ord::get_db_block]
  set pending {}
  foreach net [$block getNets] {
    if {[string match ${clock}_tap_*_net [$net getName]]} {
      lappend pending $net
    }
  }
  if {![llength $pending]} {
    error "clock tree: no tap net of $clock to rule"
  }
  set ruled 0
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    assign_ndr -ndr ${clock}_trunk -net [$net getName]
    incr ruled
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $ruled
}
