# Converter registers at the die edge: found from the ports, placed in two clusters, hold cells kept

# Path of one converter port: the register that takes or drives it and the cells between them.
# From an adc pin the path runs forward to the first register input, from a dac pin backward to the
# first register output. Synthesis leaves a gate for the synchronous reset on the adc side and an
# inverter after the scan flop's QN on the dac side, and the flow adds port buffers and hold cells.
proc converter_path {port} {
  set block [ord::get_db_block]
  set adc [string match adc* $port]
  set nets [list [[$block findBTerm $port] getNet]]
  set registers {}
  set cells {}
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$adc} {
        set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set driver [$net getFirstOutput]
        set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[$iterm getSigType] ne "CLOCK" && [lsearch -exact $registers $inst] < 0} {
            lappend registers $inst
          }
          continue
        }
        if {[lsearch -exact $cells $inst] >= 0} {
          continue
        }
        lappend cells $inst
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}
              && ($adc ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $registers $cells]
}

# Every converter bit has exactly one register. Returns {register port} pairs, and fails unless
# every converter port has its own.
proc converter_registers {} {
  set found {}
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(adc|dac)_(data|valid)\[} $port]} {
      continue
    }
    set registers [lindex [converter_path $port] 0]
    if {[llength $registers] == 1} {
      lappend found [list [lindex $registers 0] $port]
    } else {
      lappend wrong "$port ([llength $registers])"
    }
  }
  if {[llength $wrong] || [llength $found] != 144} {
    error "converter: [llength $found] converter ports with one register each, [llength $wrong] without: [lrange $wrong 0 3]"
  }
  return $found
}

# Reset registers of the two converter channels, as {register reset[CHANNEL]} pairs. Each resets
# the 72 registers of its channel's cluster and stands in that cluster, on the cluster's clock
# tree: placed by global placement, the register of the east channel stood 103 um from the leaf
# buffer of the spine group that clocked it, and its clock pin slew was 74.1 ps at TT against 60
# (run signoff-top-l2).
proc converter_reset_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_converter/channel_reset_n\\?\[(\d)\\?\]} [$inst getName] -> channel]
        && [[$inst getMaster] isSequential]} {
      lappend found [list $inst "reset\[$channel\]"]
    }
  }
  if {[llength $found] != 2} {
    error "converter: expected two channel reset registers, found [llength $found]"
  }
  return $found
}

# Reset stages that feed the channel reset registers, as {register source[CHANNEL]} pairs
# Placement puts the core reset stage that drives a channel's reset register beside that cluster,
# at the die's south edge, but the tree builder hung it on a leaf of a lane column's group whose
# other registers stand 130 um north: in trial top-route-o, u_core_reset/rst_n[13] and rst_n[14]
# had clock pin slews of 108.8 and 74.7 ps at TT against 60 (run signoff-top-n: 126.3 ps). Each
# is found backward from its channel register's D input through buffers and gates, and joins the
# cluster's clock group.
proc converter_reset_sources {} {
  set found {}
  foreach pair [converter_reset_registers] {
    lassign $pair register label
    regexp {\[(\d)\]} $label -> channel
    set nets [list [[$register findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $seen $inst] >= 0} {
          continue
        }
        lappend seen $inst
        if {[[$inst getMaster] isSequential]} {
          if {[$inst getName] ne [$register getName]} {
            lappend found [list $inst "source\[$channel\]"]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND CLOCK}} {
            lappend next [$other getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Outer channels, west to east, as {west east} in microns: the gaps between columns 0 and 1 and
# between columns 2 and 3, inside the lanes' halos
proc converter_channels {halo} {
  set edges {}
  foreach lane [instances_of dmt_lane] {
    set box [$lane getBBox]
    dict set edges [$box xMin] [$box xMax]
  }
  set columns [lsort -integer [dict keys $edges]]
  if {[llength $columns] != 4} {
    error "converter: expected four lane columns, found [llength $columns]"
  }
  set channels {}
  foreach {west east} {0 1 2 3} {
    set west_edge [dict get $edges [lindex $columns $west]]
    set east_edge [lindex $columns $east]
    lappend channels [list [expr {[um $west_edge] + $halo}] [expr {[um $east_edge] - $halo}]]
  }
  return $channels
}

# Clusters
# Each channel's registers fill the rows at its south end from the core's edge up, across the
# channel's width, with a gap after each register for the port buffers and hold cells that
# placement adds beside them. Tap cells and other fixed cells are stepped over. The registers are
# FIRM through global placement, which then settles the rest around them.
proc place_converter_clusters {registers halo gap_sites} {
  set block [ord::get_db_block]
  set channels [converter_channels $halo]
  set middle [expr {([lindex $channels 0 1] + [lindex $channels 1 0]) / 2.0}]
  set by_channel {{} {}}
  foreach pair $registers {
    lassign $pair register port
    if {[regexp {^reset\[(\d)\]$} $port -> channel]} {
      # a channel's reset register, which resets that channel's cluster
    } elseif {[regexp {\[(\d+)\]} $port -> bit]} {
      set lane [expr {[string match *valid* $port] ? $bit : $bit / 8}]
      set channel [expr {$lane % 4 < 2 ? 0 : 1}]
    } else {
      error "converter: no lane or channel in $port"
    }
    if {[lsearch -exact [lindex $by_channel $channel] $register] < 0} {
      lset by_channel $channel [concat [lindex $by_channel $channel] [list $register]]
    }
  }

  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach channel {0 1} {
    lassign [lindex $channels $channel] west east
    set pending [lindex $by_channel $channel]
    set placed 0
    foreach entry $rows {
      if {![llength $pending]} {
        break
      }
      set row [lindex $entry 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max([$row_box xMin], [dbu $west])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      set limit [expr {min([$row_box xMax], [dbu $east])}]
      while {[llength $pending]} {
        set inst [lindex $pending 0]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $limit} {
          break
        }
        set blocked 0
        foreach box $fixed {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            set blocked $x1
            break
          }
        }
        if {$blocked} {
          set x [expr {[$row_box xMin] + (($blocked - [$row_box xMin] + $site - 1) / $site) * $site}]
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set pending [lrange $pending 1 end]
        incr placed
        set x [expr {$x + $width + $gap_sites * $site}]
      }
    }
    if {[llength $pending]} {
      error "converter: [llength $pending] registers of channel $channel found no room"
    }
    puts [format "converter: %d registers at the south end of the channel %.3f to %.3f um" $placed $west $east]
  }
}

# Hold cells
# The cells between a converter port and its register (port buffer, reset gate or output inverter,
# and the hold cells that the repairs added) are kept from later repairs, so that a setup repair
# cannot take out the hold delay that the adc inputs need. Returns the number kept.
proc keep_converter_delay_cells {} {
  set kept 0
  foreach pair [converter_registers] {
    foreach cell [lindex [converter_path [lindex $pair 1]] 1] {
      if {![$cell isDoNotTouch]} {
        $cell setDoNotTouch 1
        incr kept
      }
    }
  }
  return $kept
}

# Supplies of kept cells
# global_connect passes over cells marked dont_touch, so the kept converter cells lose their
# supply pins wherever it runs after them (432 pins in run signoff-top-l2). Their mark is lifted
# for the connection only.
proc global_connect_with_kept {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [llength $kept]
}

# Hold repair of the top
# The kept converter cells are released for the hold repair: with every load of an adc_data port
# kept, the resizer found no load to buffer and stopped (RSZ-3009 on adc_data[4] in the global
# route of trial top-route-p). The cells are kept again afterwards by keep_converter_delay_cells.
# The repair runs in two steps. Paths from the ports come first with every delay cell, since the
# converter inputs need 50 to 80 ps of hold delay at FF and the long cells give it in one or two
# cells (trial top-route-o); with HB2 cells only, the same inputs took three each and missed setup by
# 24.4 ps at SS after the tree (trial top-route-p). Paths between registers follow without HB3 and
# HB4, which in trial top-route-o put 240 ps at SS behind the stream distributor's grant register
# (setup -57.5 ps once extracted).
proc release_converter_delay_cells {} {
  set released 0
  foreach pair [converter_registers] {
    foreach cell [lindex [converter_path [lindex $pair 1]] 1] {
      if {[$cell isDoNotTouch]} {
        $cell setDoNotTouch 0
        incr released
      }
    }
  }
  return $released
}

proc repair_top_hold {margin percent} {
  puts "hold: [release_converter_delay_cells] kept cells released for the hold repair"
  set registers [all_registers]
  set_false_path -hold -from $registers
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose
  unset_path_exceptions -hold -from $registers
  set long_delay_cells [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set_dont_use $long_delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose
  unset_dont_use $long_delay_cells
}

# Converter hold cells on the routed top
# The hold cells of an adc input are sized at the tree and global-route stages, on estimated
# clocks. Once routed and extracted, trial top-route-q's adc inputs missed setup at SS by up to
# 38.7 ps with 51.9 ps of hold slack at FF left on the same path (adc_data[10]: an HB2 and an
# HB4 cell, 173 ps at SS). Each adc input that misses the setup margin has its hold cells swapped
# for shorter ones, longest first, down the ladder HB4, HB3, HB2, HB1, BUFx2, as long as its hold
# slack at every corner stays at the hold margin; a swap that breaks it is taken back. The nets
# are unchanged, and the wires of cells that the legalizer moves are routed again by the ECO.
# Returns the number of swaps kept.
proc trim_converter_hold {setup_margin hold_margin} {
  set ladder {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set db [ord::get_db]
  set kept 0
  foreach pair [converter_registers] {
    lassign $pair register port
    if {![string match adc* $port]} {
      continue
    }
    set d_pin [sta::find_pin "[$register getName]/D"]
    if {[get_property $d_pin slack_max] >= $setup_margin} {
      continue
    }
    set cells {}
    foreach cell [lindex [converter_path $port] 1] {
      set index [lsearch -exact $ladder [[$cell getMaster] getName]]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        lappend cells [list $index $cell]
      }
    }
    foreach entry [lsort -integer -index 0 $cells] {
      set cell [lindex $entry 1]
      set touch [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      for {set index [expr {[lindex $entry 0] + 1}]} {$index < [llength $ladder]} {incr index} {
        set before [[$cell getMaster] getName]
        set setup_before [get_property $d_pin slack_max]
        $cell swapMaster [$db findMaster [lindex $ladder $index]]
        if {[get_property $d_pin slack_min] < $hold_margin || [get_property $d_pin slack_max] <= $setup_before} {
          $cell swapMaster [$db findMaster $before]
          break
        }
        incr kept
        if {[get_property $d_pin slack_max] >= $setup_margin} {
          break
        }
      }
      $cell setDoNotTouch $touch
      if {[get_property $d_pin slack_max] >= $setup_margin} {
        break
      }
    }
  }
  return $kept
}
