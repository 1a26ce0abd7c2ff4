# Port skew repair of the routed lane, sourced by the post-route ECO
# Sign-off holds every port register's clock arrival at SS, midway between early and late, within
# 50 ps of the mean arrival of all registers (the reference of the port budgets). On the lane of
# pass g the 33 registers of the transmit buffer's word 16 came 51 ps early, because the clock
# gate of that word (and of word 27) hangs on a leaf net that arrives about 20 ps before the other
# words' gates. Each clock pin through which early port registers are clocked (the clock gate's,
# or the register's own where no gate stands between it and the root) gets one buffer in front of
# it, shared by the pins of one net, and the smallest buffer that brings the group's earliest port
# register within the target is kept.
# The arrivals come from ::clock_arrival::latencies, the helper that the SDC sources for its port
# budgets, so that the mean is the same as the budgets' mean.

# Registers that capture from an input port or launch to an output port, by their clock pins.
# The clock, the reset and the scan ports are left out: they reach every register.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|rst_n|scan_en|scan_in\[\d+\])$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set pins [dict create]
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1 && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $pins]
}

# {pin picoseconds}: arrival at SS of every register clock pin, and the mean of them all
proc slow_arrivals {corner} {
  set found [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    error "port_skew: no register latency for clk"
  }
  set sum 0.0
  dict for {pin corners} [dict get $all clk] {
    if {![dict exists $corners $corner]} {
      error "port_skew: no latency at corner $corner for [get_full_name $pin]"
    }
    set time [expr {[dict get $corners $corner] * 1e12}]
    dict set found [get_full_name $pin] $time
    set sum [expr {$sum + $time}]
  }
  return [list $found [expr {$sum / [dict size $found]}]]
}

# The pin where a register's clock branch can take a buffer of its own: the clock gate's clock
# pin where a gate drives the register through buffers only, else the register's clock pin
proc clock_branch_pin {clock_pin_name} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $clock_pin_name]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $iterm
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return $iterm
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $iterm
}

proc insert_clock_buffer {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net [sta::find_net ${name}_clk]
  return [list $buffer $output]
}

proc remove_clock_buffer {buffer output net loads} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

proc repair_port_skew {corner limit target masters report} {
  set block [ord::get_db_block]
  set ports [port_register_clock_pins]
  lassign [slow_arrivals $corner] arrivals mean
  set stream [open $report w]
  puts $stream [format "port registers %d, mean arrival of all %d registers at %s %.1f ps" \
    [llength $ports] [dict size $arrivals] $corner $mean]
  # early port registers by the pin that takes the buffer
  set groups [dict create]
  set worst 0.0
  foreach pin $ports {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set skew [expr {[dict get $arrivals $pin] - $mean}]
    set worst [expr {max($worst, abs($skew))}]
    if {$skew < -$target} {
      set branch [clock_branch_pin $pin]
      # keyed by the net itself: findNet does not find every escaped clock net name
      dict lappend groups [$branch getNet] [list $branch $pin]
    }
  }
  puts $stream [format "worst port skew before %.1f ps against %.1f; %d clock nets with port registers more than %.1f ps early" \
    $worst $limit [dict size $groups] $target]
  set index 0
  dict for {net members} $groups {
    set loads [lsort -unique [lmap member $members {lindex $member 0}]]
    set registers [lsort -unique [lmap member $members {lindex $member 1}]]
    set net_name [$net getName]
    set x 0
    set y 0
    foreach load $loads {
      set box [$load getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    # The tree stage runs this repair too, so the next free name is taken: dbInst_create gives
    # NULL for a name in use (the ECO on pass k's lane stopped there).
    set name port_skew_[incr index]
    while {[$block findInst $name] ne "NULL"} {
      set name port_skew_[incr index]
    }
    # The masters are tried from the shortest delay up. A trial that puts any of the group's port
    # registers more than the target after the mean ends the search, since the later ones only
    # add delay; otherwise the first that brings the earliest within the target is kept, or
    # failing that the one that brought it closest.
    set best ""
    set best_early -1e9
    foreach master_name $masters {
      lassign [insert_clock_buffer $net $loads $master_name $name $x $y] buffer output
      lassign [slow_arrivals $corner] after after_mean
      set early [expr {[tcl::mathfunc::min {*}[lmap pin $registers {dict get $after $pin}]] - $after_mean}]
      set late [expr {[tcl::mathfunc::max {*}[lmap pin $registers {dict get $after $pin}]] - $after_mean}]
      puts $stream [format "  %s before %d pins of %s (%d early port registers): %s gives %.1f to %.1f ps from the mean" \
        $name [llength $loads] $net_name [llength $registers] $master_name $early $late]
      remove_clock_buffer $buffer $output $net $loads
      if {$late > $target} {
        break
      }
      if {$early > $best_early} {
        set best $master_name
        set best_early $early
      }
      if {$early >= -$target} {
        break
      }
    }
    if {$best eq ""} {
      puts $stream "  $name: no buffer in the list keeps $net_name's registers within $target ps of the mean; none inserted"
    } else {
      insert_clock_buffer $net $loads $best $name $x $y
      puts $stream "  $name: $best kept"
    }
  }
  lassign [slow_arrivals $corner] arrivals mean
  set worst 0.0
  foreach pin $ports {
    if {[dict exists $arrivals $pin]} {
      set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
    }
  }
  puts $stream [format "worst port skew after %.1f ps against %.1f, mean %.1f ps" $worst $limit $mean]
  close $stream
  puts "port_skew: [dict size $groups] clock branches buffered, worst port skew [format %.1f $worst] ps"
  return $worst
}
