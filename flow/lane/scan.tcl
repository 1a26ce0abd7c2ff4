# Scan insertion by odb, shared by both levels

# Scan twin of a plain flop master with the same drive and threshold voltage
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_synchronizer {inst} {
  set module [$inst getModule]
  if {$module ne "NULL" && [string match -nocase *dmt_sync_2ff* [$module getName]]} {
    return 1
  }
  return [string match -nocase *sync* [$inst getName]]
}

# Instance that drives a net, looking back through buffers and inverters
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data from outside the synchronizer
proc is_synchronizer_first_stage {inst} {
  if {![is_synchronizer $inst]} {
    return 0
  }
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  return [expr {$source eq "" || ![is_flop $source] || ![is_synchronizer $source]}]
}

# Replaces every plain flop except synchronizer first stages with its scan twin.
# The instance keeps its name, so timing constraints on register names still match.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_port [$block findBTerm $scan_enable]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} {
      continue
    }
    if {[is_synchronizer_first_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      error "no scan twin for [$inst getName] ([$master getName])"
    }
    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_flop
    }
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept: $kept"
  return $swapped
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan ports that the netlist leaves free. A free output is held low by a tie cell or fed from
# a scan input, in both cases through nothing but buffers. A free input drives nothing, or
# only such a feedthrough.
proc free_scan_ports {} {
  set block [ord::get_db_block]
  set outputs {}
  set fed_through {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend outputs [$bterm getName]
      continue
    }
    set holder [placeholder_of $net]
    if {$holder ne ""} {
      lappend outputs [$bterm getName]
      if {[lindex $holder 0] eq "port"} {
        lappend fed_through [lindex $holder 1]
      }
    }
  }
  set inputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0 || [lsearch -exact $fed_through $name] >= 0} {
      lappend inputs $name
    }
  }
  return [list [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# What holds a scan output: {tie CELL BUFFERS} or {port SCAN_INPUT BUFFERS}, or nothing when
# real logic drives it. Each buffer on the way must serve this output alone.
proc placeholder_of {net} {
  set buffers {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
        return [list port [$bterm getName] $buffers]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      return [list tie $driver $buffers]
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {![is_plain_buffer $driver] || $loads != ([llength $buffers] > 0 ? 1 : 0)} {
      return ""
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc destroy_if_unused {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_flops_of {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one strip of flops as a U: north up its west half in bands, then south down its east
# half, so both ends of the chain are at the south edge where the scan pins are. Within a band
# the direction alternates.
proc order_strip {flops band} {
  set points {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set ordered {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
          direction {north south} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend ordered [lindex $point 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

proc connect_to_port {iterm port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  $iterm connect $net
}

# Removes the tie or feedthrough that holds a scan output, then drives the output from a pin
proc drive_port {iterm port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set holder [placeholder_of $old]
    $bterm disconnect
    if {$holder ne ""} {
      lassign $holder kind source buffers
      foreach buffer $buffers {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne $old} {
          destroy_if_unused $output
        }
        if {$input ne "NULL" && $kind eq "tie" && [llength [$input getITerms]] == 1} {
          set tie [net_driver $input]
          if {$tie eq $source} {
            odb::dbInst_destroy $tie
          }
          destroy_if_unused $input
        }
      }
      if {$kind eq "tie" && [llength $buffers] == 0 && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $source
      }
    }
    destroy_if_unused $old
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_$port"]
    $iterm connect $net
  }
  $bterm connect $net
}

# Stitches the scan flops of one clock into chains by location, one chain for each pair of
# free scan ports given. Chains take vertical strips of equal flop count, west to east.
proc stitch_scan_chains {clock inputs outputs {band_um 4.32}} {
  set block [ord::get_db_block]
  set flops [scan_flops_of $clock]
  set count [llength $inputs]
  if {$count == 0 || $count != [llength $outputs]} {
    error "scan: $count inputs and [llength $outputs] outputs for the chains of $clock"
  }
  if {[llength $flops] < $count} {
    error "scan: [llength $flops] scan flops on $clock for $count chains"
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst [lindex [centre_of $inst] 0]]
  }
  set sorted {}
  foreach point [lsort -integer -index 1 $points] {
    lappend sorted [lindex $point 0]
  }
  set band [dbu $band_um]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set ordered [order_strip [lrange $sorted $first $last] $band]
    drive_port [[lindex $ordered end] findITerm QN] [lindex $outputs $chain]
    connect_to_port [[lindex $ordered 0] findITerm SI] [lindex $inputs $chain]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set previous [[lindex $ordered [expr {$index - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_${chain}_$index"]
        $previous connect $net
      }
      [[lindex $ordered $index] findITerm SI] connect $net
    }
    puts "scan: chain $chain on $clock, [llength $ordered] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
  }
}
