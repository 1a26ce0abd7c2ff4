# Clock figures of the top, shared by the stages from the clock tree on

# Insertion delay of the lane's clock pin in one corner's view, from its max_clock_tree_path arc
proc lane_insertion {corner} {
  set path [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */dmt_lane_*.lib]
  if {$path eq ""} {
    error "clock figures: no lane view among the $corner libraries"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "clock figures: $path has no max_clock_tree_path on its clock pin"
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
        lane_register_offset_most_${corner}_ps $most] {
      puts $figures [format "%s %.1f" $key $value]
      puts [format "figure: %s %.1f" $key $value]
    }
  }
  close $report
  close $figures
}
