# Lane clock tree and the timing repair after it
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage $::env(RESULTS)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

# Macro clock pins
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# flops and costs hold buffers at every macro input. Their clock pins leave the clock nets
# here and join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if {![llength $macro_clock_pins]} {
  error "cts: no macro clock pin found"
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Clock tree
# The tree grows from the clk pin at the middle of the spine edge. Clock wires are estimated on
# M5 (set_wire_rc -clock in the RC set-up), where the tree is routed. The non-default rule is
# left off because repair_timing on a tree with one can stop with ODB-0445.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Leaf nets of the tree below a net: the nets that reach register clock pins through
# buffers only, with the buffer that drives each
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[is_flop $inst]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock buffers
# Each macro gets a buffer of its own beside its clock pins. Fed at the leaf buffers' inputs, a
# macro came 25 to 40 ps after the latest flop, because its two clock pins load the buffer several
# times more than a leaf cluster does. The buffer therefore stands one level higher, beside the
# driver of the nearest leaf buffer and of the same size, which brings the macro to about the
# mean register arrival and spares hold buffers at its inputs.
set by_macro [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend by_macro [[$iterm getInst] getName] $entry
}
dict for {macro_name entries} $by_macro {
  set net_name [lindex $entries 0 1]
  lassign [box_centre [[lindex $entries 0 0] getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $net_name for $macro_name"
  }
  set model $nearest
  set upper [net_driver [[$nearest findITerm A] getNet]]
  if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set model [$upper getInst]
  }
  set input_net [[$model findITerm A] getNet]
  set suffix [string trim [regsub -all {[^A-Za-z0-9]+} $macro_name _] _]
  set buffer [odb::dbInst_create $block [$model getMaster] clkbuf_macro_$suffix]
  set output_net [odb::dbNet_create $block clknet_macro_$suffix]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach entry $entries {
    [lindex $entry 0] connect $output_net
  }
  set halo [dbu 1.2]
  $buffer setLocation [expr {$pin_x - [[$model getMaster] getWidth] - $halo}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s (%s) on %s, fed beside %s" [$buffer getName] [[$model getMaster] getName] \
    $macro_name [$model getName]]
}
global_connect
detailed_placement

# Port budgets from the tree
# The SDC is read again with the tree built, so that every port delay counts from the mean
# register arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_cts_setup_before_repair.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_cts_hold_before_repair.rpt
write_stage_figures 4_cts_before_repair
write_clock_figures 4_cts_before_repair clk
write_macro_clock_report $reports/4_cts_macro_clocks_before_repair.rpt clk

# Port register skew
# The transmit buffer's early words came 51 ps before the mean in the sign-off of pass i, against
# 50 ps for port registers, and the router adds about 20 ps of spread after the tree. Early port
# registers get a buffer in front of their clock branch here, to 30 ps of the mean, so that the
# hold and setup repairs below already see their final clock (flow/lane/port_skew.tcl).
source [file join [file dirname [info script]] port_skew.tcl]
repair_port_skew slow 50 30 {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} $reports/4_cts_port_skew.rpt
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup first, then hold at both corners. The hold margin covers the 4 to 6 ps that hold inside
# the lane loses in flat timing of the top and the gap between placed and extracted wires.
# Macro inputs get no extra margin because the macros' own hold need is in their Liberty.
# Setup repair is bounded, because a netlist that misses the clock by a wide margin would
# otherwise keep it busy for hours on paths that only the RTL can mend.
source [file join [file dirname [info script]] .. margins.tcl]
set hold_margin $stage_margin(dmt_lane,cts,hold)
set setup_margin $stage_margin(dmt_lane,cts,setup)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 20 -max_iterations 300 -verbose
# The long delay cells stay out of this repair. It put an HB4 on the trunk of a tx_data input,
# where its weak output drove 24 loads at 145 ps slew, 160 ps at SS for about 40 ps at FF, and
# that word missed setup by 22 ps after the tree.
set long_delay_cells [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_dont_use $long_delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_use $long_delay_cells

# Hold on shared paths
# The tap bus into the tap macro shares its last gates with configuration paths that have little
# setup slack, so repair_timing stops there (RSZ-0064). Its delay goes on the tap bus branch.
source [file join [file dirname [info script]] hold.tcl]
repair_hold_branches $hold_margin [lindex [lsearch -all -inline $::env(HOLD_BUF_CELLS) HB*] end]

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/4_cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/4_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_stage_figures 4_cts
write_clock_figures 4_cts clk
write_macro_clock_report $reports/4_cts_macro_clocks.rpt clk

save_stage 4_cts
