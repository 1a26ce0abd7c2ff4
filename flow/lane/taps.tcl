# Tap coverage by row, shared by both levels

# Adds a tap wherever a stretch of a row lies farther than the distance from every tap in it.
# The stock tap step can leave short rows beside a macro or in a channel without one.
proc fill_tap_gaps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "taps: no master $master_name"
  }
  set tap_width [$master getWidth]
  set reach [dbu $distance]

  set taps_by_y [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_min [$box xMin]
    set row_max [$box xMax]
    if {$row_max - $row_min < $tap_width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set centres {}
    if {[dict exists $taps_by_y [$box yMin]]} {
      foreach centre [dict get $taps_by_y [$box yMin]] {
        if {$centre >= $row_min && $centre <= $row_max} {
          lappend centres $centre
        }
      }
    }

    # Walk the row west to east. A new tap goes one reach past the covered stretch, or just
    # short of the next existing tap, whichever is nearer.
    set covered_to $row_min
    foreach next [concat [lsort -integer $centres] [list {}]] {
      while {($next eq "" && $covered_to < $row_max) || ($next ne "" && $next - $reach > $covered_to)} {
        set centre [expr {$covered_to + $reach}]
        if {$next ne ""} {
          set centre [expr {min($centre, $next - $tap_width)}]
        }
        set x [expr {max($row_min, min($centre - $tap_width / 2, $row_max - $tap_width))}]
        set x [expr {$row_min + (($x - $row_min) / $site) * $site}]
        place_tap $block $master $row $x [incr added]
        set covered_to [expr {$x + $tap_width / 2 + $reach}]
      }
      if {$next ne ""} {
        set covered_to [expr {max($covered_to, $next + $reach)}]
      }
    }
  }
  puts "taps: $added taps added where the stock step left a row stretch uncovered"
  return $added
}

proc place_tap {block master row x index} {
  set tap [odb::dbInst_create $block $master TAP_GAP_$index]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [[$row getBBox] yMin]
  $tap setPlacementStatus LOCKED
}
