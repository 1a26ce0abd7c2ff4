# Clock figures of the top, shared by the stages from the clock tree on

# Insertion delay of the lane's registers from its clock pin in one corner's view: the mean register
# arrival that the lane view's session wrote beside its Liberty file, from the same measure as the
# lane's port budgets. The view's max_clock_tree_path is the latest register, 41.5 ps after the mean
# at SS in run top-route-s, and the top balanced on it left the lanes' registers 64 to 69 ps before
# its own in flat timing.
proc lane_insertion {corner} {
  set path [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */dmt_lane_*.lib]
  if {$path eq ""} {
    error "clock figures: no lane view among the $corner libraries"
  }
  set figures [string map {.lib _clock.txt} $path]
  if {![file readable $figures]} {
    error "clock figures: no register insertion figures $figures beside the lane view $path"
  }
  set file [open $figures]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_register_insertion_ps\s+([-0-9.eE+]+)\s*$} $text -> value]} {
    error "clock figures: $figures has no mean_register_insertion_ps"
  }
  if {$value <= 0.0} {
    error "clock figures: the lane view's mean register insertion is $value ps (a view without its tree)"
  }
  return $value
}

# Arrival of each lane's registers (clock pin plus the view's insertion delay) against the mean
# arrival of the top's own registers, at every corner
proc write_lane_clock_figures {name clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set report [open $::env(RESULTS)/reports/${name}_lane_clock.rpt w]
  set figures [open $::env(RESULTS)/reports/${name}_figures.txt a]
  dict for {corner mean} $means {
    set top_mean [sta::time_sta_ui $mean]
    set insertion [lane_insertion $corner]
    puts $report [format "%s corner: top registers at %.1f ps, lane insertion %.1f ps" $corner \
      $top_mean $insertion]
    set offsets {}
    foreach lane [instances_of dmt_lane] {
      set pin [sta::find_pin "[$lane getName]/$clock"]
      set vertex [lindex [$pin vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock_name $corner]
      set lane_registers [expr {[sta::time_sta_ui $arrival] + $insertion}]
      set offset [expr {$lane_registers - $top_mean}]
      lappend offsets $offset
      puts $report [format "  %-24s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
        [get_full_name $pin] [sta::time_sta_ui $arrival] $lane_registers $offset]
    }
    set least [tcl::mathfunc::min {*}$offsets]
    set most [tcl::mathfunc::max {*}$offsets]
    foreach {key value} [list lane_register_offset_least_${corner}_ps $least \
        lane_register_offset_most_${corner}_ps $most lane_pin_spread_${corner}_ps [expr {$most - $least}]] {
      puts $figures [format "%s %.1f" $key $value]
      puts [format "figure: %s %.1f" $key $value]
    }
  }
  close $report
  close $figures
}

# Mean arrival of each converter cluster's registers against the mean of all the top's registers,
# at every corner (the clusters are told apart by the side of the die their registers stand on)
proc write_converter_clock_figures {name clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set registers [dict create]
  set middle [expr {[um [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]
  foreach pair [converter_registers] {
    set inst [lindex $pair 0]
    lassign [[$inst getBBox] xMin] x
    dict set registers [$inst getName] [expr {[um $x] < $middle ? "west" : "east"}]
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $registers $inst_name]} {
      continue
    }
    set side [dict get $registers $inst_name]
    dict for {corner time} $corners {
      dict incr counts $side,$corner
      set sum [expr {[dict exists $sums $side,$corner] ? [dict get $sums $side,$corner] : 0.0}]
      dict set sums $side,$corner [expr {$sum + [sta::time_sta_ui $time]}]
    }
  }
  if {[dict size $counts] != 2 * [dict size $means]} {
    error "clock figures: converter registers of both channels are not all clocked by $clock"
  }
  set figures [open $::env(RESULTS)/reports/${name}_figures.txt a]
  dict for {key sum} $sums {
    lassign [split $key ,] side corner
    set offset [expr {$sum / [dict get $counts $key] - [sta::time_sta_ui [dict get $means $corner]]}]
    puts $figures [format "converter_offset_%s_%s_ps %.1f" $side $corner $offset]
    puts [format "figure: converter_offset_%s_%s_ps %.1f" $side $corner $offset]
  }
  close $figures
}

# Registers on a branch net of a clock tree
# The tree builder can leave a register on a branch net, one that drives leaf buffers, far from
# that net's driver: in pass h the CDC's cfg_wdata[28] hung on clknet_4_0_0_clk_regs 104 um
# from its driver, beside the net's own leaf buffer clkbuf_leaf_11, and its clock slew came out
# at 98.3 ps at TT against the 60 ps limit (run make-signoff-h). Each such register moves to the
# output of the nearest leaf buffer on the same branch net, so that it is clocked like the
# registers round it and the branch keeps its buffers. Returns the number moved.
proc move_branch_registers {clock_net_pattern} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {![string match $clock_net_pattern [$net getName]]} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves] || ![llength $registers]} {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] ok x y
      set best ""
      foreach leaf $leaves {
        lassign [[$leaf findITerm A] getAvgXY] ok lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      if {$target eq "NULL"} {
        error "move_branch_registers: leaf buffer [$best getName] drives no net"
      }
      puts [format "move_branch_registers: %s/%s from %s to %s (%.1f um from the leaf buffer)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$target getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  return $moved
}
