# Lane views for the top: abstract LEF and a timing model of one corner
#   ABSTRACT_CORNER is slow, typical or fast, and ABSTRACT_STAGE the database they come from
#   (6_final, or 5_1_grt, 4_cts or 3_place for an early start of the top). Each corner gets a session of its own,
#   because with several loaded every model takes the slow clock-to-output and hides hold misses
#   at the top.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)

# The SDC leaves out its driving cells in a session that writes views, because the timing model
# would count the clock port's driver into every arc and the top supplies its own drivers.
set ::writing_views 1
load_stage $::env(RESULTS)/$stage.odb [list $corner]

if {$stage eq "6_final"} {
  # Routed lane: extracted wires and the built tree, with port budgets from its mean arrival
  read_spef $::env(RESULTS)/6_final_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} elseif {$stage in {4_cts 5_1_grt}} {
  # Lane with its tree but not yet routed: the built tree on placement wires, so that the top's
  # tree can start from the lane's insertion delay before the lane is routed
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  # Placed lane: the clock is one unbuffered net, whose wire would put nanoseconds into every
  # arc, so it is taken as ideal. Figures at the top then leave out the lane's insertion delay.
  set_wire_rc -clock -resistance 0.0 -capacitance 0.0
  estimate_parasitics -placement
}

# Input transition contract
# The view's arcs are scalars, taken at one input transition. Written at none, they hid what a slow
# edge from the top costs inside the lane: in run top-route-s a 123.5 ps edge at tap_wdata[40] made
# the lane's first hold cell 208.8 ps in flat timing, and setup failed by 48.7 ps there while the
# top's sign-off, reading the view, passed. The top now delivers every data input with a
# transition of at most input_transition_limit at every corner: setup arcs are taken at that
# transition and hold arcs at none (the faster edge gives the shorter path), and the view carries
# the limit as each data input's max_transition, which the top's repairs and sign-off hold it to.
set input_transition_limit 50.0
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_transition_limit $data_inputs

write_timing_model -library_name dmt_lane_$corner -cell_name dmt_lane $::env(RESULTS)/dmt_lane_$corner.lib

# max_transition on each data input pin of the view, found by name: not on the clock pin, whose
# slew the top's clock check holds, nor on the supply pins, which the view lists as inputs too
proc limit_input_transitions {lib names limit} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set pin ""
  set limited {}
  foreach line $lines {
    # A bus group states its direction too: only its pins get the limit.
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
    lappend output $line
    if {[dict exists $names $pin] && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend output [format "%smax_transition : %.1f;" $indent $limit]
      dict set limited $pin 1
    }
  }
  set file [open $lib w]
  puts -nonewline $file [join $output "\n"]
  close $file
  return [dict size $limited]
}
set names [dict create]
foreach port $data_inputs {
  dict set names [get_full_name $port] 1
}
set limited [limit_input_transitions $::env(RESULTS)/dmt_lane_$corner.lib $names $input_transition_limit]
if {$limited != [dict size $names]} {
  error "views: max_transition written on $limited input pins of the view, not on the [dict size $names] data inputs"
}
puts "views: max_transition $input_transition_limit ps on $limited data inputs"

# Clock insertion of the view
# The lane's port budgets count from its registers' mean clock arrival, so the top balances its own
# registers against that mean, not against the view's max_clock_tree_path, the latest register (in
# run top-route-s the top balanced on 337.7 ps at SS, and flat timing found the lanes' registers
# 64 to 69 ps before the top's, against a 30 ps window). The mean, least and most register arrivals
# from the clock pin go beside the view, from the same measure as the budgets. A placed lane's
# clock is ideal, and its figures are 0.
lassign [::clock_arrival::measure clk] clock_name pins means
set insertion [list mean 0.0 least 0.0 most 0.0]
if {[dict size $means] > 1} {
  error "views: clock arrivals of [dict size $means] corners in a session of one"
} elseif {[dict size $means]} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex $corners 1]]
  }
  set insertion [list mean [sta::time_sta_ui [lindex $means 1]] \
    least [tcl::mathfunc::min {*}$times] most [tcl::mathfunc::max {*}$times]]
}
set file [open $::env(RESULTS)/dmt_lane_${corner}_clock.txt w]
puts $file "# dmt_lane $corner corner: register clock insertion from the clk pin, in ps (flow/lane/abstract.tcl, $stage)"
foreach {key value} $insertion {
  puts $file [format "%s_register_insertion_ps %.1f" $key $value]
}
close $file
puts "views: register insertion $insertion"

# Supply pins of the abstract
# The top's IR check injects a block's current at the centre of each pin shape, so a full-height
# strap draws the whole lane through its midpoint (5.8% at the top instead of 0.7%). Each strap
# is written as pieces about one top M6 pitch long, which spreads the current along the strap as
# the lane's rows draw it. The pieces abut, so the pin's shape is unchanged.
proc split_supply_pins {lef piece} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $y2 - $y1 > 2 * $piece} {
      set count [expr {int(round(($y2 - $y1) / $piece))}]
      for {set index 0} {$index < $count} {incr index} {
        set bottom [expr {$y1 + ($y2 - $y1) * $index / $count}]
        set top [expr {$y1 + ($y2 - $y1) * ($index + 1) / $count}]
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $bottom $x2 $top]
      }
      continue
    }
    lappend output $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/dmt_lane.lef
  split_supply_pins $::env(RESULTS)/dmt_lane.lef 5.4
}
