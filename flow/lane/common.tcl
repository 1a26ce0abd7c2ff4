# Physical design set-up shared by the stages of both levels

set_thread_count 8

# The kit's Liberty puts timing groups on some output pins, which OpenSTA reports at every read.
suppress_message STA 1212

proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb {corners {slow fast}}} {
  read_libraries $corners
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Snaps up to a multiple of the step, in database units to avoid rounding drift
proc snap_up {microns step} {
  set step [dbu $step]
  return [um [expr {(([dbu $microns] + $step - 1) / $step) * $step}]]
}

proc snap_down {microns step} {
  set step [dbu $step]
  return [um [expr {([dbu $microns] / $step) * $step}]]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Instances of one master, in the natural order of their names
proc instances_of {master_name} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc save_stage {name} {
  file mkdir $::env(RESULTS)
  write_db $::env(RESULTS)/$name.odb
  puts "saved $::env(RESULTS)/$name.odb"
}

# Figures of a stage for the run records, one name and value a line. Cells leave out taps and
# fill, and utilization counts taps and macros as sign-off does.
proc write_stage_figures {name} {
  set block [ord::get_db_block]
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + [master_area $master]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set figures [list \
    setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]] \
    hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]] \
    hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]] \
    hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
    cells $cells \
    slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]] \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    free_area_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]]
  set file [open $::env(RESULTS)/reports/${name}_figures.txt w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts "figure: $key $value"
  }
  close $file
}

# Clock figures of a stage with a built tree: insertion delay (mean, least and most register
# arrival) and the spread of arrivals at each corner, from the same measure as the port budgets
proc write_clock_figures {name clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [sta::time_sta_ui $time]
    }
  }
  set file [open $::env(RESULTS)/reports/${name}_figures.txt a]
  dict for {corner times} $arrivals {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set figures [list \
      clock_insertion_${corner}_ps [format %.1f [sta::time_sta_ui [dict get $means $corner]]] \
      clock_arrival_least_${corner}_ps [format %.1f $least] \
      clock_arrival_most_${corner}_ps [format %.1f $most] \
      clock_arrival_spread_${corner}_ps [format %.1f [expr {$most - $least}]]]
    foreach {key value} $figures {
      puts $file "$key $value"
      puts "figure: $key $value"
    }
  }
  close $file
}

# Clock arrival at each macro clock pin against the mean register arrival, one line a pin and corner
proc write_macro_clock_report {file_name clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set file [open $file_name w]
  puts $file [format "%-60s %-8s %10s %10s" pin corner arrival_ps mean_ps]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals $clock_name]} {
        continue
      }
      dict for {corner time} [dict get $arrivals $clock_name] {
        puts $file [format "%-60s %-8s %10.1f %10.1f" [sta::get_full_name $pin] $corner \
          [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
      }
    }
  }
  close $file
}

# Router markers of a detailed route as a stage figure. The router's report holds one block a
# marker, so the figure counts those blocks.
proc write_router_figures {report figures_name} {
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $file
  }
  set file [open $::env(RESULTS)/reports/${figures_name}_figures.txt w]
  puts $file "router_violations $markers"
  close $file
  puts "figure: router_violations $markers"
}
