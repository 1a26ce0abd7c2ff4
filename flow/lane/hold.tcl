# Hold repair on one branch of a shared path
#   repair_timing leaves endpoints whose delay can only go on one branch of a path that shares
#   its last gates with a setup-critical one. On the lane these are tap_wdata into the tap macro,
#   whose write-data mux also carries cfg_addr paths with about 20 ps of setup slack, and port
#   registers clocked after the mean. From each endpoint that misses the margin we walk back
#   along the input with the worst hold slack and put a delay cell in front of the first pin
#   whose own worst setup slack can carry one. Pins are judged by their own worst slacks, which
#   cover every path through them.
source [file join [file dirname [info script]] scan.tcl]

proc worst_input {pins} {
  set worst ""
  set worst_slack 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  return $worst
}

# The pin nearest the endpoint on its worst hold path with more than the given setup slack.
# Nets driven by a port are never cut, so every input keeps its port buffer.
proc hold_branch_load {endpoint setup_needed} {
  set pin $endpoint
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set setup_slack [get_property $pin slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack > $setup_needed} {
      return [list [sta::sta_to_db_pin $pin] $setup_slack]
    }
    set inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set pin [worst_input [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction==input"]]
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

proc remove_branch_cells {entries} {
  foreach entry $entries {
    lassign $entry cell load original net
    $load disconnect
    $load connect $original
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Delay cells of the kit's HB family, from the longest given down to HB1. A cell is sized by the
# setup slack at its pin, taking the slow-corner delay of HB1 to HB4 as 100, 180, 260 and
# 340 ps (an HB2 behind a weak port buffer was seen at 162 ps). The slack of a pin just cut
# proved no safe judge of the new cell, so cells go in by groups of endpoints, and a group is
# taken out again if the setup WNS or TNS has grown once the wires are estimated.
proc repair_hold_branches {margin longest {parasitics -placement} {group 20}} {
  set block [ord::get_db_block]
  if {![regexp {^HB(\d)(.*)$} $longest -> stages suffix]} {
    error "hold: $longest is not a delay cell of the HB family"
  }
  set masters {}
  set slow_delay {100 180 260 340}
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    lappend masters [list [[ord::get_db] findMaster HB$stage$suffix] [lindex $slow_delay $stage-1]]
  }
  set shortest [lindex $masters end 1]

  # Endpoints under the margin: register and macro data inputs
  estimate_parasitics $parasitics
  set endpoints [all_registers -data_pins]
  foreach master [lsort -unique [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
      lappend endpoints {*}[get_pins -of_objects $macro -filter "direction == input"]
    }
  }
  set failing {}
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      lappend failing $endpoint
    }
  }

  set index 0
  set kept 0
  set tried 0
  for {set first 0} {$first < [llength $failing]} {incr first $group} {
    set setup_tns [sta::total_negative_slack -max]
    set setup_wns [sta::worst_slack -max]
    set cells {}
    foreach endpoint [lrange $failing $first [expr {$first + $group - 1}]] {
      if {[get_property $endpoint slack_min] >= $margin} {
        continue
      }
      set found [hold_branch_load $endpoint [expr {$shortest + 10}]]
      if {$found eq ""} {
        continue
      }
      lassign $found load setup_slack
      foreach master $masters {
        lassign $master chosen delay
        if {$setup_slack > $delay + 10} {
          break
        }
      }
      set original [$load getNet]
      set name hold_branch_[incr index]
      set cell [odb::dbInst_create $block $chosen $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $original
      $load disconnect
      $load connect $net
      [$cell findITerm Y] connect $net
      lassign [[$load getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend cells [list $cell $load $original $net]
    }
    if {![llength $cells]} {
      continue
    }
    incr tried [llength $cells]
    estimate_parasitics $parasitics
    if {[sta::total_negative_slack -max] < $setup_tns - 1.0 || [sta::worst_slack -max] < min(0.0, $setup_wns) - 0.5} {
      remove_branch_cells $cells
      estimate_parasitics $parasitics
    } else {
      incr kept [llength $cells]
    }
  }
  puts "hold: [llength $failing] endpoints under the margin, $kept of $tried delay cells kept"
  global_connect
}
